read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EDIT_DEF)
set block [ord::get_db_block]

set tag $::env(EDIT_TAG)
set file [open $::env(EDIT_NETS)]
set touched {}
foreach name [split [string trim [read $file]] "\n"] {
  dict set touched $name 1
}
close $file

# The router moves any wire that stands in the way, so every other net is
# made special here, with its shapes as they lie. Only the touched nets are
# routed, and their wires alone go back into the layout.
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "$tag: $held nets held with $shapes shapes, [dict size $touched] nets to route"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(EDIT_CLOCK_LAYERS)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(EDIT_CLOCK_LAYERS)
}
global_route -critical_nets_percentage 0 -verbose
detailed_route -no_timing -output_drc $::env(EDIT_DRC_REPORT) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

write_def $::env(EDIT_SCRATCH_DEF)
