source flow/open.tcl
source eco/netlist_edit.tcl

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set edit_tag ring

# start state
set places_before [cell_places $block]
set nets_before [llength [$block getNets]]

# select ports on the east edge, north of the ring outputs
set touched {}
set pin_layers {M6 M4}
set top [[[$block findBTerm ring_out_data\[47\]] getBBox] yMax]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
foreach bit {0 1} {
  set name "ring_node_select\[$bit\]"
  set net [odb::dbNet_create $block $name]
  set port [odb::dbBTerm_create $net $name]
  $port setIoType INPUT
  $port setSigType SIGNAL
  set y [expr {($top + 400 * ($bit + 1)) / double($dbu)}]
  place_pin -pin_name $name -layer [lindex $pin_layers $bit] -location [list [expr {[$die xMax] / double($dbu)}] $y] \
    -force_to_die_boundary
  lappend touched $name
  set box [[lindex [$port getBPins] 0] getBBox]
  puts "ring: port $name at [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]]"
}

# pins moved off their nets, and spares out of their groups
lappend touched {*}[move_pins $block $::env(RING_CUTS)]
lappend touched {*}[take_spares $block $::env(RING_SPARES)]

release_wires $block $touched $results/ring_nets.txt $nets_before
check_places $block $places_before

save_stage 1_ring_edit
