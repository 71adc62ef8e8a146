include = ["signoff/ost.limits.toml", "signoff/ost.bumps.toml", "signoff/ost.common.toml"]
design = "build/eco/src/design.json"

[vars]
# the modes' constraints (signoff/ost.common.toml)
constraints = "constraints"
synth = "build/eco/synth"
layout = "build/eco/pnr"

[files]
synth = "$synth/ost.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[extra_bench]]
top = "tap_update_tb"
files = ["build/eco/src/tb/tap_update_tb.sv"]
plusargs = ["+seed=1"]

# release 1.0's routed layout
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_068396_", "_068399_", "_068400_", "_068402_", "_068403_", "_068404_", "_068405_", "_068406_",
  "_068409_", "_068410_", "_068411_", "_068520_", "_068521_", "_068524_", "_068525_", "_068528_",
  "_068531_", "_068534_", "_068537_", "_068540_", "_068543_", "_068544_", "_068546_", "_068549_",
  "_068552_", "_068555_", "_068558_", "_068559_", "_068561_", "_082036_"
]
reason = "gates of the old fan-in of the TAP's instruction, start and mask registers, which the ECO removes"

# reach of the patch: its fan-in cones, the mask's new cells and the rerouted nets
[[goal]]
figure = "cells_added"
max = 70

[[goal]]
figure = "cells_removed"
max = 30

[[goal]]
figure = "cells_resized"
max = 13

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 208

# own checks of the ECO, each seen to fail on a planted fault
[[fault]]
name = "update_on_rising_edge"
patch = "tests/faults/tap_update_rising.patch"
command = "make eco-tap-rtl"
says = "tap_update_probe: falling tck edge"

[[fault]]
name = "eco_chain_order_swapped"
build = "python3 tests/faults/swap_chain_flops.py build/eco/scan/chains.json"
command = "make eco-scan-check"
says = "check chains: FAIL"
needs = ["build/eco/scan/chains.json", "build/eco/pnr/final.odb", "build/eco/scan/ost_final.v"]
