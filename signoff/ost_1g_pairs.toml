include = ["signoff/ost_1g.limits.toml", "signoff/ost.bumps.toml", "signoff/ost.common.toml"]
design = "build/1g_pairs/src/design.json"

[vars]
# the modes' constraints (signoff/ost.common.toml) at the grade's clock
constraints = "constraints/1g"
synth = "build/1g_pairs/synth"
layout = "build/1g_pairs/pnr"

[files]
synth = "$synth/ost.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# release 1.3's benches, as their patches give them, and release 1.4's
# directed bench at the grade's clock
[[extra_bench]]
top = "tap_update_tb"
files = ["build/1g_pairs/src/tb/tap_update_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "ring_chain_tb"
files = ["build/1g_pairs/src/tb/ring_chain_tb.sv"]

[[extra_bench]]
top = "pairs_tb"
files = ["build/1g_pairs/src/tb/pairs_tb.sv"]
inc = ["build/1g_pairs/src/tb"]
plusargs = ["+period_ns=1"]

# two entries of one bank taken in the same cycle, whose age order a surviving
# mutant of the 1 GHz grade dropped (entries 0 and 2)
[[extra_bench]]
top = "age_order_tb"
files = ["build/1g_pairs/src/tb/age_order_tb.sv"]
inc = ["build/1g_pairs/src/tb"]
plusargs = ["+period_ns=1"]

# release 2.0's routed layout with its spares, changed in the router's metal alone
# Sign-off holds the wires, vias and fill of the layers named here, the power
# mesh above the signal layers, and base_layers holds the cells' own layers.
[frozen]
start = "build/1g/spare/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_g37_dff_scan"]
reason = "release 2.1's spare flop, settled_q, leaves its ties for core_clk leaf 198 (clkbuf_leaf_198_net9986), the one clock net that is routed again"

# the plan's 33 nets: 11 new and 22 whose pins changed, and no other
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
max = 33

# own checks of release 2.1, each seen to fail on a planted fault
[[fault]]
name = "pairs_1g_spare_input_on_tie"
build = "python3 tests/faults/spare_fault.py in_use_on_tie grade/pairs_1g_spares.tsv build/1g_pairs/pnr/final.def"
command = "make spare-check SPARE_IN_USE=build/1g_pairs/spares_in_use.tsv SPARE_DEF=build/1g_pairs/pnr/final.def SPARE_CHAINS=build/1g_pairs/scan/chains.json SPARE_CHECK_DIR=build/1g_pairs/spare_check"
says = "spare-check: FAIL in use: spare_g27_ao32"
needs = ["build/1g_pairs/pnr/final.def", "build/1g_pairs/scan/chains.json", "build/1g_pairs/spares_in_use.tsv"]

[[fault]]
name = "pairs_1g_rtl_keeps_old_idcode"
build = "sed -i \"s/^+  localparam logic \\[31:0\\] ID_VALUE    = 32'ha005_7001;/+  localparam logic [31:0] ID_VALUE    = 32'h2005_7001;/\" grade/pairs_1g.patch"
command = "make 1g-pairs-equiv"
says = "1g-pairs-equiv: FAIL, the routed netlist differs from the patched rtl"
needs = ["build/1g_pairs/pnr/final.v"]

[[fault]]
name = "pairs_1g_single_bump"
build = "cp tests/cases/bumps_single.toml signoff/ost.bumps.toml"
command = "make 1g-pairs-ir-check"
says = "ir-check: FAIL static drop over"
needs = ["build/1g_pairs/pnr/final.odb", "build/1g_pairs/ir/instances.tsv"]
release = true
