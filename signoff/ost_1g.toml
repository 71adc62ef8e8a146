include = ["signoff/ost_1g.limits.toml", "signoff/ost.bumps.toml", "signoff/ost.common.toml"]
design = "build/1g/src/design.json"

[vars]
# the modes' constraints (signoff/ost.common.toml) at the grade's clock
constraints = "constraints/1g"
synth = "build/1g/synth"
layout = "build/1g/spare"

[files]
synth = "$synth/ost.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# release 1.3's benches, as its patches give them
[[extra_bench]]
top = "tap_update_tb"
files = ["build/1g/src/tb/tap_update_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "ring_chain_tb"
files = ["build/1g/src/tb/ring_chain_tb.sv"]

# two entries of one bank taken in the same cycle, whose age order a surviving
# mutant of the 1 GHz grade dropped (entries 0 and 2)
[[extra_bench]]
top = "age_order_tb"
files = ["build/1g/src/tb/age_order_tb.sv"]
inc = ["build/1g/src/tb"]
plusargs = ["+period_ns=1"]

# a drop-in for release 1.3: its outline, and every pin at its place, layer
# and shape in the same order
[frozen]
start = "build/ring/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is laid out anew from synthesis; only the outline and the pins of release 1.3 are kept"

# own checks of the grade, each seen to fail on a planted fault
[[fault]]
name = "report_counter_without_transfer"
build = "sed -i 's/^+  assign count_enable\\[2\\] = report_transfer;$/+  assign count_enable[2] = reports_held[0];/' grade/counters.patch"
command = "make 1g-equiv"
says = "1g-equiv: FAIL, the netlist is not proven equal"
needs = ["build/ring/src/design.json"]

[[fault]]
name = "single_bump"
build = "cp tests/cases/bumps_single.toml signoff/ost.bumps.toml"
command = "make 1g-ir-check"
says = "ir-check: FAIL static drop over"
needs = ["build/1g/spare/final.odb", "build/1g/ir/instances.tsv"]
release = true

[[fault]]
name = "chain_order_swapped_in_shift"
build = "python3 tests/faults/swap_chain_flops.py build/1g/scan/chains.json"
command = "make 1g-scan-sim"
says = "differs after load"
needs = ["build/1g/scan/chains.json", "build/1g/spare/final.odb", "build/1g/handoff/ost_scan.json"]
release = true
