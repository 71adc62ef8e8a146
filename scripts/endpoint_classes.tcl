# Setup endpoints of one mode at the slow corner, by class: from an input port,
# to an output port, register to SRAM, SRAM to register and register to
# register. Each class gets its count of failing endpoints and the units that
# hold them, and its worst slack and worst paths with their levels, met or not,
# among the CLASSES_PATHS worst endpoints of the mode (20,000 unless set).
# CLASSES_OUT names the text report; REPORT_PARASITICS as in flow/report.tcl.
proc fail {message} {
  puts "endpoint-classes: FAIL $message"
  exit 1
}
foreach name {INPUT_DB SDC_FILE CLASSES_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

source flow/open.tcl
set parasitics placement
if {[info exists ::env(REPORT_PARASITICS)]} {
  set parasitics $::env(REPORT_PARASITICS)
}
switch $parasitics {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  extracted {
    # as flow/report.tcl: the extracted SPEF is written and read back
    set spef [file rootname $::env(CLASSES_OUT)].spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
  }
  default { fail "unknown parasitics $parasitics" }
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[get_property [$pin instance] ref_name] in $::env(MACRO_LIB_CELLS)} {
    return sram
  }
  return register
}

proc path_class {start_kind end_kind} {
  if {$start_kind eq "port"} { return "input port" }
  if {$end_kind eq "port"} { return "output port" }
  if {$end_kind eq "sram"} { return "register to SRAM" }
  if {$start_kind eq "sram"} { return "SRAM to register" }
  return "register to register"
}

# the unit of a pin: the first level of the hierarchy, or the port itself
proc unit {name} {
  if {[regexp {^(u_[^.]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

set classes {"input port" "output port" "register to SRAM" "SRAM to register" "register to register"}
foreach class $classes {
  set count($class) 0
  set paths($class) {}
  set units($class) {}
}
set total 0
set scene [sta::find_scene slow]
set limit 20000
if {[info exists ::env(CLASSES_PATHS)]} {
  set limit $::env(CLASSES_PATHS)
}
# CLASSES_FROM (ports) and CLASSES_TO (pins) narrow the paths, to follow one port's fan-out
set narrow {}
if {[info exists ::env(CLASSES_FROM)] && $::env(CLASSES_FROM) ne ""} {
  lappend narrow -from [get_ports $::env(CLASSES_FROM)]
}
if {[info exists ::env(CLASSES_TO)] && $::env(CLASSES_TO) ne ""} {
  lappend narrow -to [get_pins $::env(CLASSES_TO)]
}
set path_ends [find_timing_paths -path_delay max -scenes $scene -endpoint_path_count 1 \
  -group_path_count $limit -sort_by_slack {*}$narrow]
set seen 0
foreach path_end $path_ends {
  set points [$path_end points]
  set start_pin [[lindex $points 0] pin]
  set end_pin [$path_end pin]
  set class [path_class [pin_kind $start_pin] [pin_kind $end_pin]]
  incr seen
  if {[$path_end slack] < 0} {
    incr count($class)
    incr total
    dict incr units($class) [unit [get_full_name $end_pin]]
  }
  if {[llength $paths($class)] < 3} {
    set levels 0
    set last [expr {[llength $points] - 1}]
    for {set index 1} {$index < $last} {incr index} {
      if {[get_property [[lindex $points $index] pin] direction] eq "output"} {
        incr levels
      }
    }
    lappend paths($class) [format "    %8.1f  %3d levels  %s -> %s" [expr {1e12 * [$path_end slack]}] \
      $levels [get_full_name $start_pin] [get_full_name $end_pin]]
  }
}

set out [open $::env(CLASSES_OUT) w]
puts $out "mode $::main_mode, $::env(INPUT_DB), parasitics $parasitics, slow corner, setup"
puts $out "$total failing endpoints among the $seen worst"
if {$seen == $limit && $total == $seen} {
  puts $out "every endpoint read fails: raise CLASSES_PATHS for a full count"
}
foreach class $classes {
  set worst -
  if {[llength $paths($class)]} {
    set worst [lindex [regexp -inline -- {-?[0-9.]+} [lindex $paths($class) 0]] 0]
  }
  puts $out [format "%-22s %6d failing, worst %s ps" $class $count($class) $worst]
  if {$count($class)} {
    set list {}
    foreach {name n} $units($class) {
      lappend list [list $name $n]
    }
    puts $out "    units: [join [lmap pair [lsort -integer -decreasing -index 1 $list] {join $pair " "}] {, }]"
  }
  if {[llength $paths($class)]} {
    puts $out [join $paths($class) "\n"]
  }
}
close $out
puts "endpoint-classes: $total failing endpoints in $::main_mode, in $::env(CLASSES_OUT)"
