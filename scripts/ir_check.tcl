proc fail {message} {
  puts "ir-check: FAIL $message"
  exit 1
}

# inputs
foreach name {IR_DB IR_POWER IR_BUMPS IR_LIMITS IR_DIR IR_LIB_FILES IR_SCENARIOS TECH_LEF SC_LEF
  ADDITIONAL_LEFS SET_RC_TCL CLIENT_KEY_RAMS EXCHANGE_KEY_RAMS BACK_POINTER_RAM RECORD_RAMS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(IR_DB) $::env(IR_POWER) $::env(IR_BUMPS) $::env(IR_LIMITS) $::env(IR_LIB_FILES)] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}
file mkdir $::env(IR_DIR)

# Drop is judged in percent of the typical supply, the corner at which the
# workload's instance powers were computed.
set supply 0.7
set peak_scale 1.25
set bist_activity 0.5

# limit and SRAM figures
set limits [open $::env(IR_LIMITS)]
set section ""
set limit_pct ""
set sram_mw {}
while {[gets $limits line] >= 0} {
  if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
    continue
  }
  if {$section eq "limits" && [regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> value]} {
    set limit_pct $value
  }
  if {$section eq "power" && [regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> cell value]} {
    dict set sram_mw $cell $value
  }
}
close $limits
if {$limit_pct eq ""} {
  fail "no ir_drop_pct under \[limits\] in $::env(IR_LIMITS)"
}
foreach cell {fakeram_256x64 fakeram_256x128} {
  if {![dict exists $sram_mw $cell]} {
    fail "no macro_mw.$cell under \[power\] in $::env(IR_LIMITS)"
  }
}

# feed points
set bumps [open $::env(IR_BUMPS)]
set section ""
set points {}
while {[gets $bumps line] >= 0} {
  if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
    continue
  }
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
    continue
  }
  if {$section ne "power" || ![regexp {^\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net_name body]} {
    fail "unread line in $::env(IR_BUMPS): [string range $line 0 60]"
  }
  set count 0
  foreach {- layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body] {
    dict lappend points $net_name [list $layer $x $y]
    incr count
  }
  if {$count == 0} {
    fail "no feed point in sources.$net_name of $::env(IR_BUMPS)"
  }
}
close $bumps
foreach net_name {VDD VSS} {
  if {![dict exists $points $net_name]} {
    fail "no sources.$net_name under \[power\] in $::env(IR_BUMPS)"
  }
}

# design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(IR_LIB_FILES) {
  read_liberty $lib
}
if {[file extension $::env(IR_DB)] eq ".def"} {
  read_def $::env(IR_DB)
} else {
  read_db $::env(IR_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform gives M8 and M9 no resistance (PSM-0021), so they take the
# extraction rules' values, as in the flow.
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Each feed point must sit on a strap of its own net. The source is a square
# as wide as that strap.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name in $::env(IR_DB)"
  }
  set shapes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend shapes [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set sources [open $::env(IR_DIR)/$net_name.vsrc w]
  set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  foreach point [dict get $points $net_name] {
    lassign $point layer x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set size ""
    foreach shape $shapes {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set size [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]
        break
      }
    }
    if {$size eq ""} {
      fail "feed point $layer $x $y is on no $net_name shape"
    }
    puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $voltage]
  }
  close $sources
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  puts "ir-check: $net_name fed at [llength [dict get $points $net_name]] points of $::env(IR_BUMPS)"
}

# workload power table
set table [open $::env(IR_POWER)]
gets $table header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "unexpected header in $::env(IR_POWER)"
}
set workload {}
set leakage {}
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]
      || ![string is double -strict [lindex $fields 4]]} {
    fail "unread line in $::env(IR_POWER): [string range $line 0 60]"
  }
  dict set workload [lindex $fields 0] [lindex $fields 5]
  dict set leakage [lindex $fields 0] [lindex $fields 4]
}
close $table

# The table must come from the same layout: every cell with power must be in
# it, and it may give power to no cell that the database lacks.
set cells {}
set missing {}
set memories {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $workload $name]} {
    dict set cells $name $inst
    if {[dict exists $sram_mw $master]} {
      dict set memories $name $master
    }
  } elseif {[get_lib_cells -quiet */$master] ne ""} {
    lappend missing $name
  }
}
set extra 0
dict for {name watts} $workload {
  if {$watts > 0 && ![dict exists $cells $name]} {
    incr extra
  }
}
if {[llength $missing] > 0 || $extra > 0} {
  fail "$::env(IR_POWER) does not match $::env(IR_DB): [llength $missing] cells not in it\
    ([join [lrange $missing 0 2] {, }]), $extra in it not in the layout"
}
if {[dict size $memories] != 13} {
  fail "found [dict size $memories] SRAMs, expected 13"
}

# BIST groups
proc matching {names patterns} {
  set found {}
  foreach name $names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}
set group_a [matching [dict keys $memories] [concat $::env(CLIENT_KEY_RAMS) $::env(EXCHANGE_KEY_RAMS)]]
set group_b [matching [dict keys $memories] [concat $::env(BACK_POINTER_RAM) $::env(RECORD_RAMS)]]
if {[llength $group_a] != 8} {
  fail "BIST group A has [llength $group_a] SRAMs, expected the 8 key banks"
}
if {[llength $group_b] != 5} {
  fail "BIST group B has [llength $group_b] SRAMs, expected the back-pointer and 4 record banks"
}

# BIST logic
# Only the controller's and collars' registers and named cells keep their
# hierarchy in the flat netlist. Their power is taken from the typical
# Liberty at a toggle rate of bist_activity per core_clk cycle.
read_sdc $::env(IR_SDC)
set_power_activity -global -activity $bist_activity -duty 0.5 -clock core_clk
set bist_logic {}
foreach name [matching [dict keys $cells] {u_mbist.* *_collar.*}] {
  set sta_inst [get_cells [[dict get $cells $name] getName]]
  dict set bist_logic $name [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
}
if {[dict size $bist_logic] == 0} {
  fail "no BIST controller or collar cells found"
}

# scenarios
proc scenario_powers {scenario} {
  global workload leakage memories sram_mw bist_logic group_a group_b peak_scale
  set powers {}
  dict for {name watts} $workload {
    dict set powers $name $watts
  }
  switch $scenario {
    peak {
      dict for {name watts} $powers {
        dict set powers $name [expr {$watts * $peak_scale}]
      }
      dict for {name master} $memories {
        dict set powers $name [expr {[dict get $sram_mw $master] * 1e-3 * $peak_scale}]
      }
    }
    bist_a - bist_b {
      set group [expr {$scenario eq "bist_a" ? $group_a : $group_b}]
      dict for {name master} $memories {
        if {$name in $group} {
          dict set powers $name [expr {[dict get $sram_mw $master] * 1e-3}]
        } else {
          dict set powers $name [dict get $leakage $name]
        }
      }
      dict for {name watts} $bist_logic {
        dict set powers $name $watts
      }
    }
    signoff {
      # sign-off's own accounting, at 1x with the SRAM figures added to the views' power
      dict for {name master} $memories {
        dict set powers $name [expr {[dict get $powers $name] + [dict get $sram_mw $master] * 1e-3}]
      }
    }
    default {
      fail "unknown scenario $scenario"
    }
  }
  return $powers
}

proc worst_drop {path net_name supply} {
  set file [open $path]
  gets $file
  set worst ""
  set place ""
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $volts]} {
      fail "unread line in $path: $line"
    }
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set place [format "%s (%.1f, %.1f)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $file
  if {$worst eq ""} {
    fail "no voltages in $path"
  }
  return [list $worst $place]
}

set rows {}
set failed 0
foreach scenario $::env(IR_SCENARIOS) {
  set powers [scenario_powers $scenario]
  set total 0.0
  dict for {name watts} $powers {
    set_pdnsim_inst_power -inst [[dict get $cells $name] getName] -power $watts
    set total [expr {$total + $watts}]
  }
  foreach net_name {VDD VSS} {
    set voltages $::env(IR_DIR)/$scenario.$net_name.voltage.csv
    file delete $voltages
    if {[catch {analyze_power_grid -net $net_name -vsrc $::env(IR_DIR)/$net_name.vsrc -voltage_file $voltages} message]} {
      fail "analysis of $net_name in $scenario stopped: $message"
    }
    lassign [worst_drop $voltages $net_name $supply] drop place
    set pct [expr {100.0 * $drop / $supply}]
    set verdict [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
    if {$pct > $limit_pct} {
      set failed 1
    }
    lappend rows [format "%-8s %-4s %9.1f %9.2f %7.2f  %-4s  %s" $scenario $net_name [expr {$total * 1e3}] \
      [expr {$drop * 1e3}] $pct $verdict $place]
  }
}

# report
set report [open $::env(IR_DIR)/ir_check.rpt w]
foreach channel [list stdout $report] {
  puts $channel "design $::env(IR_DB)"
  puts $channel "power $::env(IR_POWER) (typical corner), feed points $::env(IR_BUMPS)"
  puts $channel "SRAM figures (estimates, in place of the views' own power): [join [lmap {cell mw} $sram_mw {list $cell $mw mW}] {, }]"
  puts $channel "peak: each instance's power set to $peak_scale times its workload power, SRAMs to $peak_scale times their figure"
  puts $channel "bist: the group's SRAMs at their figure, other SRAMs at leakage, [dict size $bist_logic] BIST cells at\
    activity $bist_activity ([format %.3f [expr {[tcl::mathop::+ 0.0 {*}[dict values $bist_logic]] * 1e3}]] mW), other cells at workload power"
  puts $channel "limit $limit_pct % of $supply V"
  puts $channel [format "%-8s %-4s %9s %9s %7s  %-4s  %s" scenario net power_mw drop_mv drop_pct "" "worst at (um)"]
  foreach row $rows {
    puts $channel $row
  }
}
close $report
if {$failed} {
  fail "static drop over $limit_pct %"
}
puts "ir-check: pass"
