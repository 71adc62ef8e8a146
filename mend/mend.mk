# releases 1.6 and 2.3: releases 1.4 and 2.1 with the mends of the faults at the
# ports and crossings (releases 1.5 and 2.2) and of the two faults that those left,
# each laid out anew from synthesis in release 1.3's outline and pins by release
# 2.0's recipes (grade/grade.mk)
# Release 2.1's rtl is release 1.4's with the grade's clock and counters, so
# both releases start from release 1.4's patches and take the same mends.
MEND_BASE = $(RING_PATCHES) eco/pairs.patch
MEND_1_5_PATCHES = $(MEND_BASE) mend/tests.patch mend/mends.patch mend/release_1_5.patch
MEND_2_2_PATCHES = $(MEND_BASE) grade/clock_1g.patch grade/counters.patch mend/tests.patch mend/mends.patch \
  mend/release_2_2.patch
MEND_PATCHES = $(MEND_1_5_PATCHES) mend/tests_1_6.patch mend/mends_1_6.patch mend/release_1_6.patch
MEND_1G_PATCHES = $(MEND_2_2_PATCHES) mend/tests_1_6.patch mend/mends_1_6.patch mend/release_2_3.patch

# Release 1.3's pins stand in mend/pins_1_3.def, so that neither release
# needs the earlier layouts (make mend-pins writes the file again).
MEND_PINS = mend/pins_1_3.def
# The ECO stage also repairs the slews of the test ports' nets, which the
# functional constraints hold constant (flow/eco.tcl).
MEND_COMMON = G1_PINS_DEF=$(MEND_PINS) ECO_FREE_PORTS="scan_mode scan_en"
MEND_VARS = $(MEND_COMMON) G1_DIR=build/mend G1_PATCHES="$(MEND_PATCHES)" G1_CONSTRAINTS=constraints \
  G1_CONFIG=signoff/ost_mend.toml G1_LIMITS=signoff/ost.limits.toml G1_IDCODE=0x50057001 G1_SVF_CLOCK=
MEND_1G_VARS = $(MEND_COMMON) G1_DIR=build/1g_mend G1_PATCHES="$(MEND_1G_PATCHES)" \
  G1_CONFIG=signoff/ost_1g_mend.toml G1_IDCODE=0xD0057001

# make mend-signoff runs release 2.0's 1g-signoff with release 1.6's settings,
# make 1g-mend-signoff with release 2.3's
MEND_STEPS = src synth floorplan place cts route finish layout views signoff checks placed-checks ir-check scan-sim \
  equiv-layout
.PHONY: mend 1g-mend $(addprefix mend-,$(MEND_STEPS)) $(addprefix 1g-mend-,$(MEND_STEPS))
mend:
	$(MAKE) 1g $(MEND_VARS)
1g-mend:
	$(MAKE) 1g $(MEND_1G_VARS)
$(addprefix mend-,$(MEND_STEPS)): mend-%:
	$(MAKE) 1g-$* $(MEND_VARS)
$(addprefix 1g-mend-,$(MEND_STEPS)): 1g-mend-%:
	$(MAKE) 1g-$* $(MEND_1G_VARS)

.PHONY: mend-pins
mend-pins:
	test -f $(RING_PNR)/final.def || $(MAKE) ring
	python3 scripts/pins_def.py $(RING_PNR)/final.def $(MEND_PINS) --source "release 1.3 ($(RING_PNR)/final.def)"

# The tests of the mends, in the main testbench. Each test of releases 1.5 and 2.2
# fails on releases 1.4 and 2.1 with the tests alone patched in, and each test of
# releases 1.6 and 2.3 on releases 1.5 and 2.2 with theirs; all pass on 1.6 and 2.3.
# Release 2.1's copy is release 1.4's with the grade's clock and counters, which
# is its RTL but for the identification values (mend/release_2_2.patch's base).
MEND_TESTS = index_hazards reset_answers pair_between held_reject tap_pause_ir ring_core_reset
MEND_1_6_TESTS = restore_order forgotten_answers
MEND_TEST_DIR = build/mend_tests
# release:source:period:numbering:lists of tests joined by +:verdict; each copy's bench numbers orders
# as its release does (+sequence_counter before 1.5, +sequence_epoch in 1.5 and 2.2)
MEND_TEST_COPIES = 1.4:$(MEND_TEST_DIR)/1.4/src:1.176:+sequence_counter:MEND_TESTS:FAIL \
  2.1:$(MEND_TEST_DIR)/2.1/src:1:+sequence_counter:MEND_TESTS:FAIL \
  1.5:$(MEND_TEST_DIR)/1.5/src:1.176:+sequence_epoch:MEND_1_6_TESTS:FAIL \
  2.2:$(MEND_TEST_DIR)/2.2/src:1:+sequence_epoch:MEND_1_6_TESTS:FAIL \
  1.6:build/mend/src:1.176::MEND_TESTS+MEND_1_6_TESTS:PASS 2.3:build/1g_mend/src:1::MEND_TESTS+MEND_1_6_TESTS:PASS
mend_test_list = { echo -DFUNCTIONAL $(CELL_MODELS) | tr ' ' '\n'; $(call eco_bench_list,$(1)/design.json); \
  ls tb/models/*.sv; echo -I$(1)/tb; echo $(1)/tb/ost_tb.sv; }
.PHONY: mend-tests
mend-tests: mend-src 1g-mend-src
	test -n "$(MEND_TESTS)" && test -n "$(MEND_1_6_TESTS)"
	$(call patched_copy,$(MEND_TEST_DIR)/1.4/src,$(MEND_BASE) mend/tests.patch)
	$(call patched_copy,$(MEND_TEST_DIR)/2.1/src,$(MEND_BASE) grade/clock_1g.patch grade/counters.patch mend/tests.patch)
	$(call patched_copy,$(MEND_TEST_DIR)/1.5/src,$(MEND_1_5_PATCHES) mend/tests_1_6.patch)
	$(call patched_copy,$(MEND_TEST_DIR)/2.2/src,$(MEND_2_2_PATCHES) mend/tests_1_6.patch)
	for copy in $(MEND_TEST_COPIES); do \
	  release=$$(echo $$copy | cut -d: -f1); source=$$(echo $$copy | cut -d: -f2); \
	  $(call mend_test_list,$$source) > $(MEND_TEST_DIR)/$$release.f; \
	done
	for copy in $(MEND_TEST_COPIES); do \
	  release=$$(echo $$copy | cut -d: -f1); period=$$(echo $$copy | cut -d: -f3); \
	  numbering=$$(echo $$copy | cut -d: -f4); expected=$$(echo $$copy | cut -d: -f6); \
	  tests=$$(for list in $$(echo $$copy | cut -d: -f5 | tr + ' '); do case $$list in \
	    MEND_TESTS) echo $(MEND_TESTS);; MEND_1_6_TESTS) echo $(MEND_1_6_TESTS);; *) echo "no list $$list" >&2; exit 1;; esac; done); \
	  test -n "$$tests" || exit 1; \
	  for test in $$tests; do \
	    log=$(MEND_TEST_DIR)/$$release/$$test.log; mkdir -p $(MEND_TEST_DIR)/$$release; \
	    $(SIM) $(SIM_RANDOM_START) --top ost_tb -f $(MEND_TEST_DIR)/$$release.f +test=$$test +seed=1 +period_ns=$$period \
	      $$numbering > $$log 2>&1; \
	    seen=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 | cut -d' ' -f2); \
	    echo "mend-tests: $$test on release $$release: $${seen:-no verdict} (expected $$expected)"; \
	    if [ "$$seen" = FAIL ]; then grep -m3 -iE 'error|expected' $$log | cut -c1-200 | sed 's/^/  /'; fi; \
	    [ "$$seen" = "$$expected" ] || exit 1; \
	  done; \
	done
	@echo "mend-tests: the tests of 1.5 and 2.2 fail on 1.4 and 2.1, those of 1.6 and 2.3 fail on 1.5 and 2.2, and all pass on 1.6 and 2.3"
