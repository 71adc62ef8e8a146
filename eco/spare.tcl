source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(SPARE_GROUPS)

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# start state
set status_before {}
set places_before {}
foreach inst [$block getInsts] {
  dict set status_before [$inst getName] [$inst getPlacementStatus]
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# groups at their anchors, inputs on the group's ties
set added {}
foreach entry $spare_cells {
  lassign $entry name master x y pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
  lappend added $inst
}
puts "spare: [llength $added] cells added"

# legalize the spares into the white space, every other cell locked
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status_before $name]} {
    $inst setPlacementStatus [dict get $status_before $name]
  }
}
check_placement -verbose

# Spare gates keep their place and pins through later repairs. The flip-flops
# stay free, since a fixed register stops the clock tree builder.
set largest 0.0
foreach inst $added {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
  set start [lsearch -exact -index 0 $spare_cells [$inst getName]]
  lassign [lindex $spare_cells $start] name master x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {(abs($placed_x - $x * $dbu) + abs($placed_y - $y * $dbu)) / $dbu}]
  set largest [expr {max($largest, $moved)}]
}
puts "spare: largest move from the anchor's layout [format %.2f $largest] um"
global_connect

# every cell of the start keeps its master, place and orientation
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] &&
      [dict get $places_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
if {$changed > 0} {
  error "spare: $changed cells of the start changed master, place or orientation"
}

# only the tie nets are new, and no other signal net changed its pins
set new_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  } elseif {![dict exists $nets_before $name]} {
    incr new_nets
  } elseif {[dict get $nets_before $name] ne [net_pins $net]} {
    error "spare: net $name changed its pins"
  }
}
puts "spare: $new_nets tie nets to route"
global_route -end_incremental -verbose
save_stage 1_spare_place
