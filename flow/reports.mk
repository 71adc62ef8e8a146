# worst paths and timing exceptions of the final layout, one session per mode
REPORT_DB ?= $(RESULTS_DIR)/final.odb
REPORT_MODES ?= func shift capture bist
PATHS_DIR = build/reports/paths
EXCEPTIONS_DIR = build/reports/exceptions
REPORT_ENV = INPUT_DB=$(REPORT_DB) CLOCK_TREE_BUILT=1

# The SPEF is extracted by the first mode's session and read by the others.
.PHONY: worst-paths exceptions
worst-paths:
	@test -f $(REPORT_DB) || { echo "$(REPORT_DB) missing"; exit 1; }
	@mkdir -p $(PATHS_DIR)/bad
	rm -f $(PATHS_DIR)/*.txt $(PATHS_DIR)/*.rst $(PATHS_DIR)/final.spef
	for mode in $(REPORT_MODES); do \
	  $(REPORT_ENV) SDC_FILE=$(CONSTRAINTS)/$$mode.sdc PATHS_DIR=$(PATHS_DIR) PATHS_SPEF=$(PATHS_DIR)/final.spef \
	    $(PNR) scripts/worst_paths.tcl > $(PATHS_DIR)/$$mode.log 2>&1 || { tail -20 $(PATHS_DIR)/$$mode.log; exit 1; }; \
	done
	cat $(foreach mode,$(REPORT_MODES),$(PATHS_DIR)/$(mode).rst) > $(PATHS_DIR)/summary.rst
	! $(REPORT_ENV) SDC_FILE=tests/cases/paths_no_clock.sdc PATHS_DIR=$(PATHS_DIR)/bad PATHS_SPEF=$(PATHS_DIR)/final.spef \
	  $(PNR) scripts/worst_paths.tcl > $(PATHS_DIR)/bad/paths_no_clock.log 2>&1
	grep -q '^worst-paths: paths_no_clock defines no clock' $(PATHS_DIR)/bad/paths_no_clock.log
	cat $(foreach mode,$(REPORT_MODES),$(PATHS_DIR)/$(mode).txt)

exceptions:
	@test -f $(REPORT_DB) || { echo "$(REPORT_DB) missing"; exit 1; }
	@mkdir -p $(EXCEPTIONS_DIR)/bad
	rm -f $(EXCEPTIONS_DIR)/*.txt
	for mode in $(REPORT_MODES); do \
	  $(REPORT_ENV) SDC_FILE=$(CONSTRAINTS)/$$mode.sdc EXCEPTIONS_DIR=$(EXCEPTIONS_DIR) \
	    $(PNR) scripts/exceptions.tcl > $(EXCEPTIONS_DIR)/$$mode.log 2>&1 || { tail -20 $(EXCEPTIONS_DIR)/$$mode.log; exit 1; }; \
	done
	! $(REPORT_ENV) SDC_FILE=tests/cases/exceptions_clock_groups.sdc EXCEPTIONS_DIR=$(EXCEPTIONS_DIR)/bad \
	  $(PNR) scripts/exceptions.tcl > $(EXCEPTIONS_DIR)/bad/exceptions_clock_groups.log 2>&1
	grep -q '^exceptions: cannot classify tests/cases/exceptions_clock_groups.sdc:[0-9]*: set_clock_groups' \
	  $(EXCEPTIONS_DIR)/bad/exceptions_clock_groups.log
	grep -h '^total' $(foreach mode,$(REPORT_MODES),$(EXCEPTIONS_DIR)/$(mode).txt)

# Sign-off's own worst paths per mode, split into their parts for the run
# record. A report without a path must fail.
.PHONY: signoff-paths
SIGNOFF_TIMING ?= build/signoff/ost/timing
PATHS_DIR ?= build/reports/signoff_paths
signoff-paths:
	python3 scripts/signoff_paths.py --timing $(SIGNOFF_TIMING) --out $(PATHS_DIR)/paths.rst
	! python3 scripts/signoff_paths.py --timing tests/cases/signoff_paths_empty \
	  --out $(PATHS_DIR)/bad/paths.rst > $(PATHS_DIR)/bad.log
	grep -q 'holds no path' $(PATHS_DIR)/bad.log

# Failing setup endpoints by class at the slow corner, one session a mode, for
# the run records while timing is being closed. REPORT_PARASITICS follows the
# stage: placement, global_route or extracted.
CLASSES_DB ?= $(RESULTS_DIR)/2_place.odb
CLASSES_DIR ?= $(RESULTS_DIR)/classes
CLASSES_MODES ?= func bist
.PHONY: endpoint-classes
endpoint-classes:
	@test -f $(CLASSES_DB) || { echo "$(CLASSES_DB) missing"; exit 1; }
	@mkdir -p $(CLASSES_DIR)
	for mode in $(CLASSES_MODES); do \
	  INPUT_DB=$(CLASSES_DB) SDC_FILE=$(CONSTRAINTS)/$$mode.sdc CLASSES_OUT=$(CLASSES_DIR)/$$mode.txt \
	    $(if $(REPORT_PARASITICS),REPORT_PARASITICS=$(REPORT_PARASITICS)) $(if $(CLOCK_TREE_BUILT),CLOCK_TREE_BUILT=1) \
	    $(if $(CLASSES_FROM),CLASSES_FROM='$(CLASSES_FROM)') $(if $(CLASSES_TO),CLASSES_TO='$(CLASSES_TO)') \
	    $(PNR) scripts/endpoint_classes.tcl > $(CLASSES_DIR)/$$mode.log 2>&1 || { tail -20 $(CLASSES_DIR)/$$mode.log; exit 1; }; \
	  cat $(CLASSES_DIR)/$$mode.txt; \
	done

# SLVT share of the final layout's cells, from the final report; a limit of 1%
# must fail on it, or the check has lost its teeth.
SLVT_REPORT ?= $(RESULTS_DIR)/logs/6_final_func.rpt
.PHONY: slvt-check
slvt-check:
	awk -v limit=$(SLVT_MAX_SHARE) -f scripts/slvt_check.awk $(SLVT_REPORT)
	! awk -v limit=1 -f scripts/slvt_check.awk $(SLVT_REPORT) > $(dir $(SLVT_REPORT))slvt_bad.log
	grep -q '^slvt-check: FAIL .* over 1%' $(dir $(SLVT_REPORT))slvt_bad.log
