package require json

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set tolerance 1.0

# A corner that is not handed off is printed as a figure and never fails.
set judged [expr {![info exists ::env(HANDOFF_JUDGE)] || $::env(HANDOFF_JUDGE)}]

proc result {verdict text} {
  global mode corner judged
  if {!$judged && $verdict in {PASS FAIL}} {
    set verdict figure
  }
  set line "handoff-timing: $verdict $mode $corner $text"
  puts $line
  set channel [open $::env(HANDOFF_RESULT) w]
  puts $channel $line
  close $channel
  exit [expr {$verdict ni {PASS figure}}]
}

# reference figures
# Sign-off names its corners after the kit's Liberty (SS, TT, FF) and gives slack in ns.
set reference $::env(HANDOFF_REFERENCE)
set expected {}
if {[file extension $reference] eq ".json"} {
  if {[file mtime $reference] < [file mtime $::env(HANDOFF_DB)]} {
    result FAIL "$reference is older than $::env(HANDOFF_DB)"
  }
  set channel [open $reference]
  set report [json::json2dict [read $channel]]
  close $channel
  set corner_names {SS slow TT typical FF fast}
  proc walk {value} {
    upvar expected expected corner_names corner_names
    if {[catch {dict size $value}] || [llength $value] % 2} {
      return
    }
    dict for {key item} $value {
      if {[regexp {^(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns$} $key -> side figure_mode figure_corner]
          && [string is double -strict $item]} {
        dict set expected $figure_mode [dict get $corner_names $figure_corner] $side [expr {1000.0 * $item}]
      } else {
        walk $item
      }
    }
  }
  walk $report
  set source "sign-off report $reference"
} else {
  foreach path [glob -nocomplain $reference/flow_*.txt] {
    set channel [open $path]
    foreach line [split [string trim [read $channel]] "\n"] {
      lassign $line figure_mode figure_corner setup hold
      dict set expected $figure_mode $figure_corner setup $setup
      dict set expected $figure_mode $figure_corner hold $hold
    }
    close $channel
  }
  set source "the flow's figures in $reference, as no sign-off report was given"
}
if {![dict exists $expected $mode $corner setup] || ![dict exists $expected $mode $corner hold]} {
  result FAIL "no setup and hold figures in $source"
}

# design and constraints
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design ost
with_output_to_variable warnings [list read_sdc $::env(HANDOFF_SDC)]
puts -nonewline $warnings
if {[regexp -line {^.*(not found|matches nothing|no objects).*$} $warnings found]} {
  result FAIL "the constraints name what the netlist lacks: $found"
}
read_spef $::env(HANDOFF_SPEF)

# worst paths
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

set worst [dict create setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  hold [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# reference registers
# Both files count port budgets from a register near its clock's mean arrival,
# and sign-off picks its own at each corner. Where the two registers differ,
# a port path's slack moves by the difference of their arrivals, which is
# shown and taken out of the comparison.
proc reference_pins {path pattern} {
  set pins {}
  if {![file exists $path]} {
    return $pins
  }
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp -- $pattern $line -> clock pin] && ![dict exists $pins $clock]} {
      dict set pins $clock $pin
    }
  }
  close $channel
  return $pins
}

# clock arrival of the rising edge at a register's clock pin, late for setup and early for hold
proc arrival {pin clock side} {
  sta::redirect_string_begin
  report_arrival -digits 3 [get_pins $pin]
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) } [string trim $line] -> name early late] && $name eq $clock} {
      set value [expr {$side eq "setup" ? $late : $early}]
      if {[string is double -strict $value]} {
        return $value
      }
    }
  }
  return ""
}

set own_pins [reference_pins $::env(HANDOFF_SDC) {-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]}]
set signoff_pins {}
if {[file extension $reference] eq ".json"} {
  set corner_tag [dict get {slow SS typical TT fast FF} $corner]
  set signoff_pins [reference_pins [file join [file dirname $reference] timing $mode $corner_tag effective.sdc] \
    {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]}]
}

proc offset {side} {
  global own_pins signoff_pins
  set path [lindex [find_timing_paths -path_delay [expr {$side eq "setup" ? "max" : "min"}] -group_path_count 1 \
    -sort_by_slack] 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  # a port path without a clock, such as one held only by a maximum delay, counts from no register
  if {[get_property $start direction] eq "input"} {
    set clock [get_property $path startpoint_clock]
    set sign 1
  } elseif {[get_property $end direction] eq "output"} {
    set clock [get_property $path endpoint_clock]
    set sign -1
  } else {
    return [list 0.0 ""]
  }
  if {$clock eq "NULL" || $clock eq ""} {
    return [list 0.0 ""]
  }
  set clock [get_name $clock]
  if {![dict exists $own_pins $clock] || ![dict exists $signoff_pins $clock]} {
    return [list 0.0 ""]
  }
  set own [dict get $own_pins $clock]
  set theirs [dict get $signoff_pins $clock]
  if {$own eq $theirs} {
    return [list 0.0 ""]
  }
  # a later reference arrival moves an input's data later, which costs setup and gives hold
  if {$side eq "hold"} {
    set sign [expr {-$sign}]
  }
  set own_arrival [arrival $own $clock $side]
  set their_arrival [arrival $theirs $clock $side]
  if {$own_arrival eq "" || $their_arrival eq ""} {
    result FAIL "no $side arrival at the reference register $own or $theirs of $clock"
  }
  set value [expr {$sign * ($their_arrival - $own_arrival)}]
  return [list $value [format "sign-off counts %s from %s, %+.2f ps" $clock $theirs $value]]
}

set verdict PASS
set parts {}
set notes {}
foreach side {setup hold} {
  set value [dict get $worst $side]
  set target [dict get $expected $mode $corner $side]
  lassign [offset $side] shift note
  set judged [expr {$value - $shift}]
  # The worst port path, counted from sign-off's register, may no longer be the worst path, so
  # it is judged with the worst path between registers, which both count alike.
  if {$note ne ""} {
    set inner [lindex [find_timing_paths -from [all_registers] -to [all_registers] \
      -path_delay [expr {$side eq "setup" ? "max" : "min"}] -group_path_count 1 -sort_by_slack] 0]
    if {$inner ne ""} {
      puts "handoff-timing: worst $side path between registers [get_property $inner slack]"
      set judged [expr {min($judged, [get_property $inner slack])}]
    }
  }
  set gap [expr {abs($judged - $target)}]
  if {$gap > $tolerance} {
    set verdict FAIL
  }
  if {$note eq ""} {
    lappend parts [format "%s %.2f ps against %.2f (%.2f apart)" $side $value $target $gap]
  } else {
    lappend parts [format "%s %.2f ps against %.2f (%.2f apart, %.2f from the same reference register)" \
      $side $value $target [expr {abs($value - $target)}] $gap]
    lappend notes "$side: $note"
  }
}
result $verdict "[join $parts {, }][expr {[llength $notes] ? " ([join $notes {; }])" : ""}]; reference: $source"
