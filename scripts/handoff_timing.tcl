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
set verdict PASS
set parts {}
foreach side {setup hold} {
  set value [dict get $worst $side]
  set target [dict get $expected $mode $corner $side]
  set gap [expr {abs($value - $target)}]
  if {$gap > $tolerance} {
    set verdict FAIL
  }
  lappend parts [format "%s %.2f ps against %.2f (%.2f apart)" $side $value $target $gap]
}
result $verdict "[join $parts {, }]; reference: $source"
