# release 1.4: a cancel-replace stays whole across a BIST run, made in the
# metal layers of release 1.3 with release 1.2's spare cells
PAIRS_DIR = build/pairs
PAIRS_SRC = $(PAIRS_DIR)/src
PAIRS_PATCHES = $(RING_PATCHES) eco/pairs.patch

.PHONY: pairs-src

# patched copy of the rtl and testbench
pairs-src:
	$(call patched_copy,$(PAIRS_SRC),$(PAIRS_PATCHES))
PAIRS_SYNTH_DIR = $(PAIRS_DIR)/synth
PAIRS_PNR = $(PAIRS_DIR)/pnr
PAIRS_STAMPS = $(PAIRS_PNR)/stamps
PAIRS_LOGS = $(PAIRS_PNR)/logs
PAIRS_CUTS = eco/pairs_cuts.tsv
PAIRS_SPARES = eco/pairs_spares.tsv
PAIRS_PLANNED_NETS = eco/pairs_nets.txt

# The touched nets of a metal-only change are routed with every other wire
# held, the changed clock leaf on the clock layers, and their wires put into
# the edited layout; then the final report and picture. Arguments: results
# folder, edit tag, log folder, the start layout's folder, constraints.
define metal_route
RESULTS_DIR=$(1) EDIT_TAG=$(2) EDIT_DEF=$(1)/1_$(2)_edit.def EDIT_NETS=$(1)/$(2)_nets.txt \
  EDIT_DRC_REPORT=$(1)/2_$(2)_route_drc.rpt EDIT_SCRATCH_DEF=$(1)/2_$(2)_scratch.def \
  EDIT_CLOCK_LAYERS=$(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) \
  $(PNR) eco/route_nets.tcl > $(3)/2_$(2)_route.log 2>&1 || (tail -20 $(3)/2_$(2)_route.log; exit 1)
grep '^$(2):' $(3)/2_$(2)_route.log
python3 eco/splice_nets.py $(1)/1_$(2)_edit.def $(1)/2_$(2)_scratch.def $(1)/$(2)_nets.txt \
  $(1)/2_$(2)_route.def
RESULTS_DIR=$(1) EDIT_TAG=$(2) EDIT_ROUTE_DEF=$(1)/2_$(2)_route.def $(PNR) eco/edit_final.tcl \
  > $(3)/3_finish.log 2>&1 || (tail -20 $(3)/3_finish.log; exit 1)
grep '^$(2):' $(3)/3_finish.log
INPUT_DB=$(1)/final.odb SDC_FILE=$(5) CLOCK_TREE_BUILT=1 REPORT_PARASITICS=extracted $(PNR) flow/report.tcl > $(3)/3_final_func.rpt 2>&1
DEF=$(1)/final.def PICTURE=$(abspath $(1))/final.png QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -exit -no_splash scripts/picture.tcl > $(3)/3_picture.log 2>&1
cp $(4)/power_sources.toml $(1)/
endef

.PHONY: pairs-synth pairs-edit pairs-route pairs

ifeq ($(RESULTS_DIR),$(ECO_START))
# synthesis of the patched rtl, the reference of the equivalence check
pairs-synth: $(PAIRS_SYNTH_DIR)/ost.v
$(PAIRS_SYNTH_DIR)/synth.sum: pairs-src
	$(call stamp,$(PAIRS_SRC)/design.json $(PAIRS_SRC)/rtl/*.sv $(wildcard constraints/*.sdc) $(wildcard tools/*.tcl) tools/pairs.mk)
$(PAIRS_SYNTH_DIR)/ost.v: $(PAIRS_SYNTH_DIR)/synth.sum
	$(PAIRS_SYNTH)

# spare inputs off their ties and cut pins on release 1.3's routed database,
# with the touched nets' wires removed
pairs-edit: $(PAIRS_PNR)/1_pairs_edit.odb
$(PAIRS_STAMPS)/edit.sum: FORCE
	$(call stamp,$(RING_STAMPS)/route.sum $(PAIRS_CUTS) $(PAIRS_SPARES) $(PAIRS_PLANNED_NETS) $(FLOW_COMMON) \
	  eco/pairs.tcl eco/netlist_edit.tcl)
$(PAIRS_PNR)/1_pairs_edit.odb: $(RING_PNR)/final.odb $(PAIRS_STAMPS)/edit.sum
	@mkdir -p $(PAIRS_LOGS)
	INPUT_DB=$< RESULTS_DIR=$(PAIRS_PNR) CLOCK_TREE_BUILT=1 PAIRS_CUTS=$(PAIRS_CUTS) PAIRS_SPARES=$(PAIRS_SPARES) \
	  PAIRS_PLANNED_NETS=$(PAIRS_PLANNED_NETS) $(PNR) eco/pairs.tcl > $(PAIRS_LOGS)/1_pairs_edit.log 2>&1 \
	  || (tail -20 $(PAIRS_LOGS)/1_pairs_edit.log; exit 1)
	grep '^pairs:' $(PAIRS_LOGS)/1_pairs_edit.log

# The touched nets are routed with every other wire held, the changed clock
# leaf on the clock layers, and their wires put into the edited layout.
pairs-route: $(PAIRS_PNR)/final.odb
$(PAIRS_STAMPS)/route.sum: FORCE
	$(call stamp,$(PAIRS_STAMPS)/edit.sum eco/route_nets.tcl eco/splice_nets.py eco/edit_final.tcl flow/settings.mk)
$(PAIRS_PNR)/final.odb: $(PAIRS_PNR)/1_pairs_edit.odb $(PAIRS_STAMPS)/route.sum
	$(call metal_route,$(PAIRS_PNR),pairs,$(PAIRS_LOGS),$(RING_PNR),$(SDC_FILE))

pairs: $(PAIRS_PNR)/final.gds $(PAIRS_SYNTH_DIR)/ost.v
$(PAIRS_PNR)/final.gds: $(PAIRS_PNR)/final.odb flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(PAIRS_PNR)/final.def -rd out=$@ \
	  -rd tech=$(KLAYOUT_TECH_FILE) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd gds="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(PAIRS_LOGS)/4_gds.log 2>&1 || (tail -20 $(PAIRS_LOGS)/4_gds.log; exit 1)
endif

.PHONY: pairs-equiv
pairs-equiv: pairs-synth
	$(PAIRS_EQUIV)

# chain description with the spare flops on chains 6 and 5, and the spare flops that
# stay off the chains
PAIRS_SCAN_DIR = $(PAIRS_DIR)/scan
PAIRS_FLOPS = spare_g27_dff_scan=u_exchange_pipe.freed_slot[2]$$_DFF_P_ spare_g26_dff_scan=u_client_index.late_slot_q[8]$$_DFF_P_
.PHONY: pairs-chains
pairs-chains: $(PAIRS_SCAN_DIR)/chains.json
$(PAIRS_SCAN_DIR)/chains.json: $(PAIRS_PNR)/final.odb $(ECO_DIR)/scan/chains.json eco/pairs_chain.py eco/spare_scan_exempt.tsv
	@mkdir -p $(PAIRS_SCAN_DIR)
	python3 eco/pairs_chain.py --chains $(ECO_DIR)/scan/chains.json --def $(PAIRS_PNR)/final.def \
	  $(foreach flop,$(PAIRS_FLOPS),--flop '$(flop)') --clock core_clk --spare-exempt eco/spare_scan_exempt.tsv --json $@ \
	  --exempt $(PAIRS_SCAN_DIR)/spare_exempt.tsv
$(PAIRS_DIR)/spares_in_use.tsv: eco/ring_spares.tsv eco/pairs_spares.tsv eco/pairs_cuts.tsv eco/spares_in_use.py
	@mkdir -p $(PAIRS_DIR)
	python3 eco/spares_in_use.py eco/ring_spares.tsv eco/pairs_spares.tsv --cuts eco/pairs_cuts.tsv --out $@

# hand-off views of release 1.4, by the same recipe as release 1.0's, and the
# spare list with the spares in use marked
PAIRS_HANDOFF = $(PAIRS_DIR)/handoff
PAIRS_IN_USE = $(PAIRS_DIR)/spares_in_use.tsv
PAIRS_SCAN = SCAN_CHAINS=$(PAIRS_SCAN_DIR)/chains.json SCAN_OUT=$(PAIRS_DIR)/scan_procedure SCAN_WORK=$(PAIRS_DIR)/scan_work \
  SCAN_DESIGN=$(PAIRS_SRC)/design.json \
  SCAN_EXEMPT="flow/scan_exempt.tsv eco/scan_exempt.tsv $(PAIRS_SCAN_DIR)/spare_exempt.tsv"
PAIRS_SPARE_CHECK = SPARE_DEF=$(PAIRS_PNR)/final.def SPARE_IN_USE=$(PAIRS_IN_USE) SPARE_LIST=$(PAIRS_HANDOFF)/ost_spares.tsv \
  SPARE_CHAINS=$(PAIRS_SCAN_DIR)/chains.json SPARE_CHECK_DIR=$(PAIRS_DIR)/spare_check SPARE_LIST_DIR=$(PAIRS_DIR)/list_check
PAIRS_VIEWS = RESULTS_DIR=$(PAIRS_PNR) HANDOFF=$(PAIRS_HANDOFF) HANDOFF_VIEWS=$(PAIRS_HANDOFF) VIEWS_RUN=$(PAIRS_DIR)/views_session \
  HANDOFF_CHECK=$(PAIRS_DIR)/handoff_check SVF_IDCODE=0x30057001 $(PAIRS_SPARE_CHECK) $(PAIRS_SCAN)
.PHONY: pairs-views pairs-signoff pairs-checks pairs-bench pairs-sweep pairs-picture
pairs-views: $(PAIRS_DIR)/views.done
# the scan procedure reads the patched copy's ports, which its synthesis makes
$(PAIRS_DIR)/views.done: $(PAIRS_PNR)/final.gds $(PAIRS_SYNTH_DIR)/ost.v $(PAIRS_SCAN_DIR)/chains.json $(PAIRS_IN_USE)
	rm -f $(PAIRS_HANDOFF)/ost.v $@
	$(MAKE) views $(PAIRS_VIEWS) -o $(PAIRS_PNR)/final.gds
	$(MAKE) spare-list $(PAIRS_VIEWS)
	touch $@

# The whole sign-off of release 1.4, then the project's own checks of its layout.
PAIRS_SIGNOFF = build/signoff/ost_pairs
PAIRS_OWN = $(PAIRS_VIEWS) HANDOFF_REPORT=$(PAIRS_SIGNOFF)/report.json SYNTH_NETLIST=$(PAIRS_SYNTH_DIR)/ost.v \
  NETLIST=$(PAIRS_SYNTH_DIR)/ost.v XPROP_DESIGN=$(PAIRS_SRC)/design.json \
  XPROP_SELECTS="$(foreach value,0 1 2 3,ring_node_select=$(value))" \
  SCAN_DB=$(PAIRS_PNR)/final.odb SCAN_NETLIST=$(PAIRS_DIR)/scan_work/ost_final.v SCAN_PROCEDURE=$(PAIRS_HANDOFF)/ost_scan.json \
  IR_DIR=$(PAIRS_DIR)/ir IR_POWER=$(PAIRS_DIR)/ir/instances.tsv FLOORPLAN_DEF=$(PAIRS_PNR)/final.def \
  CLOCKS_DIR=$(PAIRS_DIR)/reports/clocks CLOCKS_UNBUILT_DB=$(ECO_START)/2_place.odb CLOCKS_TIED_OFF='$(SPARE_PREFIX)*' \
  SVF_DIR=$(PAIRS_DIR)/svf SVF_NETLIST=$(PAIRS_HANDOFF)/ost.v SVF_OLD_NETLIST=$(RING_HANDOFF)/ost.v \
  SIGNOFF_TIMING=$(PAIRS_SIGNOFF)/timing PATHS_DIR=$(PAIRS_DIR)/reports/signoff_paths
pairs-signoff: pairs-views
	$(SIGNOFF) run signoff/ost_pairs.toml $(SIGNOFF_FLAGS)
	$(MAKE) pairs-checks

# The SVF replay also runs release 1.3's hand-off netlist, which must fail the
# IDCODE test alone.
pairs-checks: ring-views
	mkdir -p $(PAIRS_DIR)/ir && cp $(PAIRS_SIGNOFF)/power/instances.tsv $(PAIRS_DIR)/ir/
	$(MAKE) $(PAIRS_OWN) spare-check
	$(MAKE) $(PAIRS_OWN) scan-check scan-sim xprop xprop-placed
	$(MAKE) $(PAIRS_OWN) ir-check check-floorplan clock-tree clock-gating
	$(MAKE) $(PAIRS_OWN) svf views-check
	$(MAKE) -j4 $(PAIRS_OWN) handoff-timing
	$(MAKE) $(PAIRS_OWN) signoff-paths
	$(MAKE) pairs-equiv pairs-bench

# The directed bench of the patch on three releases: it must fail on release
# 1.3's rtl and pass on release 1.4's. Release 2.0's result is recorded, since
# its abort in the drain can still split a cancel-replace.
PAIRS_BENCH = $(PAIRS_DIR)/pairs_bench
PAIRS_BENCH_FILE = $(PAIRS_SRC)/tb/pairs_tb.sv
pairs_bench_list = { echo -DFUNCTIONAL $(CELL_MODELS) | tr ' ' '\n'; $(call eco_bench_list,$(1)); ls tb/models/*.sv; \
  echo -I$(PAIRS_SRC)/tb; echo $(PAIRS_BENCH_FILE); }
pairs-bench: pairs-src ring-src 1g-src
	rm -rf $(PAIRS_BENCH) && mkdir -p $(PAIRS_BENCH)
	$(call pairs_bench_list,$(RING_SRC)/design.json) > $(PAIRS_BENCH)/1.3.f
	$(call pairs_bench_list,$(G1_SRC)/design.json) > $(PAIRS_BENCH)/2.0.f
	$(call pairs_bench_list,$(PAIRS_SRC)/design.json) > $(PAIRS_BENCH)/1.4.f
	$(SIM) --top pairs_tb -f $(PAIRS_BENCH)/1.4.f +period_ns=1.176 > $(PAIRS_BENCH)/1.4.log 2>&1 \
	  || { grep -E '^BENCH' $(PAIRS_BENCH)/1.4.log | head -6; exit 1; }
	test "$$(grep '^BENCH' $(PAIRS_BENCH)/1.4.log | tail -1)" = "BENCH PASS"
	-$(SIM) --top pairs_tb -f $(PAIRS_BENCH)/1.3.f +period_ns=1.176 > $(PAIRS_BENCH)/1.3.log 2>&1
	grep -m3 '^BENCH ERROR' $(PAIRS_BENCH)/1.3.log
	test "$$(grep '^BENCH' $(PAIRS_BENCH)/1.3.log | tail -1 | cut -d' ' -f1-2)" = "BENCH FAIL"
	-$(SIM) --top pairs_tb -f $(PAIRS_BENCH)/2.0.f +period_ns=1 > $(PAIRS_BENCH)/2.0.log 2>&1
	@echo "release 2.0: $$(grep -c '^BENCH ERROR' $(PAIRS_BENCH)/2.0.log) errors, $$(grep '^BENCH' $(PAIRS_BENCH)/2.0.log | tail -1)"
	@echo "pairs-bench: PASS, the directed bench fails on release 1.3's rtl and passes on release 1.4's"

# The bench's own seed sweep on releases 1.3 and 1.4, every test at 1.176 ns.
# It is a measurement for the run record: any failing run makes the script
# exit 1, and every failure is listed by kind in sweep.out.
pairs-sweep: ring-src pairs-src
	-python3 scripts/bench_sweep.py 1.3=signoff/ost_ring.toml 1.4=signoff/ost_pairs.toml --seeds 1-30 --jobs 6 \
	  --timeout 60 --out $(PAIRS_DIR)/sweep > $(PAIRS_DIR)/sweep.out 2>&1
	grep '^bench-sweep: \|^    [0-9]' $(PAIRS_DIR)/sweep.out

# the changed nets between the BIST sequencer and the client link, the other
# wires left out
PAIRS_PICTURE_AREA = 80 25 145 85
pairs-picture:
	@mkdir -p $(PAIRS_DIR)/reports
	DEF=$(PAIRS_PNR)/final.def PICTURE=$(abspath $(PAIRS_DIR))/reports/nets.png PICTURE_AREA="$(PAIRS_PICTURE_AREA)" \
	  PICTURE_NETS=$(PAIRS_PNR)/pairs_nets.txt PICTURE_PIXELS=600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash scripts/picture.tcl > $(PAIRS_DIR)/reports/nets.log 2>&1 \
	  || { tail -5 $(PAIRS_DIR)/reports/nets.log; exit 1; }
