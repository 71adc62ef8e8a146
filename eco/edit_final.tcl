read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EDIT_ROUTE_DEF)
set block [ord::get_db_block]

# a DEF holds no do-not-touch marks, so the spare gates get theirs again
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# The DEF writer gives a group's members in reverse, so they are put back
# in the order that the start layout's DEF has them.
foreach group [$block getGroups] {
  set members [$group getInsts]
  foreach inst $members {
    $group removeInst $inst
  }
  foreach inst [lreverse $members] {
    $group addInst $inst
  }
}

check_placement
puts "$::env(EDIT_TAG): [check_wiring] wiring faults"

set results $::env(RESULTS_DIR)
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
