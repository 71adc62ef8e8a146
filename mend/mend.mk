# releases 1.5 and 2.2: releases 1.4 and 2.1 with the mends of the faults at
# the ports and crossings, each laid out anew from synthesis in release 1.3's
# outline and pins by release 2.0's recipes (grade/grade.mk)
# Release 2.1's rtl is release 1.4's with the grade's clock and counters, so
# both releases start from release 1.4's patches and take the same mends.
MEND_BASE = $(RING_PATCHES) eco/pairs.patch
MEND_PATCHES = $(MEND_BASE) mend/tests.patch mend/mends.patch mend/release_1_5.patch
MEND_1G_PATCHES = $(MEND_BASE) grade/clock_1g.patch grade/counters.patch mend/tests.patch mend/mends.patch \
  mend/release_2_2.patch

# Release 1.3's pins stand in mend/pins_1_3.def, so that neither release
# needs the earlier layouts (make mend-pins writes the file again).
MEND_PINS = mend/pins_1_3.def
MEND_COMMON = G1_PINS_DEF=$(MEND_PINS)
MEND_VARS = $(MEND_COMMON) G1_DIR=build/mend G1_PATCHES="$(MEND_PATCHES)" G1_CONSTRAINTS=constraints \
  G1_CONFIG=signoff/ost_mend.toml G1_LIMITS=signoff/ost.limits.toml G1_IDCODE=0x40057001 G1_SVF_CLOCK=
MEND_1G_VARS = $(MEND_COMMON) G1_DIR=build/1g_mend G1_PATCHES="$(MEND_1G_PATCHES)" \
  G1_CONFIG=signoff/ost_1g_mend.toml G1_IDCODE=0xC0057001

# make mend-signoff runs release 2.0's 1g-signoff with release 1.5's settings,
# make 1g-mend-signoff with release 2.2's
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

# The tests of the mends, in the main testbench: each must fail on releases
# 1.4 and 2.1 with the tests alone patched in, and pass on releases 1.5 and 2.2.
# Release 2.1's copy is release 1.4's with the grade's clock and counters, which
# is its RTL but for the identification values (mend/release_2_2.patch's base).
MEND_TESTS = index_hazards reset_answers pair_between held_reject tap_pause_ir ring_core_reset
MEND_TEST_DIR = build/mend_tests
# release:source:period:numbering:verdict; releases 1.4 and 2.1 number orders
# with the older counter, which the bench's model takes from +sequence_counter
MEND_TEST_COPIES = 1.4:$(MEND_TEST_DIR)/1.4/src:1.176:+sequence_counter:FAIL \
  2.1:$(MEND_TEST_DIR)/2.1/src:1:+sequence_counter:FAIL 1.5:build/mend/src:1.176::PASS 2.2:build/1g_mend/src:1::PASS
mend_test_list = { echo -DFUNCTIONAL $(CELL_MODELS) | tr ' ' '\n'; $(call eco_bench_list,$(1)/design.json); \
  ls tb/models/*.sv; echo -I$(1)/tb; echo $(1)/tb/ost_tb.sv; }
.PHONY: mend-tests
mend-tests: mend-src 1g-mend-src
	test -n "$(MEND_TESTS)"
	$(call patched_copy,$(MEND_TEST_DIR)/1.4/src,$(MEND_BASE) mend/tests.patch)
	$(call patched_copy,$(MEND_TEST_DIR)/2.1/src,$(MEND_BASE) grade/clock_1g.patch grade/counters.patch mend/tests.patch)
	for copy in $(MEND_TEST_COPIES); do \
	  release=$$(echo $$copy | cut -d: -f1); source=$$(echo $$copy | cut -d: -f2); \
	  $(call mend_test_list,$$source) > $(MEND_TEST_DIR)/$$release.f; \
	done
	for test in $(MEND_TESTS); do for copy in $(MEND_TEST_COPIES); do \
	  release=$$(echo $$copy | cut -d: -f1); period=$$(echo $$copy | cut -d: -f3); \
	  numbering=$$(echo $$copy | cut -d: -f4); expected=$$(echo $$copy | cut -d: -f5); \
	  log=$(MEND_TEST_DIR)/$$release/$$test.log; mkdir -p $(MEND_TEST_DIR)/$$release; \
	  $(SIM) --top ost_tb -f $(MEND_TEST_DIR)/$$release.f +test=$$test +seed=1 +period_ns=$$period $$numbering > $$log 2>&1; \
	  seen=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 | cut -d' ' -f2); \
	  echo "mend-tests: $$test on release $$release: $${seen:-no verdict} (expected $$expected)"; \
	  if [ "$$seen" = FAIL ]; then grep -m3 -iE 'error|expected' $$log | cut -c1-200 | sed 's/^/  /'; fi; \
	  [ "$$seen" = "$$expected" ] || exit 1; \
	done; done
	@echo "mend-tests: every test fails on releases 1.4 and 2.1 and passes on 1.5 and 2.2"
