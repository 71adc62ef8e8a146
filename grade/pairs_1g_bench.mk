# release 1.4's directed bench and the seed sweep on releases 2.0 and 2.1,
# both at the grade's clock

.PHONY: 1g-pairs-bench 1g-pairs-sweep

G1P_PERIOD = 1.000

# A run's period is its simulated time over its cycles. Each BENCH ERROR line
# gives both exactly. The closing time of the sweep's simulator is rounded to
# its own unit, so that figure is given half a unit and 1% of the cycles of
# slack. The directed bench prints no closing time, but its calibration counts
# the core edges of a TAP write, which lasts 18 tck periods of 40 ns.
define period_check
awk -v period=$(G1P_PERIOD) ' \
  FNR == 1 { cycles = -1 } \
  match($$0, /^BENCH ERROR at cycle [0-9]+ \([0-9]+ ps\)/) { \
    split(substr($$0, 22, RLENGTH - 21), field, /[ (]+/); \
    if (field[1] >= 100) { checked++; ratio = field[2] / 1000 / field[1]; \
      if (ratio < period * 0.99 || ratio > period * 1.01) { bad++; print FILENAME ": " $$0 } } } \
  match($$0, /^calibration: Update-DR falls [0-9]+ core edges/) { \
    checked++; gap = $$4 * period - 720; if (gap > 7.2 || -gap > 7.2) { bad++; print FILENAME ": " $$0 } } \
  match($$0, /^run [a-z_]+: [0-9]+ cycles/) { cycles = $$3 } \
  match($$0, /\$$finish at [0-9.]+[munp]?s/) && cycles > 0 { \
    text = substr($$0, RSTART + 11, RLENGTH - 11); unit = text; sub(/^[0-9.]+/, "", unit); \
    scale = unit == "ms" ? 1e6 : unit == "us" ? 1e3 : unit == "ns" ? 1 : unit == "ps" ? 1e-3 : 1e9; \
    checked++; slack = scale / 2 + cycles * period * 0.01; gap = text * scale - cycles * period; \
    if (gap > slack || -gap > slack) { bad++; print FILENAME ": " cycles " cycles, $$finish at " text } } \
  END { printf "period %s ns: %d figures checked, %d off\n", period, checked, bad; exit (checked == 0 || bad > 0) }' $(1)
endef

# directed bench
G1P_BENCH = $(G1P_DIR)/pairs_bench
G1P_BENCH_FILE = $(G1P_SRC)/tb/pairs_tb.sv
# rtl under test, either copy swapped on the command line to see the checks fail
G1P_BENCH_COPY_20 = $(G1_SRC)
G1P_BENCH_COPY_21 = $(G1P_SRC)
g1p_bench_list = { echo -DFUNCTIONAL $(CELL_MODELS) | tr ' ' '\n'; $(call eco_bench_list,$(1)/design.json); ls tb/models/*.sv; \
  echo -I$(1)/tb; echo $(G1P_BENCH_FILE); }

# The bench must pass on release 2.1's rtl and fail on release 2.0's, whose
# abort in the drain and cleared enable can still split a cancel-replace.
1g-pairs-bench: 1g-src 1g-pairs-src
	rm -rf $(G1P_BENCH) && mkdir -p $(G1P_BENCH)
	$(call g1p_bench_list,$(G1P_BENCH_COPY_20)) > $(G1P_BENCH)/2.0.f
	$(call g1p_bench_list,$(G1P_BENCH_COPY_21)) > $(G1P_BENCH)/2.1.f

	$(SIM) --top pairs_tb -f $(G1P_BENCH)/2.1.f +period_ns=$(G1P_PERIOD) > $(G1P_BENCH)/2.1.log 2>&1 \
	  || { grep -E '^BENCH' $(G1P_BENCH)/2.1.log | head -6; tail -3 $(G1P_BENCH)/2.1.log; exit 1; }
	test "$$(grep '^BENCH' $(G1P_BENCH)/2.1.log | tail -1)" = "BENCH PASS"
	grep '^run pairs:' $(G1P_BENCH)/2.1.log

	-$(SIM) --top pairs_tb -f $(G1P_BENCH)/2.0.f +period_ns=$(G1P_PERIOD) > $(G1P_BENCH)/2.0.log 2>&1
	grep -m3 '^BENCH ERROR' $(G1P_BENCH)/2.0.log
	test "$$(grep '^BENCH' $(G1P_BENCH)/2.0.log | tail -1 | cut -d' ' -f1-2)" = "BENCH FAIL"
	@echo "release 2.0: $$(grep '^BENCH FAIL' $(G1P_BENCH)/2.0.log | tail -1), $$(grep -c '^BENCH ERROR' $(G1P_BENCH)/2.0.log) BENCH ERROR lines printed"
	$(call period_check,$(G1P_BENCH)/2.0.log $(G1P_BENCH)/2.1.log)
	@echo "1g-pairs-bench: PASS, the directed bench fails on release 2.0's rtl and passes on release 2.1's at $(G1P_PERIOD) ns"

# The sweep script takes the period of the first clock in each copy's
# design.json unless --period-ns is given. It is given here, so that every run
# is at the grade's clock whatever a copy's design.json holds.
# Every failing run is listed by kind in sweep.out. The target fails only when
# the sweep did not run whole or a run was not at the grade's clock.
G1P_SWEEP = $(G1P_DIR)/sweep
G1P_SWEEP_RUNS = 720
1g-pairs-sweep: 1g-src 1g-pairs-src
	-python3 scripts/bench_sweep.py 2.0=signoff/ost_1g.toml 2.1=signoff/ost_1g_pairs.toml --seeds 1-30 --jobs 6 \
	  --timeout 60 --period-ns $(G1P_PERIOD) --out $(G1P_SWEEP) > $(G1P_SWEEP).out 2>&1
	grep '^bench-sweep: \|^ *[0-9]\+  \|^       ' $(G1P_SWEEP).out
	! grep '^bench-sweep: FAIL\|^Traceback' $(G1P_SWEEP).out
	test "$$(awk -F'\t' 'NR > 1 && ($$4 == "pass" || $$4 == "fail")' $(G1P_SWEEP)/sweep.tsv | wc -l)" = $(G1P_SWEEP_RUNS)
	test "$$(sed -n 's/^bench-sweep: \([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' $(G1P_SWEEP).out | awk '{ print $$1 + $$2 }')" \
	  = $(G1P_SWEEP_RUNS)

	test "$$(cat $(G1P_SWEEP)/2.0/runs/*.log.cmd $(G1P_SWEEP)/2.1/runs/*.log.cmd | grep -v ' +period_ns=$(G1P_PERIOD)$$' | wc -l)" = 0
	$(call period_check,$(G1P_SWEEP)/2.0/runs/*.log $(G1P_SWEEP)/2.1/runs/*.log)
	@echo "1g-pairs-sweep: done, $(G1P_SWEEP_RUNS) runs at $(G1P_PERIOD) ns, failures by kind in $(G1P_SWEEP).out"
