include = ["signoff/ost_1g.limits.toml", "signoff/ost.bumps.toml", "signoff/ost.common.toml"]
design = "build/1g/src/design.json"

[vars]
# the modes' constraints (signoff/ost.common.toml) at the grade's clock
constraints = "constraints/1g"
synth = "build/1g/synth"
layout = "build/1g/pnr"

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

# a drop-in for release 1.3: its outline, and every pin at its place, layer
# and shape in the same order
[frozen]
start = "build/ring/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is laid out anew from synthesis; only the outline and the pins of release 1.3 are kept"
