# release 1.2: spare-cell groups for metal-only fixes, added to the routed
# database of release 1.1
SPARE_DIR = build/spare
SPARE_PNR = $(SPARE_DIR)/pnr
SPARE_STAMPS = $(SPARE_PNR)/stamps
SPARE_LOGS = $(SPARE_PNR)/logs
SPARE_PLAN = eco/spare_plan.json
SPARE_GROUPS = $(SPARE_DIR)/groups.tcl
SPARE_PREFIX = spare_g

.PHONY: spare-place spare-route spare

ifeq ($(RESULTS_DIR),$(ECO_START))
# one group a tile, anchored on the standard cells of release 1.1
$(SPARE_GROUPS): $(ECO_PNR)/final.odb $(SPARE_PLAN) eco/spare_groups.py
	@mkdir -p $(@D)
	python3 eco/spare_groups.py --plan $(SPARE_PLAN) --def $(ECO_PNR)/final.def --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --blocks $(MACRO_LIB_CELLS) --core "$(CORE_AREA)" --tcl $@

# placement of the groups in the white space and global route of their ties
spare-place: $(SPARE_PNR)/1_spare_place.odb
$(SPARE_STAMPS)/place.sum: $(SPARE_GROUPS) FORCE
	$(call stamp,$(ECO_STAMPS)/route.sum $(SPARE_GROUPS) $(FLOW_COMMON) eco/spare.tcl)
$(SPARE_PNR)/1_spare_place.odb: $(ECO_PNR)/final.odb $(SPARE_STAMPS)/place.sum
	@mkdir -p $(SPARE_LOGS)
	INPUT_DB=$< RESULTS_DIR=$(SPARE_PNR) CLOCK_TREE_BUILT=1 SPARE_GROUPS=$(SPARE_GROUPS) \
	  $(PNR) eco/spare.tcl > $(SPARE_LOGS)/1_spare_place.log 2>&1 || (tail -20 $(SPARE_LOGS)/1_spare_place.log; exit 1)
	grep '^spare:' $(SPARE_LOGS)/1_spare_place.log

# detailed route of the ties, fill and final database
spare-route: $(SPARE_PNR)/final.odb
$(SPARE_STAMPS)/route.sum: FORCE
	$(call stamp,$(SPARE_STAMPS)/place.sum $(FLOW_COMMON) eco/route.tcl flow/finish.tcl)
$(SPARE_PNR)/final.odb: $(SPARE_PNR)/1_spare_place.odb $(SPARE_STAMPS)/route.sum
	INPUT_DB=$< RESULTS_DIR=$(SPARE_PNR) CLOCK_TREE_BUILT=1 $(PNR) eco/route.tcl > $(SPARE_LOGS)/2_spare_route.log 2>&1 \
	  || (tail -20 $(SPARE_LOGS)/2_spare_route.log; exit 1)
	INPUT_DB=$(SPARE_PNR)/2_eco_route.odb RESULTS_DIR=$(SPARE_PNR) CLOCK_TREE_BUILT=1 $(PNR) flow/finish.tcl \
	  > $(SPARE_LOGS)/3_finish.log 2>&1 || (tail -20 $(SPARE_LOGS)/3_finish.log; exit 1)
	INPUT_DB=$@ CLOCK_TREE_BUILT=1 REPORT_PARASITICS=extracted $(PNR) flow/report.tcl > $(SPARE_LOGS)/3_final_func.rpt 2>&1
	DEF=$(SPARE_PNR)/final.def PICTURE=$(abspath $(SPARE_PNR))/final.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash scripts/picture.tcl > $(SPARE_LOGS)/3_picture.log 2>&1
	cp $(ECO_PNR)/power_sources.toml $(SPARE_PNR)/

spare: $(SPARE_PNR)/final.gds
$(SPARE_PNR)/final.gds: $(SPARE_PNR)/final.odb flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(SPARE_PNR)/final.def -rd out=$@ \
	  -rd tech=$(KLAYOUT_TECH_FILE) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd gds="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(SPARE_LOGS)/4_gds.log 2>&1 || (tail -20 $(SPARE_LOGS)/4_gds.log; exit 1)
endif

# hand-off views of release 1.2, by the same recipe as release 1.0's, and the
# list of spare cells
SPARE_HANDOFF = $(SPARE_DIR)/handoff
SPARE_SCAN = SCAN_CHAINS=$(ECO_DIR)/scan/chains.json SCAN_OUT=$(SPARE_DIR)/scan_procedure SCAN_WORK=$(SPARE_DIR)/scan \
  SCAN_EXEMPT="flow/scan_exempt.tsv eco/scan_exempt.tsv eco/spare_scan_exempt.tsv"
SPARE_VIEWS = RESULTS_DIR=$(SPARE_PNR) HANDOFF=$(SPARE_HANDOFF) HANDOFF_VIEWS=$(SPARE_HANDOFF) VIEWS_RUN=$(SPARE_DIR)/views_session \
  HANDOFF_CHECK=$(SPARE_DIR)/handoff_check SPARE_DEF=$(SPARE_PNR)/final.def SPARE_LIST=$(SPARE_HANDOFF)/ost_spares.tsv $(SPARE_SCAN)
.PHONY: spare-views spare-signoff spare-checks spare-scan-check spare-picture
spare-views: $(SPARE_DIR)/views.done
$(SPARE_DIR)/views.done: $(SPARE_PNR)/final.gds $(ECO_DIR)/scan/chains.json
	rm -f $(SPARE_HANDOFF)/ost.v $@
	$(MAKE) views $(SPARE_VIEWS) -o $(SPARE_PNR)/final.gds
	$(MAKE) spare-list $(SPARE_VIEWS)
	touch $@

# The whole sign-off of release 1.2, then the project's own checks of its layout.
SPARE_SIGNOFF = build/signoff/ost_spare
SPARE_OWN = $(SPARE_VIEWS) HANDOFF_REPORT=$(SPARE_SIGNOFF)/report.json SYNTH_NETLIST=$(ECO_SYNTH_DIR)/ost.v \
  NETLIST=$(ECO_SYNTH_DIR)/ost.v XPROP_DESIGN=$(ECO_SRC)/design.json \
  SCAN_DB=$(SPARE_PNR)/final.odb SCAN_NETLIST=$(SPARE_DIR)/scan/ost_final.v SCAN_PROCEDURE=$(SPARE_HANDOFF)/ost_scan.json \
  IR_DIR=$(SPARE_DIR)/ir IR_POWER=$(SPARE_DIR)/ir/instances.tsv FLOORPLAN_DEF=$(SPARE_PNR)/final.def \
  CLOCKS_DIR=$(SPARE_DIR)/reports/clocks CLOCKS_UNBUILT_DB=$(ECO_START)/2_place.odb CLOCKS_TIED_OFF='$(SPARE_PREFIX)*' \
  SVF_DIR=$(SPARE_DIR)/svf SVF_NETLIST=$(SPARE_HANDOFF)/ost.v \
  SIGNOFF_TIMING=$(SPARE_SIGNOFF)/timing PATHS_DIR=$(SPARE_DIR)/reports/signoff_paths
spare-signoff: spare-views
	$(SIGNOFF) run signoff/ost_spare.toml $(SIGNOFF_FLAGS)
	$(MAKE) spare-checks

spare-checks:
	mkdir -p $(SPARE_DIR)/ir && cp $(SPARE_SIGNOFF)/power/instances.tsv $(SPARE_DIR)/ir/
	$(MAKE) $(SPARE_OWN) spare-check
	$(MAKE) $(SPARE_OWN) scan-check scan-sim xprop xprop-placed
	$(MAKE) $(SPARE_OWN) ir-check check-floorplan clock-tree clock-gating
	$(MAKE) $(SPARE_OWN) svf views-check
	$(MAKE) -j4 $(SPARE_OWN) handoff-timing
	$(MAKE) $(SPARE_OWN) signoff-paths

# chain structure of release 1.2, whose spare scan flops wait off the chains
spare-scan-check:
	$(MAKE) scan-check $(SPARE_SCAN) SCAN_DB=$(SPARE_PNR)/final.odb SCAN_NETLIST=$(SPARE_DIR)/scan/ost_final.v

# the groups over the whole core, and one group close up
SPARE_PICTURE_GROUP ?= spare_g38_
SPARE_PICTURE_LEFS = $(SC_LEF) $(ADDITIONAL_LEFS)
spare-picture:
	@mkdir -p $(SPARE_DIR)/reports
	$(KLAYOUT) -zz -r eco/picture.py -rd start=$(ECO_PNR)/final.def -rd final=$(SPARE_PNR)/final.def \
	  -rd lefs="$(SPARE_PICTURE_LEFS)" -rd area="$(DIE_AREA)" -rd out=$(abspath $(SPARE_DIR))/reports/groups.png -rd width=1400 \
	  > $(SPARE_DIR)/reports/picture.log 2>&1 || { tail -5 $(SPARE_DIR)/reports/picture.log; exit 1; }
	$(KLAYOUT) -zz -r eco/picture.py -rd start=$(ECO_PNR)/final.def -rd final=$(SPARE_PNR)/final.def \
	  -rd lefs="$(SPARE_PICTURE_LEFS)" -rd focus=$(SPARE_PICTURE_GROUP) -rd area= \
	  -rd out=$(abspath $(SPARE_DIR))/reports/group.png -rd width=900 >> $(SPARE_DIR)/reports/picture.log 2>&1 \
	  || { tail -5 $(SPARE_DIR)/reports/picture.log; exit 1; }
	grep '^eco-picture:' $(SPARE_DIR)/reports/picture.log
