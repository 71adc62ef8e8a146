THREADS ?= 8
include tools/tools.mk
include tools/scan.mk
include flow/settings.mk
# A speed grade (make GRADE=1g) sets its own netlist, constraints, layout
# folder and settings on top of release 1.0's.
GRADE ?=
GRADE_SETTINGS = $(if $(GRADE),flow/settings_$(GRADE).mk)
ifneq ($(GRADE),)
include $(GRADE_SETTINGS)
endif
include flow/scan.mk

OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff

export NETLIST ?= $(SYNTH_NETLIST)
export SDC_FILE ?= constraints/func.sdc
# Every mode's constraints stand in the folder of the functional mode's.
CONSTRAINTS ?= $(patsubst %/,%,$(dir $(SDC_FILE)))
export RESULTS_DIR ?= build/pnr
STAMPS = $(RESULTS_DIR)/stamps
LOGS = $(RESULTS_DIR)/logs
HOOKS = $(wildcard tools/hooks/*.tcl)
# The tool include also holds the synthesis, simulation and equivalence
# commands, so a stage stamps the router's command line rather than the file.
FLOW_COMMON = flow/open.tcl flow/settings.mk $(GRADE_SETTINGS) $(HOOKS)

.PHONY: all synth outline floorplan place cts route finish gds views early check-floorplan picture \
  signoff sim model model-check equiv equiv-layout gate ci clean-pnr FORCE
all: gds

# A stage is redone when the content of its inputs changes: each stamp holds
# their checksums and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(NETLIST) $(SDC_FILE) $(NUM_CORES) $(PNR)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_DIR)/synth.sum: FORCE
	$(call stamp,design.json $(wildcard rtl/*.sv) $(wildcard constraints/*.sdc) $(wildcard tools/*.tcl tools/tools.mk))
$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sum
	$(SYNTH)

# The outline is derived once, at freeze, from the synthesized netlist and
# fixed in flow/settings.mk.
outline: $(SYNTH_NETLIST)
	@mkdir -p build/outline
	RESULTS_DIR=build/outline $(PNR) flow/outline.tcl > build/outline/outline.log 2>&1 || (tail -20 build/outline/outline.log; exit 1)
	grep '^outline:\|^export' build/outline/outline.log

# floorplan, macros, grid and pins
floorplan: $(RESULTS_DIR)/1_floorplan.odb
$(STAMPS)/floorplan.sum: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SDC_FILE) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl $(if $(PINS_DEF),flow/pins_from_def.tcl $(PINS_DEF)) $(wildcard flow/scan_swap.tcl) $(SCAN_EXEMPT_FILES))
$(RESULTS_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(LOGS)
	$(PNR) flow/floorplan.tcl > $(LOGS)/1_floorplan.log 2>&1 || (tail -20 $(LOGS)/1_floorplan.log; exit 1)

# placement
place: $(RESULTS_DIR)/2_place.odb
$(STAMPS)/place.sum: FORCE
	$(call stamp,$(STAMPS)/floorplan.sum $(FLOW_COMMON) flow/place.tcl $(wildcard flow/scan_stitch.tcl) $(wildcard $(CONSTRAINTS)/bist.sdc) $(SCAN_EXEMPT_FILES))
$(RESULTS_DIR)/2_place.odb: $(RESULTS_DIR)/1_floorplan.odb $(STAMPS)/place.sum
	INPUT_DB=$< $(PNR) flow/place.tcl > $(LOGS)/2_place.log 2>&1 || (tail -20 $(LOGS)/2_place.log; exit 1)
	INPUT_DB=$@ $(PNR) flow/report.tcl > $(LOGS)/2_place_func.rpt 2>&1
	if [ -f $(CONSTRAINTS)/bist.sdc ]; then INPUT_DB=$@ SDC_FILE=$(CONSTRAINTS)/bist.sdc \
	  $(PNR) flow/report.tcl > $(LOGS)/2_place_bist.rpt 2>&1; fi

# clock tree
cts: $(RESULTS_DIR)/3_cts.odb
$(STAMPS)/cts.sum: FORCE
	$(call stamp,$(STAMPS)/place.sum $(FLOW_COMMON) flow/cts.tcl)
$(RESULTS_DIR)/3_cts.odb: $(RESULTS_DIR)/2_place.odb $(STAMPS)/cts.sum
	INPUT_DB=$< $(PNR) flow/cts.tcl > $(LOGS)/3_cts.log 2>&1 || (tail -20 $(LOGS)/3_cts.log; exit 1)
	INPUT_DB=$@ CLOCK_TREE_BUILT=1 $(PNR) flow/report.tcl > $(LOGS)/3_cts_func.rpt 2>&1

# routing
route: $(RESULTS_DIR)/4_route.odb
$(STAMPS)/route.sum: FORCE
	$(call stamp,$(STAMPS)/cts.sum $(FLOW_COMMON) flow/route.tcl)
$(RESULTS_DIR)/4_route.odb: $(RESULTS_DIR)/3_cts.odb $(STAMPS)/route.sum
	INPUT_DB=$< CLOCK_TREE_BUILT=1 $(PNR) flow/route.tcl > $(LOGS)/4_route.log 2>&1 || (tail -20 $(LOGS)/4_route.log; exit 1)
	INPUT_DB=$@ CLOCK_TREE_BUILT=1 REPORT_PARASITICS=extracted $(PNR) flow/report.tcl > $(LOGS)/4_route_func.rpt 2>&1

# ECO, fill and final database
finish: $(RESULTS_DIR)/final.odb
$(STAMPS)/finish.sum: FORCE
	$(call stamp,$(STAMPS)/route.sum $(FLOW_COMMON) flow/eco.tcl flow/finish.tcl $(if $(ECO_FREE_PORTS),mend/mend.mk))
$(RESULTS_DIR)/final.odb: $(RESULTS_DIR)/4_route.odb $(STAMPS)/finish.sum
	INPUT_DB=$< CLOCK_TREE_BUILT=1 $(PNR) flow/eco.tcl > $(LOGS)/5_eco.log 2>&1 || (tail -20 $(LOGS)/5_eco.log; exit 1)
	INPUT_DB=$(RESULTS_DIR)/5_eco.odb CLOCK_TREE_BUILT=1 $(PNR) flow/finish.tcl > $(LOGS)/6_finish.log 2>&1 || (tail -20 $(LOGS)/6_finish.log; exit 1)
	INPUT_DB=$@ CLOCK_TREE_BUILT=1 REPORT_PARASITICS=extracted $(PNR) flow/report.tcl > $(LOGS)/6_final_func.rpt 2>&1
	DEF=$(RESULTS_DIR)/final.def PICTURE=$(abspath $(RESULTS_DIR))/final.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash scripts/picture.tcl > $(LOGS)/6_picture.log 2>&1

gds: $(RESULTS_DIR)/final.gds
$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.odb flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(RESULTS_DIR)/final.def -rd out=$@ \
	  -rd tech=$(KLAYOUT_TECH_FILE) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd gds="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(LOGS)/7_gds.log 2>&1 || (tail -20 $(LOGS)/7_gds.log; exit 1)

# hand-off views
# One set of RC rules serves every corner, so the SPEF is extracted once from
# the final DEF. Each corner's Liberty comes from a session that loads that
# corner alone, timed from a copy of the constraints without the ports'
# driving cell, which would be counted into every arc.
HANDOFF = build/handoff
VIEWS_RUN = build/views_session
views: $(HANDOFF)/ost.v
$(HANDOFF)/ost.v: $(RESULTS_DIR)/final.gds flow/views.tcl flow/spef.tcl flow/cut_resistance.tcl scripts/handoff_sdc.tcl scripts/scan_procedure.py scripts/bist_svf.py
	rm -rf $(HANDOFF) $(VIEWS_RUN) && mkdir -p $(VIEWS_RUN)/constraints $(HANDOFF)
	DEF=$(RESULTS_DIR)/final.def SPEF=$(HANDOFF)/ost.spef $(OPENROAD) -exit -no_splash flow/spef.tcl \
	  > $(LOGS)/8_spef.log 2>&1 || (tail -20 $(LOGS)/8_spef.log; exit 1)
	for corner in $(CORNERS); do cp $(HANDOFF)/ost.spef $(HANDOFF)/ost_$$corner.spef; done
	rm $(HANDOFF)/ost.spef
	for file in constraints/*.sdc constraints/*/*.sdc; do mkdir -p $(VIEWS_RUN)/$$(dirname $$file); \
	  sed '/set_driving_cell/d' $$file > $(VIEWS_RUN)/$$file; done
	ln -s $(abspath flow) $(abspath tools) $(VIEWS_RUN)/
	for corner in $(CORNERS); do \
	  (cd $(VIEWS_RUN) && CORNERS=$$corner INPUT_DB=$(abspath $(RESULTS_DIR))/final.odb CLOCK_TREE_BUILT=1 \
	    RESULTS_DIR=$(abspath $(RESULTS_DIR)) HANDOFF_DIR=$(abspath $(HANDOFF)) \
	    $(PNR) flow/views.tcl > $(abspath $(LOGS))/8_views_$$corner.log 2>&1) || exit 1; \
	done
	cp $(RESULTS_DIR)/final.gds $(HANDOFF)/ost.gds
	$(MAKE) handoff-sdc HANDOFF_OUT=$(HANDOFF)
	$(MAKE) scan-procedure
	cp $(SCAN_OUT)/ost_scan.json $(SCAN_OUT)/ost_scan.stil $(HANDOFF)/
	python3 scripts/bist_svf.py --out $(HANDOFF)/ost_bist.svf$(if $(SVF_IDCODE), --idcode $(SVF_IDCODE))
	INPUT_DB=$(RESULTS_DIR)/final.odb CLOCK_TREE_BUILT=1 HANDOFF_DIR=$(HANDOFF) \
	  $(PNR) flow/handoff.tcl > $(LOGS)/8_handoff.log 2>&1 || (tail -20 $(LOGS)/8_handoff.log; exit 1)

# checks on the placed design
early: $(RESULTS_DIR)/2_place.odb
	$(SIGNOFF) run signoff/ost.toml --early $(RESULTS_DIR)/2_place.def --out build/signoff_early

# The bad cases must fail, or the check has lost its teeth. The check reads
# the placed design as built and never remakes it.
FLOORPLAN_DEF ?= $(RESULTS_DIR)/2_place.def
check-floorplan: export SCAN_EXEMPT := $(SCAN_EXEMPT)
check-floorplan:
	@test -f $(FLOORPLAN_DEF) || { echo "check-floorplan: $(FLOORPLAN_DEF) missing"; exit 1; }
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(FLOORPLAN_DEF)
	! $(OPENROAD) -python -exit scripts/check_floorplan.py $(FLOORPLAN_DEF) \
	  tests/cases/floorplan_bad.json > $(LOGS)/check_floorplan_bad.log 2>&1
	! $(OPENROAD) -python -exit scripts/check_floorplan.py $(FLOORPLAN_DEF) \
	  tests/cases/outline_first_netlist.json > $(LOGS)/check_floorplan_outline.log 2>&1
	@grep -q '^FAIL  utilization .* at the start' $(LOGS)/check_floorplan_outline.log
	grep '^sources' signoff/ost.bumps.toml | cmp - $(RESULTS_DIR)/power_sources.toml

include flow/ir.mk
include flow/reports.mk flow/clocks.mk flow/handoff.mk flow/picture.mk tools/svf.mk
include eco/eco.mk tools/eco.mk eco/spare.mk eco/spare_check.mk eco/ring.mk tools/ring.mk
include grade/grade.mk tools/grade.mk mend/mend.mk

picture:
	DEF=$(lastword $(sort $(wildcard $(RESULTS_DIR)/[0-9]_*.def) $(wildcard $(RESULTS_DIR)/final.def))) \
	  PICTURE=$(abspath $(RESULTS_DIR))/layout.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash scripts/picture.tcl

# The whole sign-off, then the project's own checks of the final layout:
# scan shift and chain structure, the four-state reset check, the static drop
# at 1.25 times peak and in BIST, the floorplan rules, the clock trees and
# gating, the BIST replay, the hand-off views and their timing against
# sign-off's, and sign-off's worst paths for the run record.
FINAL_SCAN = SCAN_DB=$(RESULTS_DIR)/final.odb SCAN_NETLIST=build/scan/ost_final.v SCAN_PROCEDURE=$(HANDOFF)/ost_scan.json
signoff: views
	$(SIGNOFF) run signoff/ost.toml $(SIGNOFF_FLAGS)
	mkdir -p $(IR_DIR) && cp build/signoff/ost/power/instances.tsv $(IR_DIR)/
	$(MAKE) $(FINAL_SCAN) scan-check scan-sim xprop xprop-placed
	$(MAKE) ir-check check-floorplan clock-tree clock-gating
	$(MAKE) svf views-check handoff-timing signoff-paths

# The placed design must carry no unconstrained endpoint, constraint that
# matches nothing, loose macro or unconnected supply in any mode.
MODES = func shift capture bist
gate: $(RESULTS_DIR)/2_place.odb
	for mode in $(MODES); do \
	  INPUT_DB=$< SDC_FILE=$(CONSTRAINTS)/$$mode.sdc $(PNR) flow/gate.tcl > $(LOGS)/gate_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/gate_$$mode.log; exit 1; }; \
	  if grep -E 'STA-[0-9]+.*(not found|matches nothing|no objects)' $(LOGS)/gate_$$mode.log; then exit 1; fi; \
	done
	INPUT_DB=$< SDC_FILE=tests/cases/gate_unmatched.sdc $(PNR) flow/gate.tcl > $(LOGS)/gate_bad.log 2>&1 || true
	grep -q "STA-[0-9]*.*'no_such_port' not found" $(LOGS)/gate_bad.log

# function and equivalence
sim:
	$(SIGNOFF) run signoff/ost.toml --only lock,design,bench --out build/signoff_function

# The bench replays its traces into the reference model, once as run and
# once with an expected report altered, which must be caught.
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v)
model-check:
	rm -rf build/model_check && mkdir -p build/model_check
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -DFUNCTIONAL -Itb --top-module ost_tb --Mdir build/model_check/obj -o ost_tb $(CELL_MODELS) \
	  tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv $(RTL_FILES) $(BENCH_FILES) > build/model_check/build.log 2>&1
	python3 scripts/check_model.py build/model_check/obj/ost_tb
	! python3 scripts/check_model.py build/model_check/obj/ost_tb --doctor > build/model_check/doctor.log

equiv: $(SYNTH_NETLIST)
	$(EQUIV)

equiv-layout: $(RESULTS_DIR)/2_place.odb
	$(EQUIV_LAYOUT)

include model/murphi/model.mk

# The function checks of releases 1.5 and 2.2 run side by side, then the other
# checks one by one. The last line names what ran, since a failure stops make
# before it.
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
CI_FUNCTION = ci-mend-function ci-1g-mend-function
CI_STEPS = 1g-equiv mend-tests spare-check-cases mend-placed-checks mend-equiv-layout
.PHONY: $(CI_FUNCTION)
ci:
	$(MAKE) -j2 $(CI_FUNCTION)
	for step in $(CI_STEPS); do $(MAKE) $$step || exit 1; done
	@echo "ci: passed $(words $(CI_FUNCTION) $(CI_STEPS)) steps: $(CI_FUNCTION) $(CI_STEPS)"

define ci_function
ci-$(1)-function: $(1)-src
	@mkdir -p build/ci
	$$(SIGNOFF) run $(2) --only $$(FUNCTION_CHECKS) --out build/ci/$(1)_function > build/ci/$(1)_function.log 2>&1 \
	  || { cat build/ci/$(1)_function.log; exit 1; }
	cat build/ci/$(1)_function.log
endef
$(eval $(call ci_function,mend,signoff/ost_mend.toml))
$(eval $(call ci_function,1g-mend,signoff/ost_1g_mend.toml))

clean-pnr:
	rm -rf $(RESULTS_DIR)
