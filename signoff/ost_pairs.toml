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

# release 1.3's routed layout, changed in the router's metal alone
# Sign-off holds the wires, vias and fill of the layers named here, the power
# mesh above the signal layers, and base_layers holds the cells' own layers.
[frozen]
start = "build/ring/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_g26_dff_scan", "spare_g27_dff_scan"]
reason = "release 1.4's two spare flops, settled_q and second_due_q, leave their ties for core_clk leaf 226 (clkbuf_leaf_226_net8689), the one clock net that is routed again"

# the plan's 41 nets: 14 new and 27 whose pins changed, and no other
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
max = 41

# own checks of release 1.4, each seen to fail on a planted fault
[[fault]]
name = "pairs_spare_input_on_tie"
build = "python3 tests/faults/spare_fault.py in_use_on_tie eco/pairs_spares.tsv build/pairs/pnr/final.def"
command = "make spare-check SPARE_IN_USE=build/pairs/spares_in_use.tsv SPARE_DEF=build/pairs/pnr/final.def SPARE_CHAINS=build/pairs/scan/chains.json SPARE_CHECK_DIR=build/pairs/spare_check"
says = "spare-check: FAIL in use: spare_g16_nor2"
needs = ["build/pairs/pnr/final.def", "build/pairs/scan/chains.json", "build/pairs/spares_in_use.tsv"]

[[fault]]
name = "pairs_rtl_keeps_old_idcode"
build = "sed -i \"s/^+  localparam logic \\[31:0\\] ID_VALUE    = 32'h3005_7001;/+  localparam logic [31:0] ID_VALUE    = 32'h2005_7001;/\" eco/pairs.patch"
command = "make pairs-equiv"
says = "pairs-equiv: FAIL, the routed netlist differs from the patched rtl"
needs = ["build/pairs/pnr/final.v"]
