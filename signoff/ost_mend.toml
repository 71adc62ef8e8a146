include = ["signoff/ost.limits.toml", "signoff/ost.bumps.toml", "signoff/ost.common.toml"]
design = "build/mend/src/design.json"

[vars]
# the modes' constraints (signoff/ost.common.toml)
constraints = "constraints"
synth = "build/mend/synth"
layout = "build/mend/spare"

[files]
synth = "$synth/ost.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the benches of release 1.3's patches and of release 1.4's
[[extra_bench]]
top = "tap_update_tb"
files = ["build/mend/src/tb/tap_update_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "ring_chain_tb"
files = ["build/mend/src/tb/ring_chain_tb.sv"]

[[extra_bench]]
top = "pairs_tb"
files = ["build/mend/src/tb/pairs_tb.sv"]
inc = ["build/mend/src/tb"]
plusargs = ["+period_ns=1.176"]

# two entries of one bank taken in the same cycle
[[extra_bench]]
top = "age_order_tb"
files = ["build/mend/src/tb/age_order_tb.sv"]
inc = ["build/mend/src/tb"]
plusargs = ["+period_ns=1.176"]

# a drop-in for release 1.3: its outline, and every pin at its place, layer
# and shape in the same order
[frozen]
start = "build/ring/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 is laid out anew from synthesis; only the outline and the pins of release 1.3 are kept"

# own checks of the release, each seen to fail on a planted fault
[[fault]]
name = "single_bump"
build = "cp tests/cases/bumps_single.toml signoff/ost.bumps.toml"
command = "make mend-ir-check"
says = "ir-check: FAIL static drop over"
needs = ["build/mend/spare/final.odb", "build/mend/ir/instances.tsv"]
release = true

[[fault]]
name = "chain_order_swapped_in_shift"
build = "python3 tests/faults/swap_chain_flops.py build/mend/scan/chains.json"
command = "make mend-scan-sim"
says = "differs after load"
needs = ["build/mend/scan/chains.json", "build/mend/spare/final.odb", "build/mend/handoff/ost_scan.json"]
release = true
