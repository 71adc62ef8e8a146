# clock arrival at each sink of one clock net, with extracted parasitics, at
# the one corner loaded (late arrival at slow, early at fast)
source flow/open.tcl
read_spef [file rootname $::env(INPUT_DB)].spef

set net [get_nets $::env(LEAF_NET)]
set corner [lindex $::env(CORNERS) 0]
set property [expr {$corner eq "slow" ? "arrival_max" : "arrival_min"}]
foreach pin [get_pins -of_objects $net] {
  if {[get_property $pin direction] eq "input"} {
    puts [format "leaf: %s %s %.1f" $corner [get_full_name $pin] [get_property $pin $property]]
  }
}
