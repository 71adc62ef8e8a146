set_thread_count $::env(NUM_CORES)

proc hook {name} {
  set path tools/hooks/$name.tcl
  if {[file exists $path]} {
    uplevel #0 [list source $path]
  }
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

# technology and cells
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# design
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# constraints
# Behind the clock tree, port budgets count from its mean arrival.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
set ::main_mode [file rootname [file tail $::env(SDC_FILE)]]
read_sdc -mode $::main_mode $::env(SDC_FILE)

# the macros have a typical view only, so their delays carry a margin at both corners
foreach cell $::env(MACRO_LIB_CELLS) {
  set_timing_derate -cell_delay -late [expr {1.0 + $::env(MACRO_DERATE)}] [get_lib_cells */$cell]
  set_timing_derate -cell_delay -early [expr {1.0 - $::env(MACRO_DERATE)}] [get_lib_cells */$cell]
}

source $::env(SET_RC_TCL)

# The platform gives the M8 and M9 mesh no resistance, which stops the drop
# analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(INPUT_DB)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
hook constraints

# Repairs also see the other modes, from the folder of the main mode's
# constraints, each at both corners, since their hold
# paths (synchronizers in shift, the SRAM collars in capture and bist) and the
# collar selects in capture are held still in the functional mode. The SRAM
# inputs ask 50 ps of hold and their clock pins join the tree after it is
# balanced, so repair keeps a margin of its own there in every mode.
proc set_repair_constraints {} {
  foreach mode $::env(OTHER_MODES) {
    read_sdc -mode $mode [file join [file dirname $::env(SDC_FILE)] $mode.sdc]
    foreach corner $::env(CORNERS) {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
  set macro_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_clock_pins [get_pins "[$inst getName]/clk"]
    }
  }
  foreach mode [concat [list $::main_mode] $::env(OTHER_MODES)] {
    set_mode $mode
    set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $macro_clock_pins
  }

  # Every mode holds scan_en still, which leaves its buffer tree without
  # slews, so the shift mode lets it switch for the repairs.
  if {"shift" in $::env(OTHER_MODES)} {
    set_mode shift
    unset_case_analysis [get_ports scan_en]
  }
  set_mode $::main_mode
  hook constraints
}
