include = ["signoff/ost.limits.toml", "signoff/ost.bumps.toml", "signoff/ost.common.toml"]
design = "build/eco/src/design.json"

[vars]
# the modes' constraints (signoff/ost.common.toml)
constraints = "constraints"
synth = "build/eco/synth"
layout = "build/spare/pnr"

[files]
synth = "$synth/ost.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[extra_bench]]
top = "tap_update_tb"
files = ["build/eco/src/tb/tap_update_tb.sv"]
plusargs = ["+seed=1"]

# release 1.1's routed layout
[frozen]
start = "build/eco/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_g*"]
reason = "spare-cell groups for metal-only fixes: tie cells and unloaded gates and flip-flops, none of them on a clock tree"

# the plan's 71 groups of 14 cells, their 142 tie nets and the 147 neighbours
# that the detailed router laid again around them, and no other change
[[goal]]
figure = "cells_added"
min = 994
max = 994

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 289

# own check of the groups, seen to fail on a planted fault
[[fault]]
name = "spare_input_floating"
build = "python3 tests/faults/spare_fault.py input_floating build/spare/pnr/final.def"
command = "make spare-check"
says = "spare-check: FAIL inputs:"
needs = ["build/spare/pnr/final.def", "build/eco/scan/chains.json"]
