# memory bist in svf, replayed on the routed netlist
SVF_DIR ?= build/svf
SVF_NETLIST ?= build/handoff/ost.v
SVF_FAULT_CASE = tests/cases/svf_fault_exc_key1.args
# SVF_CLOCK names a module file that sets the replay's core_clk period, and the module
SVF_CLOCK ?=
SVF_CLOCK_ARGS = $(if $(SVF_CLOCK),$(firstword $(SVF_CLOCK)) --top $(lastword $(SVF_CLOCK)))
SVF_SIM = $(SIM) $(SIM_NETLIST_FLAGS) --top svf_tb $(SVF_CLOCK_ARGS) -f $(SVF_DIR)/files.f +vectors=$(SVF_DIR)/ost_bist.vec

# identification code, checked ahead of the BIST tests when set (0x20057001 from release 1.3)
SVF_IDCODE ?=
SVF_PASSES ?= $(if $(SVF_IDCODE),16,15)
SVF_FAULT_PASSES ?= $(if $(SVF_IDCODE),14,13)

# A netlist with an older identification code must fail the IDCODE test alone.
SVF_OLD_NETLIST ?= build/spare/handoff/ost.v
SVF_OLD_DIR = $(SVF_DIR)/old_idcode
SVF_OLD_SIM = $(SIM) $(SIM_NETLIST_FLAGS) --top svf_tb $(SVF_CLOCK_ARGS) -f $(SVF_OLD_DIR)/files.f +vectors=$(SVF_OLD_DIR)/ost_bist.vec

define SVF_OLD_CHECK
@test -f $(SVF_OLD_NETLIST) || { echo "svf: $(SVF_OLD_NETLIST) missing"; exit 1; }
python3 scripts/svf_vectors.py $(SVF_DIR)/ost_bist.svf $(SVF_OLD_DIR)/ost_bist.vec \
  --netlist $(SVF_OLD_NETLIST) --files $(SVF_OLD_DIR)/files.f
! $(SVF_OLD_SIM) > $(SVF_OLD_DIR)/replay.log 2>&1
@echo "svf: replay on $(SVF_OLD_NETLIST), whose older IDCODE must fail the IDCODE test alone:"
@grep '^SVF' $(SVF_OLD_DIR)/replay.log | sed 's/^/  older IDCODE: /'
test "$$(grep '^SVF FAIL ' $(SVF_OLD_DIR)/replay.log | cut -d' ' -f3 | xargs)" = "idcode"
test $$(grep -c '^SVF PASS ' $(SVF_OLD_DIR)/replay.log) -eq $$(($(SVF_PASSES) - 1))
endef

.PHONY: svf

# The fault sits in exchange key way 1 (macro 5), so its own test and group A's must fail and the
# other 13 pass, or 14 with the IDCODE test.
svf:
	@test -f $(SVF_NETLIST) || { echo "svf: $(SVF_NETLIST) missing"; exit 1; }
	mkdir -p $(SVF_DIR)
	python3 scripts/bist_svf.py --out $(SVF_DIR)/ost_bist.svf$(if $(SVF_IDCODE), --idcode $(SVF_IDCODE))
	! python3 scripts/bist_svf.py --document tests/cases/svf_interface_no_status.rst \
	  --out $(SVF_DIR)/no_status.svf > $(SVF_DIR)/no_status.log 2>&1
	grep -q 'lacks instruction BIST_STATUS' $(SVF_DIR)/no_status.log
	python3 scripts/svf_vectors.py $(SVF_DIR)/ost_bist.svf $(SVF_DIR)/ost_bist.vec \
	  --netlist $(SVF_NETLIST) --files $(SVF_DIR)/files.f
	! python3 scripts/svf_vectors.py tests/cases/svf_unsupported.svf $(SVF_DIR)/unsupported.vec \
	  > $(SVF_DIR)/unsupported.log 2>&1
	grep -q 'unsupported SVF command PIOMAP' $(SVF_DIR)/unsupported.log
	$(SVF_SIM) > $(SVF_DIR)/clean.log 2>&1 || { grep -E '^SVF|svf_tb' $(SVF_DIR)/clean.log; exit 1; }
	grep '^SVF' $(SVF_DIR)/clean.log
	test $$(grep -c '^SVF PASS ' $(SVF_DIR)/clean.log) -eq $(SVF_PASSES)
	! $(SVF_SIM) $$(cat $(SVF_FAULT_CASE)) > $(SVF_DIR)/fault.log 2>&1
	grep -q 'u_exc_key1_ram.*stuck-at' $(SVF_DIR)/fault.log
	@echo "svf: replay with the planted fault of $(SVF_FAULT_CASE), which must fail its own test and group A's:"
	@grep '^SVF' $(SVF_DIR)/fault.log | sed 's/^/  planted fault: /'
	test "$$(grep '^SVF FAIL ' $(SVF_DIR)/fault.log | cut -d' ' -f3 | sort | xargs)" = "group_a macro05_u_exc_key1_ram"
	test $$(grep -c '^SVF PASS ' $(SVF_DIR)/fault.log) -eq $(SVF_FAULT_PASSES)
	$(if $(SVF_IDCODE),$(SVF_OLD_CHECK))
