include = ["signoff/ost.limits.toml", "signoff/ost.bumps.toml", "signoff/ost.common.toml"]
design = "design.json"

[vars]
# the modes' constraints (signoff/ost.common.toml)
constraints = "constraints"
synth = "build/synth"
layout = "build/pnr"

[files]
synth = "$synth/ost.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# own checks, each seen to fail on a planted fault
[[fault]]
name = "md_valid_no_reset"
patch = "tests/faults/md_valid_no_reset.patch"
command = "make xprop"
says = "xprop: FAIL, see"
needs = ["build/synth/ost.v"]

[[fault]]
name = "outline_from_first_netlist"
build = "sed -i -e 's/^export DIE_AREA = .*/export DIE_AREA = 0 0 245.700 153.360/' -e 's/^export CORE_AREA = .*/export CORE_AREA = 2.160 2.160 243.540 151.200/' flow/settings.mk"
command = "make check-floorplan"
says = "FAIL  utilization"
needs = ["build/pnr/2_place.def", "build/pnr/power_sources.toml", "build/synth/ost.v"]

[[fault]]
name = "single_bump"
build = "cp tests/cases/bumps_single.toml signoff/ost.bumps.toml"
command = "make ir-check"
says = "ir-check: FAIL static drop over"
needs = ["build/pnr/final.odb", "build/ir/instances.tsv"]
release = true

[[fault]]
name = "chain_order_swapped"
build = "python3 tests/faults/swap_chain_flops.py build/scan/chains.json"
command = "make scan-check"
says = "check chains: FAIL"
needs = ["build/scan/chains.json", "build/pnr/2_place.odb", "build/scan/ost_scan.v"]

[[fault]]
name = "chain_order_swapped_in_shift"
build = "python3 tests/faults/swap_chain_flops.py build/scan/chains.json"
command = "make scan-sim"
says = "differs after load"
needs = ["build/scan/chains.json", "build/pnr/2_place.odb", "build/scan/ost_scan.v"]
release = true

[[fault]]
name = "sram_clock_off_tree"
build = "make clock-fault-db"
command = "make clock-tree"
says = "reached by no clock"
needs = ["build/pnr/final.odb", "build/pnr/2_place.odb"]
release = true
