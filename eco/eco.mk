# release 1.1: the TAP's update registers on the falling edge of tck, as an ECO
# on the routed database of release 1.0
ECO_DIR = build/eco
ECO_START = build/pnr
ECO_START_CHAINS = build/scan/chains.json
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_PNR = $(ECO_DIR)/pnr
ECO_STAMPS = $(ECO_PNR)/stamps
ECO_LOGS = $(ECO_PNR)/logs
ECO_PATCHES = eco/tap_update.patch
ECO_REGISTERS = u_tap.instruction_q* u_tap.start_q u_tap.mask_q*
ECO_OFF_CELL = DFFLQNx1_ASAP7_75t_R

.PHONY: eco-src eco-synth eco-place eco-route eco eco-views

# patched copy of the rtl and testbench (folder, patches in order)
define patched_copy
	rm -rf $(1).new && mkdir -p $(1).new
	cp -r rtl tb design.json $(1).new/
	for patch in $(2); do patch -s --no-backup-if-mismatch -p1 -d $(1).new < $$patch || exit 1; done
	sed -i -e 's#"\(rtl\|tb\)/#"$(1)/\1/#g' $(1).new/design.json
	rm -rf $(1) && mv $(1).new $(1)
endef
eco-src:
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))

# The sub-makes that run release 1.0's recipes on the ECO's layout name its
# files with their own rules, so these stand only in the top make.
ifeq ($(RESULTS_DIR),$(ECO_START))
# synthesis of the patched rtl
eco-synth: $(ECO_SYNTH_DIR)/ost.v
$(ECO_SYNTH_DIR)/synth.sum: eco-src
	$(call stamp,$(ECO_SRC)/design.json $(ECO_SRC)/rtl/*.sv $(wildcard constraints/*.sdc) $(wildcard tools/*.tcl) tools/eco.mk)
$(ECO_SYNTH_DIR)/ost.v: $(ECO_SYNTH_DIR)/synth.sum
	$(ECO_SYNTH)

# the changed registers' fan-in, and the chains without the falling-edge flops
$(ECO_DIR)/patch.tcl: $(ECO_SYNTH_DIR)/ost.v eco/netlist_patch.py
	python3 eco/netlist_patch.py --netlist $< --lef $(SC_LEF) $(ADDITIONAL_LEFS) --registers $(ECO_REGISTERS) \
	  --prefix eco_tap_ --out $@ > $(ECO_DIR)/patch.log
	head -1 $(ECO_DIR)/patch.log
$(ECO_DIR)/scan/chains.json: $(ECO_START_CHAINS) eco/chains.py eco/scan_exempt.tsv
	@mkdir -p $(@D)
	python3 eco/chains.py --chains $(ECO_START_CHAINS) --exempt eco/scan_exempt.tsv --cell $(ECO_OFF_CELL) --clock tck/fall \
	  --json $@ --tcl $(ECO_DIR)/scan/moves.tcl

# edits, placement of the new cells and global route on release 1.0's routed database
eco-place: $(ECO_PNR)/1_eco_place.odb
$(ECO_STAMPS)/place.sum: $(ECO_DIR)/patch.tcl $(ECO_DIR)/scan/chains.json FORCE
	$(call stamp,$(ECO_START)/stamps/finish.sum $(ECO_DIR)/patch.tcl $(ECO_DIR)/scan/moves.tcl $(FLOW_COMMON) eco/tap.tcl)
$(ECO_PNR)/1_eco_place.odb: $(ECO_START)/final.odb $(ECO_STAMPS)/place.sum
	@mkdir -p $(ECO_LOGS)
	INPUT_DB=$< RESULTS_DIR=$(ECO_PNR) CLOCK_TREE_BUILT=1 ECO_PATCH=$(ECO_DIR)/patch.tcl \
	  ECO_SCAN_MOVES=$(ECO_DIR)/scan/moves.tcl $(PNR) eco/tap.tcl > $(ECO_LOGS)/1_eco_place.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/1_eco_place.log; exit 1)
	grep '^eco:' $(ECO_LOGS)/1_eco_place.log

# detailed route of the touched nets, fill and final database
eco-route: $(ECO_PNR)/final.odb
$(ECO_STAMPS)/route.sum: FORCE
	$(call stamp,$(ECO_STAMPS)/place.sum $(FLOW_COMMON) eco/route.tcl flow/finish.tcl)
$(ECO_PNR)/final.odb: $(ECO_PNR)/1_eco_place.odb $(ECO_STAMPS)/route.sum
	INPUT_DB=$< RESULTS_DIR=$(ECO_PNR) CLOCK_TREE_BUILT=1 $(PNR) eco/route.tcl > $(ECO_LOGS)/2_eco_route.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/2_eco_route.log; exit 1)
	INPUT_DB=$(ECO_PNR)/2_eco_route.odb RESULTS_DIR=$(ECO_PNR) CLOCK_TREE_BUILT=1 $(PNR) flow/finish.tcl \
	  > $(ECO_LOGS)/3_finish.log 2>&1 || (tail -20 $(ECO_LOGS)/3_finish.log; exit 1)
	INPUT_DB=$@ CLOCK_TREE_BUILT=1 REPORT_PARASITICS=extracted $(PNR) flow/report.tcl > $(ECO_LOGS)/3_final_func.rpt 2>&1
	DEF=$(ECO_PNR)/final.def PICTURE=$(abspath $(ECO_PNR))/final.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash scripts/picture.tcl > $(ECO_LOGS)/3_picture.log 2>&1
	cp $(ECO_START)/power_sources.toml $(ECO_PNR)/

eco: $(ECO_PNR)/final.gds
$(ECO_PNR)/final.gds: $(ECO_PNR)/final.odb flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_PNR)/final.def -rd out=$@ \
	  -rd tech=$(KLAYOUT_TECH_FILE) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd gds="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(ECO_LOGS)/4_gds.log 2>&1 || (tail -20 $(ECO_LOGS)/4_gds.log; exit 1)

# the chain description comes with release 1.0's placement
$(ECO_START_CHAINS): $(ECO_START)/2_place.odb ;
endif

# hand-off views of the ECO, by the same recipe as release 1.0's
ECO_HANDOFF = $(ECO_DIR)/handoff
ECO_SCAN = SCAN_CHAINS=$(ECO_DIR)/scan/chains.json SCAN_OUT=$(ECO_DIR)/scan_procedure SCAN_WORK=$(ECO_DIR)/scan \
  SCAN_EXEMPT="flow/scan_exempt.tsv eco/scan_exempt.tsv"
ECO_VIEWS = RESULTS_DIR=$(ECO_PNR) HANDOFF=$(ECO_HANDOFF) HANDOFF_VIEWS=$(ECO_HANDOFF) VIEWS_RUN=$(ECO_DIR)/views_session \
  HANDOFF_CHECK=$(ECO_DIR)/handoff_check $(ECO_SCAN)
eco-views: $(ECO_DIR)/views.done
$(ECO_DIR)/views.done: $(ECO_PNR)/final.gds $(ECO_DIR)/scan/chains.json
	rm -f $(ECO_HANDOFF)/ost.v $@
	$(MAKE) views $(ECO_VIEWS) -o $(ECO_PNR)/final.gds
	touch $@

# The whole sign-off of the ECO, then the project's own checks of its layout.
ECO_SIGNOFF = build/signoff/ost_tap
ECO_OWN = $(ECO_VIEWS) HANDOFF_REPORT=$(ECO_SIGNOFF)/report.json SYNTH_NETLIST=$(ECO_SYNTH_DIR)/ost.v \
  NETLIST=$(ECO_SYNTH_DIR)/ost.v XPROP_DESIGN=$(ECO_SRC)/design.json \
  SCAN_DB=$(ECO_PNR)/final.odb SCAN_NETLIST=$(ECO_DIR)/scan/ost_final.v SCAN_PROCEDURE=$(ECO_HANDOFF)/ost_scan.json \
  IR_DIR=$(ECO_DIR)/ir IR_POWER=$(ECO_DIR)/ir/instances.tsv FLOORPLAN_DEF=$(ECO_PNR)/final.def \
  CLOCKS_DIR=$(ECO_DIR)/reports/clocks CLOCKS_UNBUILT_DB=$(ECO_START)/2_place.odb \
  SVF_DIR=$(ECO_DIR)/svf SVF_NETLIST=$(ECO_HANDOFF)/ost.v \
  SIGNOFF_TIMING=$(ECO_SIGNOFF)/timing PATHS_DIR=$(ECO_DIR)/reports/signoff_paths
.PHONY: eco-signoff eco-checks eco-tap-bench
eco-signoff: eco-views
	$(SIGNOFF) run signoff/ost_tap.toml $(SIGNOFF_FLAGS)
	$(MAKE) eco-checks

eco-checks:
	mkdir -p $(ECO_DIR)/ir && cp $(ECO_SIGNOFF)/power/instances.tsv $(ECO_DIR)/ir/
	$(MAKE) $(ECO_OWN) scan-check scan-sim xprop xprop-placed
	$(MAKE) $(ECO_OWN) ir-check check-floorplan clock-tree clock-gating
	$(MAKE) $(ECO_OWN) svf views-check
	$(MAKE) -j4 $(ECO_OWN) handoff-timing
	$(MAKE) $(ECO_OWN) signoff-paths
	$(MAKE) eco-tap-bench eco-tck-paths

# The update test on release 1.0's rtl and routed netlist must fail, and on
# the ECO's rtl and routed netlist pass. The probe on the update registers
# runs with the rtl alone, whose names it reads.
ECO_BENCH = $(ECO_DIR)/tap_bench
ECO_BENCH_FILES = $(ECO_SRC)/tb/tap_update_tb.sv
ECO_PROBE_FILES = $(ECO_SRC)/tb/tap_update_probe.sv $(ECO_SRC)/tb/tap_update_bind.sv
eco_bench_list = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1)
eco_bench_result = grep -E '^BENCH FAIL|tap_update_probe' $(1) | head -6
.PHONY: eco-tap-rtl eco-scan-check eco-tck-paths
eco-tap-rtl: eco-src
	rm -rf $(ECO_BENCH)/rtl && mkdir -p $(ECO_BENCH)/rtl
	for design in design.json $(ECO_SRC)/design.json; do \
	  { echo -DFUNCTIONAL $(CELL_MODELS) | tr ' ' '\n'; $(call eco_bench_list,$$design); ls tb/models/*.sv; \
	    echo $(ECO_BENCH_FILES) $(ECO_PROBE_FILES) | tr ' ' '\n'; } \
	    > $(ECO_BENCH)/rtl/$$([ $$design = design.json ] && echo 1.0 || echo 1.1).f; \
	done
	$(SIM) --top tap_update_tb -f $(ECO_BENCH)/rtl/1.1.f > $(ECO_BENCH)/rtl/1.1.log 2>&1 \
	  || { $(call eco_bench_result,$(ECO_BENCH)/rtl/1.1.log); exit 1; }
	test "$$(grep '^BENCH' $(ECO_BENCH)/rtl/1.1.log | tail -1)" = "BENCH PASS"
	! $(SIM) --top tap_update_tb -f $(ECO_BENCH)/rtl/1.0.f > $(ECO_BENCH)/rtl/1.0.log 2>&1
	grep '^BENCH FAIL' $(ECO_BENCH)/rtl/1.0.log
	grep -q 'tap_update_probe: rising tck edge into state' $(ECO_BENCH)/rtl/1.0.log
	@echo "eco-tap-rtl: PASS, the update test fails on release 1.0's rtl and passes on the ECO's"

eco-tap-bench: eco-tap-rtl
	rm -rf $(ECO_BENCH)/layout && mkdir -p $(ECO_BENCH)/layout
	python3 -c 'import sys; sys.path.insert(0, "scripts"); import cell_models; \
	  cell_models.build(sys.argv[2:], sys.argv[1])' $(ECO_BENCH)/layout/cells.v $(ECO_START)/final.v $(ECO_PNR)/final.v
	for netlist in $(ECO_START)/final.v $(ECO_PNR)/final.v; do \
	  { echo $(ECO_BENCH)/layout/cells.v $$netlist; ls tb/models/*.sv; echo $(ECO_BENCH_FILES); } | tr ' ' '\n' \
	    > $(ECO_BENCH)/layout/$$([ $$netlist = $(ECO_START)/final.v ] && echo 1.0 || echo 1.1).f; \
	done
	$(SIM) $(SIM_NETLIST_FLAGS) --top tap_update_tb -f $(ECO_BENCH)/layout/1.1.f > $(ECO_BENCH)/layout/1.1.log 2>&1 \
	  || { $(call eco_bench_result,$(ECO_BENCH)/layout/1.1.log); exit 1; }
	test "$$(grep '^BENCH' $(ECO_BENCH)/layout/1.1.log | tail -1)" = "BENCH PASS"
	! $(SIM) $(SIM_NETLIST_FLAGS) --top tap_update_tb -f $(ECO_BENCH)/layout/1.0.f > $(ECO_BENCH)/layout/1.0.log 2>&1
	grep '^BENCH FAIL' $(ECO_BENCH)/layout/1.0.log
	@echo "eco-tap-bench: PASS, the update test fails on release 1.0's layout and passes on the ECO's"

# chain structure of the ECO from its own chain description
eco-scan-check:
	$(MAKE) scan-check $(ECO_SCAN) SCAN_DB=$(ECO_PNR)/final.odb SCAN_NETLIST=$(ECO_DIR)/scan/ost_final.v

# worst tck paths by edge pair, release 1.0 against the ECO, from each one's hand-off views
TCK_PATHS = $(ECO_DIR)/reports/tck_paths.txt
eco-tck-paths:
	@mkdir -p $(dir $(TCK_PATHS))
	for release in 1.0 1.1; do \
	  views=$$([ $$release = 1.0 ] && echo build/handoff || echo $(ECO_HANDOFF)); \
	  for corner in slow fast; do \
	    TCK_CORNER="$$release $$corner" TCK_NETLIST=$$views/ost.v TCK_SPEF=$$views/ost_$$corner.spef \
	      TCK_SDC=$$views/constraints/func.sdc TCK_LIBS="$$([ $$corner = slow ] && echo '$(HANDOFF_LIBS_slow)' || echo '$(HANDOFF_LIBS_fast)')" \
	      sta -no_splash -exit eco/tck_paths.tcl > $(dir $(TCK_PATHS))/tck_$${release}_$$corner.log 2>&1 || exit 1; \
	    grep -o 'tck-paths:.*' $(dir $(TCK_PATHS))/tck_$${release}_$$corner.log || exit 1; \
	  done; \
	done > $(TCK_PATHS)
	cat $(TCK_PATHS)

# the cells that the ECO added, gave a new master or removed, near the TAP
ECO_PICTURE_AREA ?= 82 46 101 60
.PHONY: eco-picture
eco-picture:
	@mkdir -p $(ECO_DIR)/reports
	$(KLAYOUT) -zz -r eco/picture.py -rd start=$(ECO_START)/final.def -rd final=$(ECO_PNR)/final.def \
	  -rd lefs="$(SC_LEF)" -rd area="$(ECO_PICTURE_AREA)" -rd out=$(abspath $(ECO_DIR))/reports/tap.png -rd width=900 \
	  > $(ECO_DIR)/reports/picture.log 2>&1 || { tail -5 $(ECO_DIR)/reports/picture.log; exit 1; }
	grep '^eco-picture:' $(ECO_DIR)/reports/picture.log
