include = ["signoff/ost.limits.toml", "signoff/ost.bumps.toml", "signoff/ost.common.toml"]
design = "build/ring/src/design.json"

[vars]
# the modes' constraints (signoff/ost.common.toml)
constraints = "constraints"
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

# release 1.2's routed layout, changed in the router's metal alone
# Sign-off holds the wires, vias and fill of the layers named here. The change
# may touch M1 to M7 and V1 to V6, where the block's signals run, so these
# are the layers of the power mesh above them, and base_layers holds the
# cells' own layers below.
[frozen]
start = "build/spare/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["ring_node_select*"]
reason = "release 1.3 adds the two ring node select inputs, on the east edge north of ring_out_data[47]"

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

# own check of the spares in use, seen to fail on a planted fault
[[fault]]
name = "ring_spare_input_on_tie"
build = "python3 tests/faults/spare_fault.py in_use_on_tie eco/ring_spares.tsv build/ring/pnr/final.def"
command = "make spare-check SPARE_IN_USE=eco/ring_spares.tsv SPARE_DEF=build/ring/pnr/final.def SPARE_CHECK_DIR=build/ring/spare_check"
says = "spare-check: FAIL in use: spare_g72_xor2"
needs = ["build/ring/pnr/final.def", "build/eco/scan/chains.json"]
