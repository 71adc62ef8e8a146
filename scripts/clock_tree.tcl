source flow/open.tcl

set out_dir $::env(CLOCKS_DIR)
file mkdir $out_dir
set failures 0

proc fail {message} {
  puts "clock-tree: FAIL $message"
  incr ::failures
}

# A test case plants its fault in the database before anything is timed.
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  source $::env(CLOCK_CASE)
}

# parasitics
set parasitics placement
if {[info exists ::env(REPORT_PARASITICS)]} {
  set parasitics $::env(REPORT_PARASITICS)
}
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  extracted {
    set spef $out_dir/[file rootname [file tail $::env(INPUT_DB)]].spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
  }
  default {
    fail "unknown parasitics '$parasitics'"
    exit 1
  }
}
set_propagated_clock [all_clocks]

source scripts/cell_kinds.tcl
set kinds {}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}

# tree walk
# Every sink keeps the count of buffers and inverters above it, the count of
# all levels with the clock gates, and the nearest gate. The database keeps
# the netlist's escapes in names and the timer does not, so they are dropped.
proc walk_tree {port} {
  set sinks {}
  set gates {}
  set seen {}
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set pending [list $root 0 0 ""]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net buffers levels gate]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [string map {\\ ""} [$inst getName]]
      set pin $name/[[$iterm getMTerm] getName]
      set kind [master_kind [$inst getMaster]]
      set output [output_net $inst]
      if {$kind in {buffer inverter}} {
        if {$output ne "NULL"} {
          lappend pending $output [expr {$buffers + 1}] [expr {$levels + 1}] $gate
        }
      } elseif {$kind eq "gate" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {$output ne "NULL"} {
          dict set gates $name [expr {[llength [$output getITerms]] - 1}]
          lappend pending $output $buffers [expr {$levels + 1}] $name
        }
      } elseif {[dict exists $::register_pins $pin]} {
        dict set sinks $pin [list $buffers $levels $gate]
      } else {
        fail "$port reaches $pin ([[$inst getMaster] getName]), which is no buffer, inverter, clock gate or register clock pin"
      }
    }
  }
  return [list $sinks $gates]
}

# Latency is taken midway between the early and the late arrival of the
# active edge, as the constraints take the mean arrival, so the derates on
# the tree cancel.
proc latency {pin clock edge corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  # the waveform is held in seconds, the report in the user's unit
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] \
          -> name line_mark rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$name ne [get_name $clock] || $line_mark ne $mark} {
      continue
    }
    set values {}
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        lappend values [expr {($early + $late) / 2.0 - $edge_time}]
      }
    }
    if {[llength $values] == 1} {
      return [lindex $values 0]
    }
  }
  return ""
}

source scripts/tables.tcl

proc spread {values} {
  set least [tcl::mathfunc::min {*}$values]
  set largest [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $least $mean $largest [expr {$largest - $least}]]
}


set expected_srams $::env(SRAM_CLOCK_PINS)
set corners $::env(CORNERS)
set latency_rows {}
set tree_rows {}
set clocked {}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set limit [expr {0.1 * $period}]
  set sinks {}
  set gates {}
  foreach port [get_property $clock sources] {
    lassign [walk_tree [get_full_name $port]] port_sinks port_gates
    set sinks [dict merge $sinks $port_sinks]
    set gates [dict merge $gates $port_gates]
  }

  # sinks of the clock
  set registers {}
  set srams {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set full_name [get_full_name $pin]
      dict set clocked $full_name 1
      if {![dict exists $sinks $full_name]} {
        fail "$full_name is not reached by the tree of $name"
        continue
      }
      set inst [get_property $pin instance]
      if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        lappend srams $pin $edge
      } else {
        lappend registers $pin $edge
      }
    }
  }
  set latches 0
  foreach pin [all_registers -clock $clock -level_sensitive -clock_pins] {
    set full_name [get_full_name $pin]
    dict set clocked $full_name 1
    incr latches
    if {![dict exists $sinks $full_name]} {
      fail "$full_name is not reached by the tree of $name"
    }
  }
  if {[llength $registers] == 0} {
    fail "$name has no register sinks"
    continue
  }
  set sram_count [expr {[llength $srams] / 2}]
  if {$name eq "core_clk" && $sram_count != $expected_srams} {
    fail "$name has $sram_count SRAM clock pins, $expected_srams expected"
  }
  if {$name ne "core_clk" && $sram_count > 0} {
    fail "$name has $sram_count SRAM clock pins, which belong on core_clk"
  }

  # depth of the tree
  set unbuffered 0
  set buffer_levels {}
  set levels {}
  set behind {}
  dict for {pin sink} $sinks {
    lassign $sink buffers depth gate
    lappend buffer_levels $buffers
    lappend levels $depth
    if {$buffers == 0} {
      incr unbuffered
    }
    if {$gate ne ""} {
      dict incr behind $gate
    }
  }
  if {$unbuffered > 0} {
    fail "$name has no buffer level above $unbuffered of [dict size $sinks] sinks (ideal or unbuilt tree)"
  }
  set widest "-"
  set widest_fanout 0
  dict for {gate fanout} $gates {
    if {$fanout > $widest_fanout} {
      set widest_fanout $fanout
      set widest $gate
    }
  }
  set largest "-"
  set largest_load 0
  dict for {gate load} $behind {
    if {$load > $largest_load} {
      set largest_load $load
      set largest $gate
    }
  }
  lappend tree_rows [list $name [dict size $sinks] [tcl::mathfunc::min {*}$buffer_levels] \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] [dict size $gates] \
    $widest $widest_fanout $largest $largest_load]
  puts "clock-tree: $name [dict size $sinks] sinks, [tcl::mathfunc::min {*}$levels] to\
    [tcl::mathfunc::max {*}$levels] levels, [dict size $gates] clock gates,\
    widest $widest ($widest_fanout pins), largest $largest ($largest_load sinks behind it)"

  # latencies per corner
  foreach corner $corners {
    set register_latencies {}
    foreach {pin edge} $registers {
      set value [latency $pin $clock $edge $corner]
      if {$value eq ""} {
        fail "[get_full_name $pin] has no $edge arrival of $name at $corner"
        continue
      }
      lappend register_latencies $value
    }
    set sram_latencies {}
    foreach {pin edge} $srams {
      set value [latency $pin $clock $edge $corner]
      if {$value eq ""} {
        fail "[get_full_name $pin] has no $edge arrival of $name at $corner"
        continue
      }
      lappend sram_latencies $value
    }
    if {[llength $register_latencies] == 0} {
      continue
    }
    lassign [spread $register_latencies] least mean largest skew
    set flag [expr {$skew > $limit ? "over 10%" : ""}]
    lappend latency_rows [list $name $corner registers [llength $register_latencies] \
      [format %.1f $least] [format %.1f $mean] [format %.1f $largest] [format %.1f $skew] "" \
      [format %.1f $limit] $flag]
    puts [format "clock-tree: %s %s registers %d, latency %.1f to %.1f (mean %.1f), skew %.1f%s" \
      $name $corner [llength $register_latencies] $least $largest $mean $skew \
      [expr {$flag eq "" ? "" : ", FLAG over 10% of the period"}]]
    if {[llength $sram_latencies] == 0} {
      continue
    }
    set register_mean $mean
    lassign [spread $sram_latencies] least mean largest skew
    set offsets [lmap value $sram_latencies { expr {$value - $register_mean} }]
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    set worst [expr {max(abs($low), abs($high))}]
    set flag [expr {max($skew, $worst) > $limit ? "over 10%" : ""}]
    lappend latency_rows [list $name $corner SRAM [llength $sram_latencies] \
      [format %.1f $least] [format %.1f $mean] [format %.1f $largest] [format %.1f $skew] \
      [format "%+.1f to %+.1f" $low $high] [format %.1f $limit] $flag]
    puts [format "clock-tree: %s %s SRAM %d, latency %.1f to %.1f (mean %.1f), skew %.1f, %+.1f to %+.1f from the register mean%s" \
      $name $corner [llength $sram_latencies] $least $largest $mean $skew $low $high \
      [expr {$flag eq "" ? "" : ", FLAG over 10% of the period"}]]
  }
}

# clock pins that no clock reaches
set tied_off 0
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {$inst ne "NULL" && [clock_tied_off $inst]} {
      incr tied_off
      continue
    }
    fail "[get_full_name $pin] is reached by no clock"
  }
}
if {$tied_off > 0} {
  puts "clock-tree: $tied_off register clock pins tied off ($::env(CLOCKS_TIED_OFF)), on no clock tree"
}

# tables
set latency_header {clock corner sinks count least mean largest skew "from register mean" "10% of period" flag}
set tree_header {clock sinks "least buffers" "least levels" "most levels" "clock gates" "widest gate" pins \
  "gate with most sinks" sinks}
foreach {format rst} {txt 0 rst 1} {
  set file [open $out_dir/tree.$format w]
  puts $file "Clock trees of [file tail $::env(INPUT_DB)], $parasitics parasitics, latency in ps\n"
  write_table $file $latency_header $latency_rows $rst
  write_table $file $tree_header $tree_rows $rst
  close $file
}

if {$failures > 0} {
  puts "clock-tree: $failures failures"
  exit 1
}
puts "clock-tree: PASS, tables in $out_dir"
