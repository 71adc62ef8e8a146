# static drop at the bumps
# The power table is sign-off's instance powers from its workload run, kept
# by make signoff, and must come from the same layout as IR_DB.
IR_DIR ?= build/ir
IR_DB ?= $(RESULTS_DIR)/final.odb
IR_POWER ?= build/ir/instances.tsv
IR_BUMPS ?= signoff/ost.bumps.toml
IR_SCENARIOS ?= peak bist_a bist_b
IR_BAD_BUMPS = tests/cases/bumps_single.toml
IR_LIMITS ?= signoff/ost.limits.toml
IR_ENV = IR_DB=$(IR_DB) IR_POWER=$(IR_POWER) IR_LIMITS=$(IR_LIMITS) IR_SDC=$(CONSTRAINTS)/bist.sdc \
  IR_LIB_FILES="$(call corner_libs,TT) $(MACRO_LIBS)"

# A single feed point a net must fail on its drop, or the check has lost its teeth.
.PHONY: ir-check
ir-check:
	@mkdir -p $(IR_DIR)/bad
	$(IR_ENV) IR_BUMPS=$(IR_BUMPS) IR_DIR=$(IR_DIR) IR_SCENARIOS="$(IR_SCENARIOS)" \
	  $(PNR) scripts/ir_check.tcl > $(IR_DIR)/ir_check.log 2>&1 || (tail -20 $(IR_DIR)/ir_check.log; exit 1)
	cat $(IR_DIR)/ir_check.rpt
	! $(IR_ENV) IR_BUMPS=$(IR_BAD_BUMPS) IR_DIR=$(IR_DIR)/bad IR_SCENARIOS=peak \
	  $(PNR) scripts/ir_check.tcl > $(IR_DIR)/bad/ir_check.log 2>&1
	@grep -q 'ir-check: FAIL static drop over' $(IR_DIR)/bad/ir_check.log
