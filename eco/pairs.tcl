source flow/open.tcl
source eco/netlist_edit.tcl

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
# release 1.4 by default; release 2.1 names its own tag
set edit_tag [expr {[info exists ::env(EDIT_TAG)] ? $::env(EDIT_TAG) : "pairs"}]

# start state
set places_before [cell_places $block]
set nets_before [llength [$block getNets]]

# pins moved off their nets, and spares out of their groups
set touched [move_pins $block $::env(PAIRS_CUTS)]
lappend touched {*}[take_spares $block $::env(PAIRS_SPARES)]

# the plan's nets, fixed before the first run
set file [open $::env(PAIRS_PLANNED_NETS)]
set planned [lsort [split [string trim [read $file]] "\n"]]
close $file
set found [lsort -unique $touched]
if {$found ne $planned} {
  set extra [lmap name $found {expr {$name in $planned ? [continue] : $name}}]
  set missing [lmap name $planned {expr {$name in $found ? [continue] : $name}}]
  error "$edit_tag: touched nets differ from the plan, not planned: $extra, planned but untouched: $missing"
}
puts "$edit_tag: [llength $found] nets touched, as planned"

release_wires $block $touched $results/${edit_tag}_nets.txt $nets_before
check_places $block $places_before

save_stage 1_${edit_tag}_edit
