SPARE_DEF ?= build/spare/pnr/final.def
SPARE_CHAINS ?= build/eco/scan/chains.json
SPARE_IN_USE ?=
SPARE_IN_USE_ARGS = $(if $(SPARE_IN_USE), --in-use $(SPARE_IN_USE))
# A marked list goes to the hand-off folder beside the layout's pnr folder, to
# keep release 1.2's list from being overwritten. SPARE_LIST itself stays empty
# unless given, since the views check reads a list only where one is given.
SPARE_LIST_OUT = $(or $(SPARE_LIST),$(if $(SPARE_IN_USE),$(patsubst %/pnr/,%/handoff/,$(dir $(SPARE_DEF)))ost_spares.tsv,build/spare/handoff/ost_spares.tsv))
SPARE_CHECK_DIR = build/spare/check
SPARE_CASES_DIR = build/spare/check_cases
SPARE_CASES_IN_USE_DIR = $(SPARE_CASES_DIR)/in_use
SPARE_LIST_DIR = build/spare/list_check
SPARE_CASE = tests/cases/spare_small.def
SPARE_CASE_IN_USE = tests/cases/spare_small_in_use.tsv
SPARE_CASE_IN_USE_DEF = tests/cases/spare_small_in_use.def
SPARE_CHECKER = $(OPENROAD) -python -exit scripts/check_spares.py
SPARE_FAULT = SPARE_PLAN=$(SPARE_PLAN) python3 tests/faults/spare_fault.py

.PHONY: spare-check spare-check-cases spare-list

# passing layout (layout, work folder, chain file, in-use arguments)
define spare_good
	@test -f $(1) || { echo "spare-check: FAIL $(1) missing"; exit 1; }
	@test -f $(3) || { echo "spare-check: FAIL $(3) missing"; exit 1; }
	$(SPARE_CHECKER) $(1) $(SPARE_PLAN) --chains $(3)$(4) > $(2)/good.log 2>&1 \
	  || { grep -E '^(FAIL|spare-check:) ' $(2)/good.log || tail -20 $(2)/good.log; \
	       echo "spare-check: FAIL on $(1), see $(2)/good.log"; exit 1; }
	@grep -E '^(read|note|pass|FAIL)  ' $(2)/good.log
	@grep '^spare-check: PASS' $(2)/good.log || { echo "spare-check: FAIL no verdict in $(2)/good.log"; exit 1; }
endef

# fault on a copy (layout, work folder, check arguments, fault, expected FAIL line,
# in-use table for the fault)
define spare_bad
	cp $(1) $(2)/$(4).def
	$(SPARE_FAULT) $(4) $(strip $(6) $(2)/$(4).def)
	@if $(SPARE_CHECKER) $(2)/$(4).def $(SPARE_PLAN) $(3) > $(2)/$(4).log 2>&1; then \
	  echo "spare-check: FAIL the check passes $(2)/$(4).def, with the fault $(4)"; exit 1; fi
	@grep -E '$(5)' $(2)/$(4).log \
	  || { tail -20 $(2)/$(4).log; echo "spare-check: FAIL the fault $(4) is not reported as $(5)"; exit 1; }
endef

# The redundant group must be caught by the tile rule alone, so the reach has to
# pass without it.
define spare_reach_kept
	@grep '^pass  reach: ' $(1)/group_redundant.log \
	  || { echo "spare-check: FAIL the reach fails without the group that group_redundant removes"; exit 1; }
endef

# spare list read back, then with a row removed and with a cell moved
# (layout, list, work folder, in-use arguments)
define spare_list_check
	python3 scripts/check_views.py spares $(2) $(1) --plan $(SPARE_PLAN)$(4) > $(3)/spares.log 2>&1 \
	  || { cat $(3)/spares.log; echo "spare-list: FAIL $(2) does not read back from $(1)"; exit 1; }
	@cat $(3)/spares.log
	cp $(2) $(3)/list_row_removed.tsv && $(SPARE_FAULT) list_row_removed $(3)/list_row_removed.tsv
	@! python3 scripts/check_views.py spares $(3)/list_row_removed.tsv $(1) --plan $(SPARE_PLAN)$(4) \
	  > $(3)/list_row_removed.log 2>&1 || { echo "spare-list: FAIL a list without a row reads back"; exit 1; }
	@grep '^FAIL  every one of .* is listed (unlisted: ' $(3)/list_row_removed.log \
	  || { cat $(3)/list_row_removed.log; echo "spare-list: FAIL the removed row is not reported"; exit 1; }
	cp $(2) $(3)/list_moved.tsv && $(SPARE_FAULT) list_moved $(3)/list_moved.tsv
	@! python3 scripts/check_views.py spares $(3)/list_moved.tsv $(1) --plan $(SPARE_PLAN)$(4) \
	  > $(3)/list_moved.log 2>&1 || { echo "spare-list: FAIL a list with a moved cell reads back"; exit 1; }
	@grep '^FAIL  each listed cell has the layout.s master, place and orientation (differ: ' $(3)/list_moved.log \
	  || { cat $(3)/list_moved.log; echo "spare-list: FAIL the moved cell is not reported"; exit 1; }
endef

# marked list with a spare in use marked free (layout, list, work folder, in-use arguments)
define spare_list_marks
	cp $(2) $(3)/list_use_cleared.tsv && $(SPARE_FAULT) list_use_cleared $(3)/list_use_cleared.tsv
	@! python3 scripts/check_views.py spares $(3)/list_use_cleared.tsv $(1) --plan $(SPARE_PLAN)$(4) \
	  > $(3)/list_use_cleared.log 2>&1 || { echo "spare-list: FAIL a list with a spare in use marked free reads back"; exit 1; }
	@grep '^FAIL  each of the [0-9]* spares in use of .* is marked with its function' $(3)/list_use_cleared.log \
	  || { cat $(3)/list_use_cleared.log; echo "spare-list: FAIL the spare marked free is not reported"; exit 1; }
endef

# release 1.2 layout, or a later one with SPARE_IN_USE
spare-check:
	rm -rf $(SPARE_CHECK_DIR) && mkdir -p $(SPARE_CHECK_DIR)
	$(call spare_good,$(SPARE_DEF),$(SPARE_CHECK_DIR),$(SPARE_CHAINS),$(SPARE_IN_USE_ARGS))
	$(call spare_bad,$(SPARE_DEF),$(SPARE_CHECK_DIR),--chains $(SPARE_CHAINS)$(SPARE_IN_USE_ARGS),input_floating,^FAIL  inputs: .*_nand2/B floats)
	$(call spare_bad,$(SPARE_DEF),$(SPARE_CHECK_DIR),--chains $(SPARE_CHAINS)$(SPARE_IN_USE_ARGS),group_removed,^FAIL  reach: largest distance)
	$(call spare_bad,$(SPARE_DEF),$(SPARE_CHECK_DIR),--chains $(SPARE_CHAINS)$(SPARE_IN_USE_ARGS),group_redundant,^FAIL  tiles: .*tile [0-9]+ has no spare_g[0-9]+)
	$(call spare_reach_kept,$(SPARE_CHECK_DIR))
	$(if $(SPARE_IN_USE),$(call spare_bad,$(SPARE_DEF),$(SPARE_CHECK_DIR),--chains $(SPARE_CHAINS)$(SPARE_IN_USE_ARGS),in_use_on_tie,^FAIL  in use: spare_g[0-9]+_[a-z0-9_]+ .* on the tie net spare_g[0-9]+_(hi|lo). not ,$(SPARE_IN_USE)))
	@echo "spare-check: $(SPARE_DEF) passes$(if $(SPARE_IN_USE), with the spares of $(SPARE_IN_USE) in use), and fails with each fault"

# small committed case, with every fault
spare-check-cases:
	rm -rf $(SPARE_CASES_DIR) && mkdir -p $(SPARE_CASES_DIR)
	python3 tests/cases/spare_small.py --def $(SPARE_CASES_DIR)/spare_small.def --chains $(SPARE_CASES_DIR)/chains.json \
	  --in-use-def $(SPARE_CASES_DIR)/spare_small_in_use.def --in-use-table $(SPARE_CASES_DIR)/spare_small_in_use.tsv
	@cmp $(SPARE_CASES_DIR)/spare_small.def $(SPARE_CASE) \
	  || { echo "spare-check-cases: FAIL $(SPARE_CASE) is not what tests/cases/spare_small.py writes"; exit 1; }
	@cmp $(SPARE_CASES_DIR)/spare_small_in_use.def $(SPARE_CASE_IN_USE_DEF) \
	  || { echo "spare-check-cases: FAIL $(SPARE_CASE_IN_USE_DEF) is not what tests/cases/spare_small.py writes"; exit 1; }
	@cmp $(SPARE_CASES_DIR)/spare_small_in_use.tsv $(SPARE_CASE_IN_USE) \
	  || { echo "spare-check-cases: FAIL $(SPARE_CASE_IN_USE) is not what tests/cases/spare_small.py writes"; exit 1; }
	$(call spare_good,$(SPARE_CASE),$(SPARE_CASES_DIR),$(SPARE_CASES_DIR)/chains.json)
	$(call spare_bad,$(SPARE_CASE),$(SPARE_CASES_DIR),--chains $(SPARE_CASES_DIR)/chains.json,input_floating,^FAIL  inputs: .*_nand2/B floats)
	$(call spare_bad,$(SPARE_CASE),$(SPARE_CASES_DIR),--chains $(SPARE_CASES_DIR)/chains.json,group_removed,^FAIL  reach: largest distance)
	$(call spare_bad,$(SPARE_CASE),$(SPARE_CASES_DIR),--chains $(SPARE_CASES_DIR)/chains.json,group_redundant,^FAIL  tiles: .*tile [0-9]+ has no spare_g[0-9]+)
	$(call spare_reach_kept,$(SPARE_CASES_DIR))
	$(call spare_bad,$(SPARE_CASE),$(SPARE_CASES_DIR),,group_renumbered,^FAIL  tiles: .*spare_g[0-9]+ names tile [0-9]+. which has no standard cell)
	$(call spare_bad,$(SPARE_CASE),$(SPARE_CASES_DIR),,master_swapped,^FAIL  groups: .*_inv_x1 is INVx2_ASAP7_75t_R)
	$(call spare_bad,$(SPARE_CASE),$(SPARE_CASES_DIR),,output_loaded,^FAIL  outputs: .*_nand2/Y drives)
	$(call spare_bad,$(SPARE_CASE),$(SPARE_CASES_DIR),,tie_shared,^FAIL  outputs: .*_lo reaches u_)
	$(call spare_bad,$(SPARE_CASE),$(SPARE_CASES_DIR),,net_renamed,^FAIL  groups: .* nets on spare and tie pins .*renamed_)
	cp $(SPARE_CASES_DIR)/chains.json $(SPARE_CASES_DIR)/on_chain.json
	$(SPARE_FAULT) on_chain $(SPARE_CASES_DIR)/on_chain.json $(SPARE_CASE)
	@! $(SPARE_CHECKER) $(SPARE_CASE) $(SPARE_PLAN) --chains $(SPARE_CASES_DIR)/on_chain.json \
	  > $(SPARE_CASES_DIR)/on_chain.log 2>&1 || { echo "spare-check: FAIL the check passes a spare on a chain"; exit 1; }
	@grep -E '^FAIL  chains: .*_dff_scan' $(SPARE_CASES_DIR)/on_chain.log \
	  || { tail -20 $(SPARE_CASES_DIR)/on_chain.log; echo "spare-check: FAIL the spare on a chain is not reported"; exit 1; }
	python3 scripts/spare_list.py $(SPARE_CASE) $(SPARE_PLAN) $(SPARE_CASES_DIR)/spare_small.tsv
	$(call spare_list_check,$(SPARE_CASE),$(SPARE_CASES_DIR)/spare_small.tsv,$(SPARE_CASES_DIR))
	mkdir -p $(SPARE_CASES_IN_USE_DIR)
	$(call spare_good,$(SPARE_CASE_IN_USE_DEF),$(SPARE_CASES_IN_USE_DIR),$(SPARE_CASES_DIR)/chains.json, --in-use $(SPARE_CASE_IN_USE))
	@grep -q '^note  reach: largest distance .* to its nearest complete group' $(SPARE_CASES_IN_USE_DIR)/good.log \
	  || { echo "spare-check: FAIL no reach to the complete groups in $(SPARE_CASES_IN_USE_DIR)/good.log"; exit 1; }
	$(call spare_bad,$(SPARE_CASE_IN_USE_DEF),$(SPARE_CASES_IN_USE_DIR),--in-use $(SPARE_CASE_IN_USE),in_use_on_tie,^FAIL  in use: spare_g38_buf_x2 .*A on the tie net spare_g38_lo. not n18,$(SPARE_CASE_IN_USE))
	$(call spare_bad,$(SPARE_CASE_IN_USE_DEF),$(SPARE_CASES_IN_USE_DIR),--in-use $(SPARE_CASE_IN_USE),in_use_other_net,^FAIL  in use: spare_g38_buf_x2 .*A on n20. not n18,$(SPARE_CASE_IN_USE))
	$(call spare_bad,$(SPARE_CASE_IN_USE_DEF),$(SPARE_CASES_IN_USE_DIR),--in-use $(SPARE_CASE_IN_USE),free_spare_wired,^FAIL  inputs: .*spare_g38_inv_x1/A on n18. not spare_g38_lo,$(SPARE_CASE_IN_USE))
	$(call spare_bad,$(SPARE_CASE_IN_USE_DEF),$(SPARE_CASES_IN_USE_DIR),--in-use $(SPARE_CASE_IN_USE),in_use_input_floating,^FAIL  in use: spare_g44_nor2 .*B floats. not on its tie spare_g44_lo,$(SPARE_CASE_IN_USE))
	python3 scripts/spare_list.py $(SPARE_CASE_IN_USE_DEF) $(SPARE_PLAN) $(SPARE_CASES_IN_USE_DIR)/spare_small_in_use.tsv --in-use $(SPARE_CASE_IN_USE)
	$(call spare_list_check,$(SPARE_CASE_IN_USE_DEF),$(SPARE_CASES_IN_USE_DIR)/spare_small_in_use.tsv,$(SPARE_CASES_IN_USE_DIR), --in-use $(SPARE_CASE_IN_USE))
	$(call spare_list_marks,$(SPARE_CASE_IN_USE_DEF),$(SPARE_CASES_IN_USE_DIR)/spare_small_in_use.tsv,$(SPARE_CASES_IN_USE_DIR), --in-use $(SPARE_CASE_IN_USE))
	@echo "spare-check-cases: $(SPARE_CASE) and $(SPARE_CASE_IN_USE_DEF) pass, and fail with each fault"

# hand-off spare list
spare-list:
	@test -f $(SPARE_DEF) || { echo "spare-list: FAIL $(SPARE_DEF) missing"; exit 1; }
	rm -rf $(SPARE_LIST_DIR) && mkdir -p $(SPARE_LIST_DIR) $(dir $(SPARE_LIST_OUT))
	python3 scripts/spare_list.py $(SPARE_DEF) $(SPARE_PLAN) $(SPARE_LIST_OUT)$(SPARE_IN_USE_ARGS)
	$(call spare_list_check,$(SPARE_DEF),$(SPARE_LIST_OUT),$(SPARE_LIST_DIR),$(SPARE_IN_USE_ARGS))
	$(if $(SPARE_IN_USE),$(call spare_list_marks,$(SPARE_DEF),$(SPARE_LIST_OUT),$(SPARE_LIST_DIR),$(SPARE_IN_USE_ARGS)))
	@echo "spare-list: $(SPARE_LIST_OUT) reads back from $(SPARE_DEF)$(if $(SPARE_IN_USE), with the spares of $(SPARE_IN_USE) in use), and fails with each fault"
