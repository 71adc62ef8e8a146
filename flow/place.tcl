source flow/open.tcl
hook place

# The two market-data stages are fenced to the west and east edges, under
# their pins, or the placer pulls both into the middle and leaves 120 um of
# wire on each output port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set y0 [expr {int([$core yMin] + 0.1 * [$core dy])}]
set y1 [expr {int([$core yMax] - 0.1 * [$core dy])}]
set width [expr {int($::env(MD_STAGE_WIDTH) * $dbu)}]
set fences [list \
  md_first [$core xMin] [expr {[$core xMin] + $width}] $::env(MD_FIRST_STAGE) \
  md_second [expr {[$core xMax] - $width}] [$core xMax] $::env(MD_SECOND_STAGE)]
foreach {name x0 x1 patterns} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "place: $members cells fenced in $name"
}

# global placement
set gpl_args [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend gpl_args -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend gpl_args -routability_driven
}
global_placement {*}$gpl_args
save_stage 2_1_global_place

# scan chains follow the placement
if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
  global_connect
}
save_stage 2_2_scan

# detailed placement
detailed_placement
check_placement
save_stage 2_3_detail_place

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# A grade that asks for it repairs setup at placement too, with ideal clocks,
# so that the placed slack shows what the netlist and the floorplan allow.
if {[info exists ::env(PLACE_REPAIR_TIMING)] && $::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  detailed_placement
  check_placement
}
save_stage 2_place

# netlist of the placed design, for the equivalence check
write_verilog $::env(RESULTS_DIR)/scan.v
