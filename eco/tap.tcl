source flow/open.tcl
set_repair_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(RESULTS_DIR)
source $::env(ECO_PATCH)
source $::env(ECO_SCAN_MOVES)

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc inst_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# names of the database escape the brackets of a bus bit
proc stem {name} {
  lindex [split [string map {\\ {}} $name] "\$"] 0
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# start state
set insts_before {}
set status_before {}
set registers {}
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [inst_state $inst]
  dict set status_before [$inst getName] [$inst getPlacementStatus]
  if {[regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]]} {
    dict set registers [stem [$inst getName]] $inst
  }
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# scan inputs
# Every source is read before any pin moves, since a move names the net that
# another pin held at the start.
proc data_pin {inst} {
  expr {[string match {D[HL]L*} [[$inst getMaster] getName]] ? "D" : "SI"}
}
set scan_sources {}
foreach move $eco_scan_moves {
  lassign $move owner pin kind name
  set inst [$block findInst $name]
  set source_pin [expr {$kind eq "qn" ? "QN" : [data_pin $inst]}]
  lappend scan_sources [list [$block findInst $owner] $pin [[$inst findITerm $source_pin] getNet]]
}
foreach entry $scan_sources {
  lassign $entry inst pin net
  reconnect $inst $pin $net
}
puts "eco: [llength $scan_sources] scan inputs moved"

# registers with a new cell keep their name, place and outputs
set old_data {}
set old_clock {}
set replaced {}
foreach entry $eco_registers {
  lassign $entry name master pins
  set inst [dict get $registers $name]
  dict set old_data $name [[$inst findITerm D] getNet]
  dict set old_clock $name [[$inst findITerm CLK] getNet]
  if {[[$inst getMaster] getName] eq $master} {
    continue
  }
  set full_name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $master] $full_name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $nets $pin] && [dict get $nets $pin] ne "NULL" && $pin ni {D CLK}} {
      $iterm connect [dict get $nets $pin]
    }
  }
  [$inst findITerm CLK] connect [dict get $old_clock $name]
  [$inst findITerm D] connect [dict get $old_data $name]
  dict set registers $name $inst
  lappend replaced $full_name
}
puts "eco: [llength $replaced] registers take a new cell"

# cone leaves on the routed design
# A clock port leaf is the tree's leaf net that clocks most of the registers
# behind the new clock cell.
set nets {}
foreach entry $eco_leaves {
  lassign $entry local kind name pin
  if {$kind eq "register"} {
    dict set nets $local [[[dict get $registers $name] findITerm $pin] getNet]
  }
}
foreach entry $eco_leaves {
  lassign $entry local kind name pin
  if {$kind ne "port"} {
    continue
  }
  # a data port's leaf is the net behind its input buffer
  set port_net [[$block findBTerm $name] getNet]
  if {[$port_net getSigType] ne "CLOCK"} {
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      set port_net [[[lindex $loads 0] findITerm Y] getNet]
    }
    dict set nets $local $port_net
    puts "eco: leaf $name is net [$port_net getName]"
    continue
  }
  set counts {}
  foreach register $eco_registers {
    lassign $register register_name master pins
    if {[dict get $pins CLK] ne $local} {
      dict incr counts [[dict get $old_clock $register_name] getName]
    }
  }
  set counts [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]]
  if {[llength $counts] == 0} {
    set port_net [[$block findBTerm $name] getNet]
  } else {
    set port_net [$block findNet [lindex $counts 0]]
  }
  dict set nets $local $port_net
  puts "eco: leaf $name is net [$port_net getName]"
}

# new cells
proc eco_net {local} {
  upvar #0 nets nets block block
  if {![dict exists $nets $local]} {
    dict set nets $local [odb::dbNet_create $block $local]
  }
  dict get $nets $local
}
set added {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin local} $pins {
    [$inst findITerm $pin] connect [eco_net $local]
  }
  lappend added $inst
}
# A register clocked straight from the port keeps its leaf of the tree.
set port_leaves [lmap entry $eco_leaves {expr {[lindex $entry 1] eq "port" ? [lindex $entry 0] : [continue]}}]
foreach entry $eco_registers {
  lassign $entry name master pins
  set inst [dict get $registers $name]
  reconnect $inst D [eco_net [dict get $pins D]]
  if {[dict get $pins CLK] ni $port_leaves} {
    set clock [eco_net [dict get $pins CLK]]
    $clock setSigType CLOCK
    reconnect $inst CLK $clock
  }
}
puts "eco: [llength $added] cells added"

# dead logic of the old cones
proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]}
}
set pending [dict values $old_data]
set removed {}
set gone {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $gone $net] || [$net getBTerms] ne ""} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || ![is_logic $driver]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend pending $input
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  dict set gone $net 1
}
puts "eco: [llength $removed] cells of the old cones removed"

# legalize the new cells beside what they drive, every other cell locked
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[$neighbour getPlacementStatus] ne "NONE" && [lsearch -exact $added $neighbour] < 0} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] > 0} {
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
}
lassign [[dict get $registers [lindex [dict keys $old_data] 0]] getLocation] x y
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
set movable [concat [lmap inst $added {$inst getName}] $replaced]
foreach inst [$block getInsts] {
  if {[$inst getName] ni $movable && [$inst getPlacementStatus] ne "NONE"} {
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
check_placement
global_connect

# route the touched nets again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [inst_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, wires of $destroyed taken off"
global_route -end_incremental
save_stage 1_eco_place
