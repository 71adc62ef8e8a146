source flow/open.tcl

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

proc read_table {path} {
  set rows {}
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    if {$line ne ""} {
      lappend rows [split $line "\t"]
    }
  }
  close $file
  return $rows
}

proc find_iterm {block pin} {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "ring: no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "ring: no pin $pin"
  }
  return $iterm
}

proc net_of {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc find_or_create_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# start state
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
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

# pins moved off their nets
foreach row [read_table $::env(RING_CUTS)] {
  lassign $row pin net new_net
  set iterm [find_iterm $block $pin]
  if {[net_of $iterm] ne $net} {
    error "ring: $pin is on [net_of $iterm], the plan has $net"
  }
  $iterm disconnect
  $iterm connect [find_or_create_net $block $new_net]
  lappend touched $net $new_net
}

# spares out of their groups
foreach row [read_table $::env(RING_SPARES)] {
  lassign $row inst_name function reads drives
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ring: no spare $inst_name"
  }
  regexp {^(spare_g[0-9]+)_} $inst_name -> group
  $inst setDoNotTouch 0
  foreach pair $reads {
    lassign [split $pair =] pin net
    set iterm [$inst findITerm $pin]
    set old [net_of $iterm]
    if {$old ni [list ${group}_lo ${group}_hi]} {
      error "ring: $inst_name/$pin is on '$old', not on its group's tie"
    }
    $iterm disconnect
    $iterm connect [find_or_create_net $block $net]
    lappend touched $old $net
  }
  foreach pair $drives {
    lassign [split $pair =] pin net
    set iterm [$inst findITerm $pin]
    if {[net_of $iterm] ne ""} {
      error "ring: $inst_name/$pin already drives [net_of $iterm]"
    }
    $iterm connect [find_or_create_net $block $net]
    lappend touched $net
  }
  $inst setDoNotTouch 1
  puts "ring: $inst_name [[$inst getMaster] getName] as $function"
}

# The touched nets lose their wires and are routed anew. Every other net
# keeps its wire.
set touched [lsort -unique $touched]
set file [open $results/ring_nets.txt w]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $file $name
}
close $file
puts "ring: [llength $touched] nets touched, [expr {[llength [$block getNets]] - $nets_before}] of them new"

# every cell keeps its master, place and orientation
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $now} {
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $places_before]} {
  error "ring: $changed cells changed"
}
puts "ring: [llength [$block getInsts]] cells, none added, moved or changed"

save_stage 1_ring_edit
