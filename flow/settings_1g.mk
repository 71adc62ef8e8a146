# Release 2.0, the 1 GHz grade: release 1.3's function, laid out anew from
# synthesis in release 1.3's outline and pins with core_clk at 1.000 ns.
# make GRADE=1g includes this file after flow/settings.mk; what it leaves
# unset is release 1.0's setting. Releases 1.5 and 2.2 are laid out with it
# too, each with its own folder, constraints and pins (mend/mend.mk).
G1_DIR = build/1g
NETLIST = $(G1_DIR)/synth/ost.v
SDC_FILE = $(G1_SDC)
RESULTS_DIR = $(G1_DIR)/pnr
export SCAN_DIR = $(G1_DIR)/scan

# every pin at release 1.3's place, layer and shape
export PINS_DEF = $(G1_PINS_DEF)

# Release 1.1's falling-edge TAP update stage stays off the chains, as in
# releases 1.1 to 1.3.
export SCAN_EXEMPT_FILES = flow/scan_exempt.tsv eco/scan_exempt.tsv

# setup repair at placement, so that the placed slack is the one to judge
export PLACE_REPAIR_TIMING = 1
