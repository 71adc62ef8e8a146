# release 2.0: the 1 GHz grade of release 1.3, laid out anew from synthesis in
# release 1.3's outline and pins (flow/settings_1g.mk, constraints/1g)
# A later release laid out anew runs these recipes with its own folder,
# patches, constraints, configuration and identification code on the command
# line (mend/mend.mk).
G1_DIR = build/1g
G1_SRC = $(G1_DIR)/src
G1_SYNTH_DIR = $(G1_DIR)/synth
G1_CONSTRAINTS = constraints/1g
G1_SDC = $(G1_CONSTRAINTS)/func.sdc
G1_CONFIG = signoff/ost_1g.toml
G1_LIMITS = signoff/ost_1g.limits.toml
G1_IDCODE = 0x20057001
G1_SVF_CLOCK = grade/svf_core_1g.sv svf_core_1g
# The clock and flow of design.json, then the rtl changes: the counters take
# the report transfer last (every register kept), and the client link stays
# open for the second beat of a cancel-replace (one register added).
G1_PATCHES = $(RING_PATCHES) grade/clock_1g.patch grade/counters.patch grade/link_pairs.patch
G1_KEEPING_PATCHES = $(RING_PATCHES) grade/clock_1g.patch grade/counters.patch
G1_PINS_DEF = $(RING_PNR)/final.def

.PHONY: 1g-src 1g-synth 1g-floorplan 1g-place 1g-cts 1g-route 1g-finish 1g 1g-keeping-src

# patched copy of the rtl and testbench: release 1.3's, then the grade's change
1g-src:
	$(call patched_copy,$(G1_SRC),$(G1_PATCHES))

# The stages below run release 1.0's recipes with the grade's settings, in a
# make of their own; only the top make holds these rules.
ifeq ($(GRADE),)
1g-synth: $(G1_SYNTH_DIR)/ost.v
$(G1_SYNTH_DIR)/synth.sum: 1g-src
	$(call stamp,$(G1_SRC)/design.json $(G1_SRC)/rtl/*.sv $(wildcard constraints/*.sdc constraints/1g/*.sdc) \
	  $(wildcard tools/*.tcl) tools/grade.mk)
$(G1_SYNTH_DIR)/ost.v: $(G1_SYNTH_DIR)/synth.sum
	$(G1_SYNTH)

# The pins are read from release 1.3's layout, which make ring builds.
$(G1_DIR)/pins.ready:
	test -f $(G1_PINS_DEF) || $(MAKE) ring
	@mkdir -p $(@D) && touch $@

1g-floorplan 1g-place 1g-cts 1g-route 1g-finish 1g-layout: $(G1_SYNTH_DIR)/ost.v $(G1_DIR)/pins.ready
	$(MAKE) GRADE=1g $(patsubst 1g-%,%,$@)
1g: $(G1_SYNTH_DIR)/ost.v $(G1_DIR)/pins.ready
	$(MAKE) GRADE=1g spare-layout
endif

# release 1.2's spare-cell groups, placed on the grade's routed layout by
# release 1.2's stage, and the GDS of the result
G1_PNR = $(G1_DIR)/pnr
G1_SPARE_PNR = $(G1_DIR)/spare
G1_SPARE_GROUPS = $(G1_SPARE_PNR)/groups.tcl
ifeq ($(GRADE)$(RESULTS_DIR),1g$(G1_PNR))
.PHONY: layout spare-layout
layout: $(G1_PNR)/final.odb
spare-layout: $(G1_SPARE_PNR)/final.gds

$(G1_SPARE_GROUPS): $(G1_PNR)/final.odb $(SPARE_PLAN) eco/spare_groups.py
	@mkdir -p $(@D)
	python3 eco/spare_groups.py --plan $(SPARE_PLAN) --def $(G1_PNR)/final.def --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --blocks $(MACRO_LIB_CELLS) --core "$(CORE_AREA)" --tcl $@

$(G1_SPARE_PNR)/stamps/place.sum: $(G1_SPARE_GROUPS) FORCE
	$(call stamp,$(STAMPS)/finish.sum $(G1_SPARE_GROUPS) $(FLOW_COMMON) eco/spare.tcl)
$(G1_SPARE_PNR)/1_spare_place.odb: $(G1_PNR)/final.odb $(G1_SPARE_PNR)/stamps/place.sum
	@mkdir -p $(G1_SPARE_PNR)/logs
	INPUT_DB=$< RESULTS_DIR=$(G1_SPARE_PNR) CLOCK_TREE_BUILT=1 SPARE_GROUPS=$(G1_SPARE_GROUPS) \
	  $(PNR) eco/spare.tcl > $(G1_SPARE_PNR)/logs/1_spare_place.log 2>&1 || (tail -20 $(G1_SPARE_PNR)/logs/1_spare_place.log; exit 1)
	grep '^spare:' $(G1_SPARE_PNR)/logs/1_spare_place.log

$(G1_SPARE_PNR)/stamps/route.sum: FORCE
	$(call stamp,$(G1_SPARE_PNR)/stamps/place.sum $(FLOW_COMMON) eco/route.tcl flow/finish.tcl)
$(G1_SPARE_PNR)/final.odb: $(G1_SPARE_PNR)/1_spare_place.odb $(G1_SPARE_PNR)/stamps/route.sum
	INPUT_DB=$< RESULTS_DIR=$(G1_SPARE_PNR) CLOCK_TREE_BUILT=1 $(PNR) eco/route.tcl > $(G1_SPARE_PNR)/logs/2_spare_route.log 2>&1 \
	  || (tail -20 $(G1_SPARE_PNR)/logs/2_spare_route.log; exit 1)
	INPUT_DB=$(G1_SPARE_PNR)/2_eco_route.odb RESULTS_DIR=$(G1_SPARE_PNR) CLOCK_TREE_BUILT=1 $(PNR) flow/finish.tcl \
	  > $(G1_SPARE_PNR)/logs/3_finish.log 2>&1 || (tail -20 $(G1_SPARE_PNR)/logs/3_finish.log; exit 1)
	INPUT_DB=$@ CLOCK_TREE_BUILT=1 REPORT_PARASITICS=extracted $(PNR) flow/report.tcl > $(G1_SPARE_PNR)/logs/3_final_func.rpt 2>&1
	DEF=$(G1_SPARE_PNR)/final.def PICTURE=$(abspath $(G1_SPARE_PNR))/final.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash scripts/picture.tcl > $(G1_SPARE_PNR)/logs/3_picture.log 2>&1
	cp $(G1_PNR)/power_sources.toml $(G1_SPARE_PNR)/

$(G1_SPARE_PNR)/final.gds: $(G1_SPARE_PNR)/final.odb flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(G1_SPARE_PNR)/final.def -rd out=$@ \
	  -rd tech=$(KLAYOUT_TECH_FILE) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd gds="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(G1_SPARE_PNR)/logs/4_gds.log 2>&1 \
	  || (tail -20 $(G1_SPARE_PNR)/logs/4_gds.log; exit 1)
endif

# The changes that keep every register of release 1.3, synthesized on their
# own, must give a netlist equal to release 1.3's rtl. The client link's added
# register is left to the testbench.
G1_KEEPING_SRC = $(G1_DIR)/keeping_src
G1_KEEPING_SYNTH_DIR = $(G1_DIR)/keeping_synth
.PHONY: 1g-equiv
1g-keeping-src:
	$(call patched_copy,$(G1_KEEPING_SRC),$(G1_KEEPING_PATCHES))
1g-equiv: ring-src 1g-keeping-src
	$(G1_KEEPING_SYNTH)
	$(G1_EQUIV)
	tail -3 $(G1_EQUIV_DIR)/equiv.log

# hand-off views of release 2.0, by the same recipe as release 1.0's, with the
# spare list
G1_HANDOFF = $(G1_DIR)/handoff
G1_SCAN = SCAN_CHAINS=$(G1_DIR)/scan/chains.json SCAN_OUT=$(G1_DIR)/scan_procedure SCAN_WORK=$(G1_DIR)/scan \
  SCAN_DESIGN=$(G1_SRC)/design.json SCAN_EXEMPT="flow/scan_exempt.tsv eco/scan_exempt.tsv eco/spare_scan_exempt.tsv"
G1_SPARE_CHECK = SPARE_DEF=$(G1_SPARE_PNR)/final.def SPARE_CHAINS=$(G1_DIR)/scan/chains.json \
  SPARE_LIST=$(G1_HANDOFF)/ost_spares.tsv SPARE_CHECK_DIR=$(G1_DIR)/spare_check SPARE_LIST_DIR=$(G1_DIR)/list_check
G1_VIEWS = GRADE=1g RESULTS_DIR=$(G1_SPARE_PNR) HANDOFF=$(G1_HANDOFF) HANDOFF_VIEWS=$(G1_HANDOFF) \
  VIEWS_RUN=$(G1_DIR)/views_session HANDOFF_CHECK=$(G1_DIR)/handoff_check SVF_IDCODE=$(G1_IDCODE) \
  $(G1_SPARE_CHECK) $(G1_SCAN)
.PHONY: 1g-views 1g-signoff 1g-checks 1g-ir-check 1g-scan-sim
1g-views:
	$(MAKE) 1g
	$(MAKE) $(G1_DIR)/views.done
$(G1_DIR)/views.done: $(G1_SPARE_PNR)/final.gds
	rm -f $(G1_HANDOFF)/ost.v $@
	$(MAKE) views $(G1_VIEWS) -o $(G1_SPARE_PNR)/final.gds
	$(MAKE) spare-list $(G1_VIEWS)
	touch $@

# The whole sign-off of release 2.0, then the project's own checks of its layout.
G1_SIGNOFF = build/signoff/$(basename $(notdir $(G1_CONFIG)))
G1_OWN = $(G1_VIEWS) HANDOFF_REPORT=$(G1_SIGNOFF)/report.json SYNTH_NETLIST=$(G1_SYNTH_DIR)/ost.v \
  NETLIST=$(G1_SYNTH_DIR)/ost.v XPROP_DESIGN=$(G1_SRC)/design.json \
  XPROP_SELECTS="$(foreach value,0 1 2 3,ring_node_select=$(value))" \
  SCAN_DB=$(G1_SPARE_PNR)/final.odb SCAN_NETLIST=$(G1_DIR)/scan/ost_final.v SCAN_PROCEDURE=$(G1_HANDOFF)/ost_scan.json \
  IR_DIR=$(G1_DIR)/ir IR_POWER=$(G1_DIR)/ir/instances.tsv IR_LIMITS=$(G1_LIMITS) \
  FLOORPLAN_DEF=$(G1_PNR)/2_place.def \
  CLOCKS_DIR=$(G1_DIR)/reports/clocks CLOCKS_UNBUILT_DB=$(G1_PNR)/2_place.odb CLOCKS_TIED_OFF='$(SPARE_PREFIX)*' \
  SVF_DIR=$(G1_DIR)/svf SVF_NETLIST=$(G1_HANDOFF)/ost.v SVF_OLD_NETLIST=$(SPARE_HANDOFF)/ost.v \
  SVF_CLOCK="$(G1_SVF_CLOCK)" \
  SIGNOFF_TIMING=$(G1_SIGNOFF)/timing PATHS_DIR=$(G1_DIR)/reports/signoff_paths \
  SLVT_REPORT=$(G1_SPARE_PNR)/logs/3_final_func.rpt
1g-signoff: 1g-views
	$(SIGNOFF) run $(G1_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) 1g-checks

# The SVF replay also runs release 1.2's hand-off netlist, which must fail the
# IDCODE test alone.
1g-checks: spare-views
	mkdir -p $(G1_DIR)/ir && cp $(G1_SIGNOFF)/power/instances.tsv $(G1_DIR)/ir/
	$(MAKE) $(G1_OWN) spare-check
	$(MAKE) $(G1_OWN) scan-check scan-sim xprop xprop-placed
	$(MAKE) $(G1_OWN) ir-check check-floorplan clock-tree clock-gating slvt-check
	$(MAKE) $(G1_OWN) svf views-check
	$(MAKE) -j4 $(G1_OWN) handoff-timing
	$(MAKE) $(G1_OWN) signoff-paths

# The placed layout's checks that CI runs: the placement gate, the floorplan
# rules, the chains and early sign-off.
G1_PLACED = GRADE=1g $(G1_SCAN) SCAN_DB=$(G1_PNR)/2_place.odb SCAN_NETLIST=$(G1_DIR)/scan/ost_scan.v \
  FLOORPLAN_DEF=$(G1_PNR)/2_place.def
.PHONY: 1g-placed-checks
1g-placed-checks: 1g-place
	$(MAKE) $(G1_PLACED) gate check-floorplan scan-check
	$(SIGNOFF) run $(G1_CONFIG) --early $(G1_PNR)/2_place.def --out $(G1_DIR)/early

# single own checks of the grade, for sign-off's planted faults
1g-ir-check:
	$(MAKE) $(G1_OWN) ir-check
# The shift simulation of the planted chain fault writes the procedure again
# from the chain description, as release 1.0's does; 1g-checks simulates the
# hand-off's copy.
1g-scan-sim:
	$(MAKE) $(G1_OWN) SCAN_PROCEDURE=$(G1_DIR)/scan_procedure/ost_scan.json scan-sim

# the grade's synthesized netlist against its rtl, then its placed netlist with
# scan against that netlist, by release 1.0's two jobs
G1_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(G1_SRC)/design.json)
.PHONY: 1g-equiv-layout
1g-equiv-layout: 1g-src
	$(MAKE) GRADE=1g equiv-layout -o $(G1_SYNTH_DIR)/ost.v SYNTH_NETLIST=$(G1_SYNTH_DIR)/ost.v SYNTH_DIR=$(G1_SYNTH_DIR) \
	  RTL_FILES="$(G1_RTL)" EQUIV_DIR=$(G1_DIR)/equiv_layout LAYOUT_NETLIST=$(G1_PNR)/scan.v
	tail -1 $(G1_DIR)/equiv_layout/synth/equiv.log | cut -c1-120
	tail -1 $(G1_DIR)/equiv_layout/layout/equiv.log | cut -c1-120
