# scan procedure, chain checks, scan shift and four-state reset simulations
SCAN_DB ?= build/pnr/2_place.odb
SCAN_NETLIST ?= build/scan/ost_scan.v
SCAN_CHAINS = build/scan/chains.json
SCAN_OUT = build/scan_procedure
SCAN_PROCEDURE ?= $(SCAN_OUT)/ost_scan.json
SCAN_EXEMPT ?= flow/scan_exempt.tsv
SCAN_WORK ?= build/scan
XPROP_DESIGN ?= design.json

SCAN_LIBERTY = $(foreach lib,$(SLOW_LIB_FILES),$(if $(findstring _SEQ_,$(lib)),$(lib)))

# The checks rewrite the procedure first, unless SCAN_PROCEDURE names another copy.
PROCEDURE_STEP = $(if $(filter $(SCAN_OUT)/ost_scan.json,$(SCAN_PROCEDURE)),scan-procedure)

.PHONY: scan-procedure scan-netlist scan-check scan-sim scan-table xprop xprop-placed

scan-procedure:
	test -f $(SCAN_CHAINS) || { echo "$(SCAN_CHAINS) missing"; exit 1; }
	python3 scripts/scan_procedure.py$(if $(SCAN_DESIGN), --design $(SCAN_DESIGN)) --constraints $(CONSTRAINTS) --chains $(SCAN_CHAINS) --exempt $(SCAN_EXEMPT) --liberty $(SCAN_LIBERTY) \
	  --json $(SCAN_OUT)/ost_scan.json --stil $(SCAN_OUT)/ost_scan.stil

scan-netlist:
	test -f $(SCAN_DB) || { echo "$(SCAN_DB) missing"; exit 1; }
	mkdir -p $(dir $(SCAN_NETLIST))
	if [ ! -f $(SCAN_NETLIST) ] || [ $(SCAN_DB) -nt $(SCAN_NETLIST) ] || [ flow/scan_netlist.tcl -nt $(SCAN_NETLIST) ]; then \
	  INPUT_DB=$(SCAN_DB) OUTPUT_NETLIST=$(SCAN_NETLIST).new $(PNR) flow/scan_netlist.tcl > $(SCAN_NETLIST:.v=.log) 2>&1 \
	    || { tail -20 $(SCAN_NETLIST:.v=.log); exit 1; }; \
	  mv $(SCAN_NETLIST).new $(SCAN_NETLIST); \
	fi

scan-check: $(PROCEDURE_STEP) scan-netlist
	mkdir -p $(SCAN_OUT)
	python3 scripts/check_chains.py --chains $(SCAN_PROCEDURE) --exempt $(SCAN_EXEMPT) --netlist $(SCAN_NETLIST)
	! python3 scripts/check_chains.py --chains tests/cases/chains_bad.json > $(SCAN_WORK)/check_bad.log
	grep -q 'no lockup' $(SCAN_WORK)/check_bad.log
	! python3 scripts/check_chains.py --chains tests/cases/chains_procedure_parity.json > $(SCAN_OUT)/check_parity.log
	grep -q 'chain 3: stated inverted end to end' $(SCAN_OUT)/check_parity.log

scan-table:
	test -f $(SCAN_CHAINS) || { echo "$(SCAN_CHAINS) missing"; exit 1; }
	python3 scripts/chain_table.py $(SCAN_CHAINS) build/scan/chains.rst

scan-sim: $(PROCEDURE_STEP) scan-netlist
	mkdir -p $(SCAN_OUT)
	scripts/scan_shift_sim --netlist $(SCAN_NETLIST) --procedure $(SCAN_PROCEDURE) --out $(SCAN_WORK)/sim
	! scripts/scan_shift_sim --netlist $(SCAN_NETLIST) --procedure $(SCAN_PROCEDURE) --out $(SCAN_WORK)/sim_swapped \
	  --mutate tests/cases/scan_swapped_flops.json > $(SCAN_WORK)/sim_swapped.log
	@grep -q 'differs after load' $(SCAN_WORK)/sim_swapped.log
	! scripts/scan_shift_sim --netlist $(SCAN_NETLIST) --procedure $(SCAN_PROCEDURE) --out $(SCAN_OUT)/sim_scan_en_low \
	  --mutate tests/cases/scan_shift_scan_en_low.json --patterns 1 > $(SCAN_OUT)/sim_scan_en_low.log
	@grep -q 'differs after load' $(SCAN_OUT)/sim_scan_en_low.log

# Static selects (ring_node_select=0 ring_node_select=1 ...) are held at one value a run, each run
# in its own folder. The select case drives the select unknown after reset and also sends a request
# to the node, because the address compare is gated by ring_in_valid and hides an unknown select
# on an idle ring.
XPROP_SELECTS ?=
XPROP_SELECT_CASE ?= tests/cases/xprop_select_unknown.json

# checks of one view, once or once a select value
define xprop_runs
$(if $(XPROP_SELECTS),$(foreach hold,$(XPROP_SELECTS),
scripts/xprop_check --design $(XPROP_DESIGN)$(if $(2), --netlist $(2)) --hold $(hold) \
  --out $(SCAN_WORK)/xprop/$(1)_$(subst =,_,$(hold))),
scripts/xprop_check --design $(XPROP_DESIGN)$(if $(2), --netlist $(2)) --out $(SCAN_WORK)/xprop/$(1))
endef

xprop:
	$(call xprop_runs,rtl)
	scripts/xprop_check --design $(XPROP_DESIGN) --case tests/cases/xprop_unknown_input.json \
	  --out $(SCAN_WORK)/xprop/unknown_input --expect-fail
	$(if $(XPROP_SELECTS),scripts/xprop_check --design $(XPROP_DESIGN) --case $(XPROP_SELECT_CASE) \
	  --out $(SCAN_WORK)/xprop/select_unknown --expect-fail)
	$(call xprop_runs,synth,$(SYNTH_NETLIST))

xprop-placed: scan-netlist
	$(call xprop_runs,placed,$(SCAN_NETLIST))
