source flow/open.tcl
set_repair_constraints
hook eco

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc inst_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# routed timing
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_eco_routed.spef
read_spef $results/5_eco_routed.spef
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]

# Sign-off checks slew and load on nets that case analysis holds constant,
# which the timer skips, so the ports named here are freed while those are
# counted and repaired, and held at 0 again after.
set free_ports {}
if {[info exists ::env(ECO_FREE_PORTS)]} {
  set free_ports $::env(ECO_FREE_PORTS)
}
proc set_ports_free {free} {
  foreach name $::free_ports {
    if {$free} {
      unset_case_analysis [get_ports $name]
    } else {
      set_case_analysis 0 [get_ports $name]
    }
  }
}
set_ports_free 1
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
set_ports_free 0
puts [format "eco: routed setup %.1f, hold %.1f, %d slew and %d capacitance violations" \
  $setup_slack $hold_slack $slew_violations $cap_violations]

# nets with router markers
set marked {}
set drc_file $results/4_2_route_drc.rpt
if {[file exists $drc_file]} {
  set handle [open $drc_file]
  foreach line [split [read $handle] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} {
        lappend marked $name
      }
    }
  }
  close $handle
  set marked [lsort -unique $marked]
}
puts "eco: [llength $marked] nets with router markers"

# output ports driven by logic
# Repair after the tree can hang a buffer on the net between a chain's last
# flop and its scan output, which then drives the port without a buffer.
set shared_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend shared_ports [$bterm getName]
    }
  }
}
puts "eco: [llength $shared_ports] output ports driven without a buffer: $shared_ports"

set clean [expr {$setup_slack >= 0 && $hold_slack >= 0 && $slew_violations == 0
  && $cap_violations == 0 && [llength $marked] == 0 && [llength $shared_ports] == 0}]
if {$clean} {
  puts "eco: nothing to repair"
} else {
  # state before the edits
  set insts_before {}
  foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [inst_state $inst]
  }
  set nets_before {}
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [net_pins $net]
  }

  # repairs
  remove_fillers
  global_route -start_incremental

  # a buffer of its own at each such port, placed where the port is
  set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
  foreach name $shared_ports {
    set bterm [$block findBTerm $name]
    set inner [$bterm getNet]
    set label [regsub -all {[][]} $name _]
    set outer [odb::dbNet_create $block "${label}port"]
    $bterm connect $outer
    set buffer [odb::dbInst_create $block $buffer_master "${label}port_buffer"]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
  }
  global_connect
  set_ports_free 1
  repair_design -case_ports -slew_margin $::env(SLEW_MARGIN)
  set_ports_free 0
  # Only ends that miss are repaired, since every changed net is routed again.
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  }
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
  }
  detailed_placement
  check_placement

  # Nets whose pins changed or moved lose their wires, and so do those with
  # markers, so that the router lays them again.
  set touched [dict create]
  foreach name $marked {
    dict set touched $name 1
  }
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

  # route again and fill
  detailed_route -output_drc $results/5_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
save_stage 5_eco
