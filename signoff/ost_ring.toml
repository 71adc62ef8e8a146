include = ["signoff/ost.limits.toml", "signoff/ost.bumps.toml", "signoff/ost.common.toml"]
design = "build/ring/src/design.json"

[vars]
synth = "build/ring/synth"
layout = "build/ring/pnr"

[files]
synth = "$synth/ost.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[extra_bench]]
top = "tap_update_tb"
files = ["build/ring/src/tb/tap_update_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "ring_chain_tb"
files = ["build/ring/src/tb/ring_chain_tb.sv"]

# release 1.2's routed layout, changed in the signal metal alone
[frozen]
start = "build/spare/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
except = ["ring_node_select*"]
reason = "release 1.3 adds the two ring node select inputs on the east edge; the logic change is made with spare cells already placed, and the router's layers M1 to M7 carry it"

# the plan's 26 nets: 11 new and 15 whose pins changed, and no other
[[goal]]
figure = "cells_added"
max = 0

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
max = 26
