# release 2.1: a cancel-replace stays whole across a BIST run in the 1 GHz
# grade, made in the metal layers of release 2.0 with release 1.2's spare-cell
# groups as the grade carries them (plan: Release 2.1)
G1P_DIR = build/1g_pairs
G1P_SRC = $(G1P_DIR)/src
G1P_PATCHES = $(G1_PATCHES) grade/pairs_1g.patch
G1P_SYNTH_DIR = $(G1P_DIR)/synth
G1P_PNR = $(G1P_DIR)/pnr
G1P_STAMPS = $(G1P_PNR)/stamps
G1P_LOGS = $(G1P_PNR)/logs
G1P_CUTS = grade/pairs_1g_cuts.tsv
G1P_SPARES = grade/pairs_1g_spares.tsv
G1P_PLANNED_NETS = grade/pairs_1g_nets.txt

.PHONY: 1g-pairs-src 1g-pairs-synth 1g-pairs-edit 1g-pairs-route 1g-pairs

# patched copy of the rtl and testbench, with release 1.4's directed bench as
# eco/pairs.patch gives it
1g-pairs-src:
	$(call patched_copy,$(G1P_SRC),$(G1P_PATCHES))
	sed -n '/^diff -ruN a\/tb\/pairs_tb.sv/,/^diff /p' eco/pairs.patch | sed '$$d' | patch -s -p1 -d $(G1P_SRC)

ifeq ($(GRADE),)
# synthesis of the patched rtl at the grade's clock, the reference of the
# equivalence check
1g-pairs-synth: $(G1P_SYNTH_DIR)/ost.v
$(G1P_SYNTH_DIR)/synth.sum: 1g-pairs-src
	$(call stamp,$(G1P_SRC)/design.json $(G1P_SRC)/rtl/*.sv $(wildcard constraints/*.sdc constraints/1g/*.sdc) \
	  $(wildcard tools/*.tcl) tools/pairs_1g.mk)
$(G1P_SYNTH_DIR)/ost.v: $(G1P_SYNTH_DIR)/synth.sum
	$(G1P_SYNTH)

# spare inputs off their ties and cut pins on release 2.0's routed database
# with its spares, the touched nets' wires removed
1g-pairs-edit: $(G1P_PNR)/1_pairs_1g_edit.odb
$(G1P_STAMPS)/edit.sum: FORCE
	$(call stamp,$(G1_SPARE_PNR)/stamps/route.sum $(G1P_CUTS) $(G1P_SPARES) $(G1P_PLANNED_NETS) $(FLOW_COMMON) \
	  flow/settings_1g.mk eco/pairs.tcl eco/netlist_edit.tcl)
$(G1P_PNR)/1_pairs_1g_edit.odb: $(G1_SPARE_PNR)/final.odb $(G1P_STAMPS)/edit.sum
	@mkdir -p $(G1P_LOGS)
	INPUT_DB=$< RESULTS_DIR=$(G1P_PNR) SDC_FILE=$(G1_SDC) CLOCK_TREE_BUILT=1 EDIT_TAG=pairs_1g PAIRS_CUTS=$(G1P_CUTS) \
	  PAIRS_SPARES=$(G1P_SPARES) PAIRS_PLANNED_NETS=$(G1P_PLANNED_NETS) $(PNR) eco/pairs.tcl \
	  > $(G1P_LOGS)/1_pairs_1g_edit.log 2>&1 || (tail -20 $(G1P_LOGS)/1_pairs_1g_edit.log; exit 1)
	grep '^pairs_1g:' $(G1P_LOGS)/1_pairs_1g_edit.log

# the touched nets routed with every other wire held, by release 1.4's recipe
1g-pairs-route: $(G1P_PNR)/final.odb
$(G1P_STAMPS)/route.sum: FORCE
	$(call stamp,$(G1P_STAMPS)/edit.sum eco/route_nets.tcl eco/splice_nets.py eco/edit_final.tcl flow/settings.mk)
$(G1P_PNR)/final.odb: $(G1P_PNR)/1_pairs_1g_edit.odb $(G1P_STAMPS)/route.sum
	$(call metal_route,$(G1P_PNR),pairs_1g,$(G1P_LOGS),$(G1_SPARE_PNR),$(G1_SDC))

1g-pairs: $(G1P_PNR)/final.gds $(G1P_SYNTH_DIR)/ost.v
$(G1P_PNR)/final.gds: $(G1P_PNR)/final.odb flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(G1P_PNR)/final.def -rd out=$@ \
	  -rd tech=$(KLAYOUT_TECH_FILE) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd gds="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(G1P_LOGS)/4_gds.log 2>&1 \
	  || (tail -20 $(G1P_LOGS)/4_gds.log; exit 1)
endif

.PHONY: 1g-pairs-equiv
1g-pairs-equiv: 1g-pairs-synth
	$(G1P_EQUIV)

# chain description with the spare flop on chain 7, and the spare flops that
# stay off the chains
G1P_SCAN_DIR = $(G1P_DIR)/scan
G1P_FLOPS = spare_g37_dff_scan=u_mbist.wait_q[0]$$_SDFFE_PP0P_
.PHONY: 1g-pairs-chains
1g-pairs-chains: $(G1P_SCAN_DIR)/chains.json
$(G1P_SCAN_DIR)/chains.json: $(G1P_PNR)/final.odb $(G1_DIR)/scan/chains.json eco/pairs_chain.py eco/spare_scan_exempt.tsv
	@mkdir -p $(G1P_SCAN_DIR)
	python3 eco/pairs_chain.py --chains $(G1_DIR)/scan/chains.json --def $(G1P_PNR)/final.def \
	  $(foreach flop,$(G1P_FLOPS),--flop '$(flop)') --clock core_clk --spare-exempt eco/spare_scan_exempt.tsv --json $@ \
	  --exempt $(G1P_SCAN_DIR)/spare_exempt.tsv
$(G1P_DIR)/spares_in_use.tsv: $(G1P_SPARES) eco/spares_in_use.py
	@mkdir -p $(G1P_DIR)
	python3 eco/spares_in_use.py $(G1P_SPARES) --out $@

# hand-off views of release 2.1, by the same recipe as release 2.0's, and the
# spare list with the spares in use marked
G1P_HANDOFF = $(G1P_DIR)/handoff
G1P_IN_USE = $(G1P_DIR)/spares_in_use.tsv
G1P_SCAN = SCAN_CHAINS=$(G1P_SCAN_DIR)/chains.json SCAN_OUT=$(G1P_DIR)/scan_procedure SCAN_WORK=$(G1P_DIR)/scan_work \
  SCAN_DESIGN=$(G1P_SRC)/design.json \
  SCAN_EXEMPT="flow/scan_exempt.tsv eco/scan_exempt.tsv $(G1P_SCAN_DIR)/spare_exempt.tsv"
G1P_SPARE_CHECK = SPARE_DEF=$(G1P_PNR)/final.def SPARE_IN_USE=$(G1P_IN_USE) SPARE_LIST=$(G1P_HANDOFF)/ost_spares.tsv \
  SPARE_CHAINS=$(G1P_SCAN_DIR)/chains.json SPARE_CHECK_DIR=$(G1P_DIR)/spare_check SPARE_LIST_DIR=$(G1P_DIR)/list_check
G1P_VIEWS = GRADE=1g RESULTS_DIR=$(G1P_PNR) HANDOFF=$(G1P_HANDOFF) HANDOFF_VIEWS=$(G1P_HANDOFF) \
  VIEWS_RUN=$(G1P_DIR)/views_session HANDOFF_CHECK=$(G1P_DIR)/handoff_check SVF_IDCODE=0xA0057001 \
  $(G1P_SPARE_CHECK) $(G1P_SCAN)
.PHONY: 1g-pairs-views 1g-pairs-signoff 1g-pairs-checks 1g-pairs-ir-check 1g-pairs-picture
1g-pairs-views: $(G1P_DIR)/views.done
# the scan procedure reads the patched copy's ports, which its synthesis makes
$(G1P_DIR)/views.done: $(G1P_PNR)/final.gds $(G1P_SYNTH_DIR)/ost.v $(G1P_SCAN_DIR)/chains.json $(G1P_IN_USE)
	rm -f $(G1P_HANDOFF)/ost.v $@
	$(MAKE) views $(G1P_VIEWS) -o $(G1P_PNR)/final.gds
	$(MAKE) spare-list $(G1P_VIEWS)
	touch $@

# The whole sign-off of release 2.1, then the project's own checks of its layout.
G1P_SIGNOFF = build/signoff/ost_1g_pairs
G1P_OWN = $(G1P_VIEWS) HANDOFF_REPORT=$(G1P_SIGNOFF)/report.json SYNTH_NETLIST=$(G1P_SYNTH_DIR)/ost.v \
  NETLIST=$(G1P_SYNTH_DIR)/ost.v XPROP_DESIGN=$(G1P_SRC)/design.json \
  XPROP_SELECTS="$(foreach value,0 1 2 3,ring_node_select=$(value))" \
  SCAN_DB=$(G1P_PNR)/final.odb SCAN_NETLIST=$(G1P_DIR)/scan_work/ost_final.v SCAN_PROCEDURE=$(G1P_HANDOFF)/ost_scan.json \
  IR_DIR=$(G1P_DIR)/ir IR_POWER=$(G1P_DIR)/ir/instances.tsv IR_LIMITS=signoff/ost_1g.limits.toml \
  FLOORPLAN_DEF=$(G1_PNR)/2_place.def \
  CLOCKS_DIR=$(G1P_DIR)/reports/clocks CLOCKS_UNBUILT_DB=$(G1_PNR)/2_place.odb CLOCKS_TIED_OFF='$(SPARE_PREFIX)*' \
  SVF_DIR=$(G1P_DIR)/svf SVF_NETLIST=$(G1P_HANDOFF)/ost.v SVF_OLD_NETLIST=$(G1_HANDOFF)/ost.v \
  SVF_CLOCK="grade/svf_core_1g.sv svf_core_1g" \
  SIGNOFF_TIMING=$(G1P_SIGNOFF)/timing PATHS_DIR=$(G1P_DIR)/reports/signoff_paths \
  SLVT_REPORT=$(G1P_LOGS)/3_final_func.rpt
1g-pairs-signoff: 1g-pairs-views
	$(SIGNOFF) run signoff/ost_1g_pairs.toml $(SIGNOFF_FLAGS)
	$(MAKE) 1g-pairs-checks

# The SVF replay also runs release 2.0's hand-off netlist, which must fail the
# IDCODE test alone.
1g-pairs-checks:
	test -f $(G1_HANDOFF)/ost.v || $(MAKE) 1g-views
	mkdir -p $(G1P_DIR)/ir && cp $(G1P_SIGNOFF)/power/instances.tsv $(G1P_DIR)/ir/
	$(MAKE) $(G1P_OWN) spare-check
	$(MAKE) $(G1P_OWN) scan-check scan-sim xprop xprop-placed
	$(MAKE) $(G1P_OWN) ir-check check-floorplan clock-tree clock-gating slvt-check
	$(MAKE) $(G1P_OWN) svf views-check
	$(MAKE) -j4 $(G1P_OWN) handoff-timing
	$(MAKE) $(G1P_OWN) signoff-paths
	$(MAKE) 1g-pairs-equiv 1g-pairs-bench

# the static drop alone, for sign-off's planted fault
1g-pairs-ir-check:
	$(MAKE) $(G1P_OWN) ir-check

# the changed nets around the BIST sequencer and the client link, the other
# wires left out
G1P_PICTURE_AREA = 80 50 135 100
1g-pairs-picture:
	@mkdir -p $(G1P_DIR)/reports
	DEF=$(G1P_PNR)/final.def PICTURE=$(abspath $(G1P_DIR))/reports/nets.png PICTURE_AREA="$(G1P_PICTURE_AREA)" \
	  PICTURE_NETS=$(G1P_PNR)/pairs_1g_nets.txt PICTURE_PIXELS=600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash scripts/picture.tcl > $(G1P_DIR)/reports/nets.log 2>&1 \
	  || { tail -5 $(G1P_DIR)/reports/nets.log; exit 1; }
