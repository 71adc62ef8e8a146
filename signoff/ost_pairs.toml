include = ["signoff/ost.limits.toml", "signoff/ost.bumps.toml", "signoff/ost.common.toml"]
design = "build/pairs/src/design.json"

[vars]
# the modes' constraints (signoff/ost.common.toml)
constraints = "constraints"
synth = "build/pairs/synth"
layout = "build/pairs/pnr"

[files]
synth = "$synth/ost.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[extra_bench]]
top = "tap_update_tb"
files = ["build/pairs/src/tb/tap_update_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "ring_chain_tb"
files = ["build/pairs/src/tb/ring_chain_tb.sv"]

[[extra_bench]]
top = "pairs_tb"
files = ["build/pairs/src/tb/pairs_tb.sv"]
inc = ["build/pairs/src/tb"]
