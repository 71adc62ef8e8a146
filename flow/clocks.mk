# clock trees and clock gating of the final layout
CLOCKS_DIR ?= build/reports/clocks
CLOCKS_DB ?= $(RESULTS_DIR)/final.odb
CLOCKS_UNBUILT_DB ?= $(RESULTS_DIR)/2_place.odb
CLOCK_CASE ?=
CLOCKS_TIED_OFF ?=
CLOCKS_ENV = SDC_FILE=$(CONSTRAINTS)/func.sdc CLOCK_TREE_BUILT=1 SRAM_CLOCK_PINS=13 \
  $(if $(CLOCKS_TIED_OFF),CLOCKS_TIED_OFF="$(CLOCKS_TIED_OFF)")

# A placed database without a tree and a database with one SRAM clock pin
# taken off must both fail, or the check has lost its teeth.
.PHONY: clock-tree clock-gating
clock-tree:
	@test -f $(CLOCKS_DB) || { echo "$(CLOCKS_DB) missing"; exit 1; }
	@test -f $(CLOCKS_UNBUILT_DB) || { echo "$(CLOCKS_UNBUILT_DB) missing"; exit 1; }
	@mkdir -p $(CLOCKS_DIR)/unbuilt $(CLOCKS_DIR)/sram_off
	$(CLOCKS_ENV) INPUT_DB=$(CLOCKS_DB) REPORT_PARASITICS=extracted CLOCKS_DIR=$(CLOCKS_DIR) CLOCK_CASE=$(CLOCK_CASE) \
	  $(PNR) scripts/clock_tree.tcl > $(CLOCKS_DIR)/tree.log 2>&1 || (tail -20 $(CLOCKS_DIR)/tree.log; exit 1)
	cat $(CLOCKS_DIR)/tree.txt
	! $(CLOCKS_ENV) INPUT_DB=$(CLOCKS_UNBUILT_DB) CLOCKS_DIR=$(CLOCKS_DIR)/unbuilt \
	  $(PNR) scripts/clock_tree.tcl > $(CLOCKS_DIR)/unbuilt/tree.log 2>&1
	grep -q '^clock-tree: FAIL core_clk has no buffer level' $(CLOCKS_DIR)/unbuilt/tree.log
	@echo "clock-tree: the placed database, with no tree built, is refused as it must be ($(CLOCKS_DIR)/unbuilt/tree.log)"
	! $(CLOCKS_ENV) INPUT_DB=$(CLOCKS_DB) CLOCK_CASE=tests/cases/clock_tree_sram_off.tcl CLOCKS_DIR=$(CLOCKS_DIR)/sram_off \
	  $(PNR) scripts/clock_tree.tcl > $(CLOCKS_DIR)/sram_off/tree.log 2>&1
	grep -q '^clock-tree: FAIL core_clk has 12 SRAM clock pins' $(CLOCKS_DIR)/sram_off/tree.log
	@echo "clock-tree: the planted SRAM clock pin off the tree is refused as it must be ($(CLOCKS_DIR)/sram_off/tree.log)"
	$(if $(CLOCKS_TIED_OFF),! $(CLOCKS_ENV) CLOCKS_TIED_OFF= INPUT_DB=$(CLOCKS_DB) CLOCKS_DIR=$(CLOCKS_DIR)/tied_off \
	  $(PNR) scripts/clock_tree.tcl > $(CLOCKS_DIR)/tied_off.log 2>&1)
	$(if $(CLOCKS_TIED_OFF),grep -q '^clock-tree: FAIL .* is reached by no clock' $(CLOCKS_DIR)/tied_off.log)

# A flop clocked through logic must fail the trace.
clock-gating:
	@test -f $(CLOCKS_DB) || { echo "$(CLOCKS_DB) missing"; exit 1; }
	@mkdir -p $(CLOCKS_DIR)/logic
	$(CLOCKS_ENV) INPUT_DB=$(CLOCKS_DB) CLOCKS_DIR=$(CLOCKS_DIR) \
	  $(PNR) scripts/clock_gating.tcl > $(CLOCKS_DIR)/gating.log 2>&1 || (tail -20 $(CLOCKS_DIR)/gating.log; exit 1)
	grep '^clock-gating:' $(CLOCKS_DIR)/gating.log
	! $(CLOCKS_ENV) INPUT_DB=$(CLOCKS_DB) CLOCK_CASE=tests/cases/clock_gating_logic.tcl CLOCKS_DIR=$(CLOCKS_DIR)/logic \
	  $(PNR) scripts/clock_gating.tcl > $(CLOCKS_DIR)/logic/gating.log 2>&1
	grep -q '^clock-gating: FAIL .* cannot be traced' $(CLOCKS_DIR)/logic/gating.log

# The clock-tree fault of the sign-off configuration writes the SRAM case into
# the final database of its own copy of the build.
.PHONY: clock-fault-db
clock-fault-db:
	$(CLOCKS_ENV) INPUT_DB=$(CLOCKS_DB) CLOCK_CASE=tests/cases/clock_tree_sram_off.tcl PLANTED_DB=$(CLOCKS_DB) \
	  $(PNR) tests/faults/plant_clock_case.tcl
