# release 1.3: the ring node select and the new identification values, made
# in the metal layers of release 1.2 with its spare cells
RING_DIR = build/ring
RING_SRC = $(RING_DIR)/src
RING_SYNTH_DIR = $(RING_DIR)/synth
RING_PNR = $(RING_DIR)/pnr
RING_STAMPS = $(RING_PNR)/stamps
RING_LOGS = $(RING_PNR)/logs
RING_PATCHES = $(ECO_PATCHES) eco/ring_select.patch
RING_CUTS = eco/ring_cuts.tsv
RING_SPARES = eco/ring_spares.tsv

.PHONY: ring-src ring-synth ring-edit ring-route ring

# patched copy of the rtl and testbench
ring-src:
	$(call patched_copy,$(RING_SRC),$(RING_PATCHES))

ifeq ($(RESULTS_DIR),$(ECO_START))
# synthesis of the patched rtl, the reference of the equivalence check
ring-synth: $(RING_SYNTH_DIR)/ost.v
$(RING_SYNTH_DIR)/synth.sum: ring-src
	$(call stamp,$(RING_SRC)/design.json $(RING_SRC)/rtl/*.sv $(wildcard constraints/*.sdc) $(wildcard tools/*.tcl) tools/ring.mk)
$(RING_SYNTH_DIR)/ost.v: $(RING_SYNTH_DIR)/synth.sum
	$(RING_SYNTH)

# ports, spares and cut pins on release 1.2's routed database, with the
# touched nets' wires removed
ring-edit: $(RING_PNR)/1_ring_edit.odb
$(RING_STAMPS)/edit.sum: FORCE
	$(call stamp,$(SPARE_STAMPS)/route.sum $(RING_CUTS) $(RING_SPARES) $(FLOW_COMMON) eco/ring.tcl eco/netlist_edit.tcl)
$(RING_PNR)/1_ring_edit.odb: $(SPARE_PNR)/final.odb $(RING_STAMPS)/edit.sum
	@mkdir -p $(RING_LOGS)
	INPUT_DB=$< RESULTS_DIR=$(RING_PNR) CLOCK_TREE_BUILT=1 RING_CUTS=$(RING_CUTS) RING_SPARES=$(RING_SPARES) \
	  $(PNR) eco/ring.tcl > $(RING_LOGS)/1_ring_edit.log 2>&1 || (tail -20 $(RING_LOGS)/1_ring_edit.log; exit 1)
	grep '^ring:' $(RING_LOGS)/1_ring_edit.log

# the touched nets routed with every other wire held, and their wires put
# into the edited layout
ring-route: $(RING_PNR)/final.odb
$(RING_STAMPS)/route.sum: FORCE
	$(call stamp,$(RING_STAMPS)/edit.sum eco/route_nets.tcl eco/splice_nets.py eco/edit_final.tcl flow/settings.mk)
$(RING_PNR)/final.odb: $(RING_PNR)/1_ring_edit.odb $(RING_STAMPS)/route.sum
	RESULTS_DIR=$(RING_PNR) EDIT_TAG=ring EDIT_DEF=$(RING_PNR)/1_ring_edit.def EDIT_NETS=$(RING_PNR)/ring_nets.txt \
	  EDIT_DRC_REPORT=$(RING_PNR)/2_ring_route_drc.rpt EDIT_SCRATCH_DEF=$(RING_PNR)/2_ring_scratch.def \
	  $(PNR) eco/route_nets.tcl > $(RING_LOGS)/2_ring_route.log 2>&1 || (tail -20 $(RING_LOGS)/2_ring_route.log; exit 1)
	grep '^ring:' $(RING_LOGS)/2_ring_route.log
	python3 eco/splice_nets.py $(RING_PNR)/1_ring_edit.def $(RING_PNR)/2_ring_scratch.def $(RING_PNR)/ring_nets.txt \
	  $(RING_PNR)/2_ring_route.def
	RESULTS_DIR=$(RING_PNR) EDIT_TAG=ring EDIT_ROUTE_DEF=$(RING_PNR)/2_ring_route.def $(PNR) eco/edit_final.tcl \
	  > $(RING_LOGS)/3_finish.log 2>&1 || (tail -20 $(RING_LOGS)/3_finish.log; exit 1)
	grep '^ring:' $(RING_LOGS)/3_finish.log
	INPUT_DB=$@ CLOCK_TREE_BUILT=1 REPORT_PARASITICS=extracted $(PNR) flow/report.tcl > $(RING_LOGS)/3_final_func.rpt 2>&1
	DEF=$(RING_PNR)/final.def PICTURE=$(abspath $(RING_PNR))/final.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash scripts/picture.tcl > $(RING_LOGS)/3_picture.log 2>&1
	cp $(SPARE_PNR)/power_sources.toml $(RING_PNR)/

ring: $(RING_PNR)/final.gds $(RING_SYNTH_DIR)/ost.v
$(RING_PNR)/final.gds: $(RING_PNR)/final.odb flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(RING_PNR)/final.def -rd out=$@ \
	  -rd tech=$(KLAYOUT_TECH_FILE) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd gds="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(RING_LOGS)/4_gds.log 2>&1 || (tail -20 $(RING_LOGS)/4_gds.log; exit 1)
endif

# hand-off views of release 1.3, by the same recipe as release 1.0's, and the
# spare list with the spares in use marked
RING_HANDOFF = $(RING_DIR)/handoff
RING_SCAN = SCAN_CHAINS=$(ECO_DIR)/scan/chains.json SCAN_OUT=$(RING_DIR)/scan_procedure SCAN_WORK=$(RING_DIR)/scan \
  SCAN_DESIGN=$(RING_SRC)/design.json \
  SCAN_EXEMPT="flow/scan_exempt.tsv eco/scan_exempt.tsv eco/spare_scan_exempt.tsv"
RING_SPARE_CHECK = SPARE_DEF=$(RING_PNR)/final.def SPARE_IN_USE=$(RING_SPARES) SPARE_LIST=$(RING_HANDOFF)/ost_spares.tsv \
  SPARE_CHECK_DIR=$(RING_DIR)/spare_check SPARE_LIST_DIR=$(RING_DIR)/list_check
RING_VIEWS = RESULTS_DIR=$(RING_PNR) HANDOFF=$(RING_HANDOFF) HANDOFF_VIEWS=$(RING_HANDOFF) VIEWS_RUN=$(RING_DIR)/views_session \
  HANDOFF_CHECK=$(RING_DIR)/handoff_check SVF_IDCODE=0x20057001 $(RING_SPARE_CHECK) $(RING_SCAN)
.PHONY: ring-views ring-signoff ring-checks ring-scan-check ring-bench ring-picture
ring-views: $(RING_DIR)/views.done
# the scan procedure reads the patched copy's ports, which its synthesis makes
$(RING_DIR)/views.done: $(RING_PNR)/final.gds $(RING_SYNTH_DIR)/ost.v $(ECO_DIR)/scan/chains.json
	rm -f $(RING_HANDOFF)/ost.v $@
	$(MAKE) views $(RING_VIEWS) -o $(RING_PNR)/final.gds
	$(MAKE) spare-list $(RING_VIEWS)
	touch $@

# The whole sign-off of release 1.3, then the project's own checks of its layout.
RING_SIGNOFF = build/signoff/ost_ring
RING_OWN = $(RING_VIEWS) HANDOFF_REPORT=$(RING_SIGNOFF)/report.json SYNTH_NETLIST=$(RING_SYNTH_DIR)/ost.v \
  NETLIST=$(RING_SYNTH_DIR)/ost.v XPROP_DESIGN=$(RING_SRC)/design.json XPROP_SELECTS="$(foreach value,0 1 2 3,ring_node_select=$(value))" \
  SCAN_DB=$(RING_PNR)/final.odb SCAN_NETLIST=$(RING_DIR)/scan/ost_final.v SCAN_PROCEDURE=$(RING_HANDOFF)/ost_scan.json \
  IR_DIR=$(RING_DIR)/ir IR_POWER=$(RING_DIR)/ir/instances.tsv FLOORPLAN_DEF=$(RING_PNR)/final.def \
  CLOCKS_DIR=$(RING_DIR)/reports/clocks CLOCKS_UNBUILT_DB=$(ECO_START)/2_place.odb CLOCKS_TIED_OFF='$(SPARE_PREFIX)*' \
  SVF_DIR=$(RING_DIR)/svf SVF_NETLIST=$(RING_HANDOFF)/ost.v SVF_OLD_NETLIST=$(SPARE_HANDOFF)/ost.v \
  SIGNOFF_TIMING=$(RING_SIGNOFF)/timing PATHS_DIR=$(RING_DIR)/reports/signoff_paths
ring-signoff: ring-views
	$(SIGNOFF) run signoff/ost_ring.toml $(SIGNOFF_FLAGS)
	$(MAKE) ring-checks

# The SVF replay also runs release 1.2's hand-off netlist, which must fail the
# IDCODE test alone.
ring-checks: spare-views
	mkdir -p $(RING_DIR)/ir && cp $(RING_SIGNOFF)/power/instances.tsv $(RING_DIR)/ir/
	$(MAKE) $(RING_OWN) spare-check
	$(MAKE) $(RING_OWN) scan-check scan-sim xprop xprop-placed
	$(MAKE) $(RING_OWN) ir-check check-floorplan clock-tree clock-gating
	$(MAKE) $(RING_OWN) svf views-check
	$(MAKE) -j4 $(RING_OWN) handoff-timing
	$(MAKE) $(RING_OWN) signoff-paths
	$(MAKE) ring-bench

# chain structure of release 1.3, whose chains are release 1.1's
ring-scan-check:
	$(MAKE) scan-check $(RING_SCAN) SCAN_DB=$(RING_PNR)/final.odb SCAN_NETLIST=$(RING_DIR)/scan/ost_final.v

# Four instances on one ring: the test must fail on release 1.2's rtl, which
# has no select, and pass on release 1.3's.
RING_BENCH = $(RING_DIR)/ring_bench
RING_BENCH_FILE = $(RING_SRC)/tb/ring_chain_tb.sv
ring-bench: ring-src
	rm -rf $(RING_BENCH) && mkdir -p $(RING_BENCH)
	for design in $(ECO_SRC)/design.json $(RING_SRC)/design.json; do \
	  release=$$([ $$design = $(ECO_SRC)/design.json ] && echo 1.2 || echo 1.3); \
	  { echo -DFUNCTIONAL $(CELL_MODELS) | tr ' ' '\n'; [ $$release = 1.2 ] && echo -DRING_SELECT_ABSENT; \
	    $(call eco_bench_list,$$design); ls tb/models/*.sv; echo $(RING_BENCH_FILE); } > $(RING_BENCH)/$$release.f; \
	done
	$(SIM) --top ring_chain_tb -f $(RING_BENCH)/1.3.f > $(RING_BENCH)/1.3.log 2>&1 \
	  || { grep -E '^BENCH' $(RING_BENCH)/1.3.log | head -6; exit 1; }
	test "$$(grep '^BENCH' $(RING_BENCH)/1.3.log | tail -1)" = "BENCH PASS"
	grep '^ring map:' $(RING_BENCH)/1.3.log
	! $(SIM) --top ring_chain_tb -f $(RING_BENCH)/1.2.f > $(RING_BENCH)/1.2.log 2>&1
	grep '^ring map:' $(RING_BENCH)/1.2.log
	grep '^BENCH FAIL' $(RING_BENCH)/1.2.log
	@echo "ring-bench: PASS, the four-instance ring fails on release 1.2's rtl and passes on release 1.3's"

# the changed nets near the ring node and the register file, and near the
# TAP, the other wires left out
RING_PICTURE_ring = 150 132 248.076 154.98
RING_PICTURE_tap = 76 44 104 62
ring-picture:
	@mkdir -p $(RING_DIR)/reports
	$(foreach view,ring tap,DEF=$(RING_PNR)/final.def PICTURE=$(abspath $(RING_DIR))/reports/$(view).png \
	  PICTURE_AREA="$(RING_PICTURE_$(view))" PICTURE_NETS=$(RING_PNR)/ring_nets.txt PICTURE_PIXELS=450 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash scripts/picture.tcl > $(RING_DIR)/reports/$(view).log 2>&1 \
	  || { tail -5 $(RING_DIR)/reports/$(view).log; exit 1; };)
