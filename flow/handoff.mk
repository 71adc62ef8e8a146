HANDOFF_DB ?= $(RESULTS_DIR)/final.odb
HANDOFF_VIEWS ?= build/handoff
HANDOFF_CHECK = build/handoff_check
HANDOFF_OUT ?= $(HANDOFF_VIEWS)
HANDOFF_MODES ?= func shift capture bist
HANDOFF_REPORT ?= build/signoff/ost/report.json

.PHONY: handoff-sdc handoff-timing views-check

# constraints per mode
# One session a mode, with the three corners of sign-off loaded, so that each
# reference register is the one nearest the mean at all of them. A mode that
# defines a proc of its own must be refused.
HANDOFF_SDC_ENV = CORNERS="slow typical fast" TYPICAL_LIB_FILES="$(call corner_libs,TT) $(MACRO_LIBS)" \
  CLOCK_TREE_BUILT=1 INPUT_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_VIEWS)/ost_slow.spef

handoff-sdc:
	@test -f $(HANDOFF_DB) || { echo "$(HANDOFF_DB) missing"; exit 1; }
	rm -rf $(HANDOFF_CHECK)/sdc $(HANDOFF_OUT)/constraints
	mkdir -p $(HANDOFF_CHECK)/sdc/bad $(HANDOFF_OUT)/constraints
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_SDC_ENV) SDC_FILE=$(CONSTRAINTS)/$$mode.sdc HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_WORK=$(HANDOFF_CHECK)/sdc \
	    $(PNR) scripts/handoff_sdc.tcl > $(HANDOFF_CHECK)/sdc/$$mode.log 2>&1 \
	    || { tail -5 $(HANDOFF_CHECK)/sdc/$$mode.log; exit 1; }; \
	  grep '^handoff-sdc:' $(HANDOFF_CHECK)/sdc/$$mode.log; \
	done
	! $(HANDOFF_SDC_ENV) SDC_FILE=tests/cases/handoff_helper_proc.sdc HANDOFF_OUT=$(HANDOFF_CHECK)/sdc/bad \
	  HANDOFF_WORK=$(HANDOFF_CHECK)/sdc/bad $(PNR) scripts/handoff_sdc.tcl > $(HANDOFF_CHECK)/sdc/bad/helper_proc.log 2>&1
	grep -q "^handoff-sdc: FAIL .*'proc' cannot be written out" $(HANDOFF_CHECK)/sdc/bad/helper_proc.log
	@echo "handoff-sdc: tests/cases/handoff_helper_proc.sdc, planted with a proc of its own, is refused as it must be"

# timing of the hand-off views against sign-off
# Each mode and corner is timed by a standalone session from the netlist, that
# corner's SPEF and the mode's own constraints, as a chip team reads them.
# Until sign-off has reported, the flow's figures from handoff-sdc stand in.
HANDOFF_CORNERS = slow fast
HANDOFF_LIBS_slow = $(call corner_libs,SS) $(MACRO_LIBS)
HANDOFF_LIBS_typical = $(call corner_libs,TT) $(MACRO_LIBS)
HANDOFF_LIBS_fast = $(call corner_libs,FF) $(MACRO_LIBS)
HANDOFF_SPEF_slow = $(HANDOFF_VIEWS)/ost_slow.spef
HANDOFF_SPEF_typical = $(HANDOFF_VIEWS)/ost_slow.spef
HANDOFF_SPEF_fast = $(HANDOFF_VIEWS)/ost_fast.spef
HANDOFF_REFERENCE = $(if $(wildcard $(HANDOFF_REPORT)),$(HANDOFF_REPORT),$(HANDOFF_CHECK)/sdc)
HANDOFF_RUNS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_TYPICAL_RUNS = $(foreach mode,$(HANDOFF_MODES),$(mode)_typical)

handoff_timing = HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" \
  HANDOFF_JUDGE=$(if $(filter $(2),$(HANDOFF_CORNERS)),1,0) \
  HANDOFF_NETLIST=$(HANDOFF_VIEWS)/ost.v HANDOFF_SPEF=$(HANDOFF_SPEF_$(2)) HANDOFF_SDC=$(3) \
  HANDOFF_REFERENCE=$(HANDOFF_REFERENCE) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_RESULT=$(4) \
  sta -no_splash -exit scripts/handoff_timing.tcl

$(HANDOFF_CHECK)/timing/%.txt: FORCE
	@mkdir -p $(@D)
	@for file in $(HANDOFF_VIEWS)/ost.v $(HANDOFF_SPEF_$(lastword $(subst _, ,$*))) \
	  $(HANDOFF_OUT)/constraints/$(firstword $(subst _, ,$*)).sdc; do \
	  test -f $$file || { echo "$$file missing"; exit 1; }; \
	done
	rm -f $@
	@echo "handoff-timing: $* by scripts/handoff_timing.tcl, log in $(@D)/$*.log"
	@$(call handoff_timing,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(HANDOFF_OUT)/constraints/$(firstword \
	  $(subst _, ,$*)).sdc,$@) > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; test -f $@ || echo "handoff-timing: FAIL $* did not finish"; exit 1; }

# The bad case counts the func budgets from the ideal clock edge, which must
# move the slack of the port paths well past the tolerance.
# The views hold the slow and the fast corner, and only those are judged. The
# typical corner is timed from the same SPEF and printed beside them, since one
# reference register must serve every corner and sign-off picks one a corner.
HANDOFF_JUDGED = $(addprefix $(HANDOFF_CHECK)/timing/,$(addsuffix .txt,$(HANDOFF_RUNS)))
HANDOFF_TYPICAL = $(addprefix $(HANDOFF_CHECK)/timing/,$(addsuffix .txt,$(HANDOFF_TYPICAL_RUNS)))
handoff-timing: $(HANDOFF_JUDGED) $(HANDOFF_TYPICAL)
	@cat $(HANDOFF_JUDGED)
	test $$(grep -c '^handoff-timing: PASS' $(HANDOFF_JUDGED) /dev/null | awk -F: '{ total += $$NF } END { print total }') -eq $(words $(HANDOFF_JUDGED))
	@echo "handoff-timing: typical corner, not handed off, difference printed as a figure:"
	@cat $(HANDOFF_TYPICAL)
	mkdir -p $(HANDOFF_CHECK)/timing/bad
	sed -f tests/cases/handoff_timing_ideal_budgets.sed $(HANDOFF_OUT)/constraints/func.sdc \
	  > $(HANDOFF_CHECK)/timing/bad/func.sdc
	! $(call handoff_timing,func,slow,$(HANDOFF_CHECK)/timing/bad/func.sdc,$(HANDOFF_CHECK)/timing/bad/result.txt) \
	  > $(HANDOFF_CHECK)/timing/bad/func_slow.log 2>&1
	grep -q '^handoff-timing: FAIL func slow .*apart' $(HANDOFF_CHECK)/timing/bad/result.txt

# views read back
# Each view is read once by the tool a chip team would use, and what was read
# and seen goes to views.txt. A copy of the abstract without tdo must fail, and
# so must a layout with spare cells but no spare list.
HANDOFF_DEF ?= $(RESULTS_DIR)/final.def
PYTHON_EXE ?= python3
VIEWS_LOGS = $(HANDOFF_CHECK)/views_check
VIEWS_STEPS = lef gds $(foreach corner,slow fast,netlist_$(corner) liberty_$(corner)) spares

# Without a spare list the layout must hold no spare cell (layout).
define views_no_spares
count=$$(grep -Ec '^ *- spare_g[0-9]+_' $(1)); \
if [ "$$count" = 0 ]; then echo "pass  $(1) holds no spare cell, and no spare list is handed off"; \
else echo "FAIL  $(1) holds $${count:-an unknown number of} spare cells, but no spare list is given"; false; fi
endef

views_sta = VIEWS_STEP=$(1) VIEWS_CORNER=$(2) VIEWS_DIR=$(HANDOFF_VIEWS) VIEWS_WORK=$(VIEWS_LOGS) \
  VIEWS_SDC=$(HANDOFF_OUT)/constraints/func.sdc VIEWS_SPEF=$(HANDOFF_VIEWS)/ost_$(2).spef \
  VIEWS_LIBS="$(HANDOFF_LIBS_$(2)) $(if $(filter liberty,$(1)),$(HANDOFF_VIEWS)/ost_$(2).lib)" \
  sta -no_splash -exit scripts/check_views.tcl > $(VIEWS_LOGS)/$(1)_$(2).log 2>&1 || status=1;

views-check:
	@for file in $(addprefix $(HANDOFF_VIEWS)/,ost.v ost.lef ost.gds ost_slow.lib ost_fast.lib ost_slow.spef \
	  ost_fast.spef) $(HANDOFF_DEF) $(HANDOFF_OUT)/constraints/func.sdc $(SPARE_LIST); do \
	  test -f $$file || { echo "$$file missing"; exit 1; }; \
	done
	rm -rf $(VIEWS_LOGS) && mkdir -p $(VIEWS_LOGS)/bad
	@status=0; \
	openroad -python -exit scripts/check_views.py lef $(HANDOFF_VIEWS)/ost.lef $(HANDOFF_DEF) \
	  > $(VIEWS_LOGS)/lef.log 2>&1 || status=1; \
	$(PYTHON_EXE) scripts/check_views.py gds $(HANDOFF_VIEWS)/ost.gds $(HANDOFF_VIEWS)/ost.lef \
	  > $(VIEWS_LOGS)/gds.log 2>&1 || status=1; \
	$(foreach corner,slow fast,$(call views_sta,netlist,$(corner)) $(call views_sta,liberty,$(corner))) \
	$(if $(SPARE_LIST),python3 scripts/check_views.py spares $(SPARE_LIST) $(HANDOFF_DEF)$(if $(SPARE_IN_USE), --in-use $(SPARE_IN_USE)) \
	  > $(VIEWS_LOGS)/spares.log 2>&1 || status=1;,{ $(call views_no_spares,$(HANDOFF_DEF)); } > $(VIEWS_LOGS)/spares.log 2>&1 || status=1;) \
	for step in $(VIEWS_STEPS); do \
	  echo "$$step"; \
	  grep -E '^(read|pass|FAIL|check_views) ' $(VIEWS_LOGS)/$$step.log || echo "FAIL  $$step reported nothing"; \
	  echo; \
	done > $(HANDOFF_CHECK)/views.txt; \
	cat $(HANDOFF_CHECK)/views.txt; \
	exit $$status
	sed -f tests/cases/views_lef_without_tdo.sed $(HANDOFF_VIEWS)/ost.lef > $(VIEWS_LOGS)/bad/ost.lef
	! openroad -python -exit scripts/check_views.py lef $(VIEWS_LOGS)/bad/ost.lef $(HANDOFF_DEF) \
	  > $(VIEWS_LOGS)/bad/lef.log 2>&1
	grep -q '^FAIL  every one of .* (missing: tdo)' $(VIEWS_LOGS)/bad/lef.log
	@! { $(call views_no_spares,$(SPARE_CASE)); } > $(VIEWS_LOGS)/bad/spares.log 2>&1
	@grep -q '^FAIL  $(SPARE_CASE) holds [0-9]* spare cells, but no spare list is given' $(VIEWS_LOGS)/bad/spares.log
	@echo "views-check: $(SPARE_CASE), with spare cells and no spare list, is refused as it must be ($(VIEWS_LOGS)/bad/spares.log)"
