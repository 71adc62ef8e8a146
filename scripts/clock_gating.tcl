source flow/open.tcl

set out_dir $::env(CLOCKS_DIR)
file mkdir $out_dir
set failures 0

proc fail {message} {
  puts "clock-gating: FAIL $message"
  incr ::failures
}

# A test case plants its fault in the database before the trace.
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  source $::env(CLOCK_CASE)
}

source scripts/cell_kinds.tcl
set kinds {}

proc clean {name} {
  string map {\\ ""} $name
}

# clock sources
set clock_of_port {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    dict set clock_of_port [get_full_name $port] [get_name $clock]
  }
}
set latch_cells {}
foreach inst [all_registers -level_sensitive -cells] {
  dict set latch_cells [get_full_name $inst] 1
}

# Walk up from a clock pin through buffers and inverters, note the first clock
# gate met, and go on through its clock input to the port, which names the
# domain. Anything else on the way stops the trace.
proc trace_clock {iterm} {
  set gate ""
  set net [$iterm getNet]
  set from [clean [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return [list "" "" "$from is not connected"]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set port [$bterm getName]
          if {![dict exists $::clock_of_port $port]} {
            return [list "" "" "$from leads to port $port, which no clock comes from"]
          }
          return [list [dict get $::clock_of_port $port] $gate ""]
        }
      }
      return [list "" "" "[clean [$net getName]] has no driver"]
    }
    set inst [$driver getInst]
    set kind [master_kind [$inst getMaster]]
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input getIoType] ne "INPUT" || [$input getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind in {buffer inverter} || [[$input getMTerm] getSigType] eq "CLOCK"} {
        set next $input
      }
    }
    if {$kind ni {buffer inverter gate} || $next eq "NULL"} {
      return [list "" "" "[clean [$inst getName]] ([[$inst getMaster] getName]) is no buffer, inverter or clock gate"]
    }
    if {$kind eq "gate" && $gate eq ""} {
      set gate [clean [$inst getName]]
    }
    set net [$next getNet]
    set from [clean [$inst getName]]/[[$next getMTerm] getName]
  }
  return [list "" "" "more than 64 cells above $from"]
}

# flops and latches
set flops {}
set latches {}
set tied_off 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[master_kind [$inst getMaster]] ne "register"} {
    continue
  }
  set name [clean [$inst getName]]
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend clock_pins $iterm
    }
  }
  if {[llength $clock_pins] != 1} {
    fail "$name ([[$inst getMaster] getName]) has [llength $clock_pins] clock pins"
    continue
  }
  if {[clock_tied_off $inst]} {
    incr tied_off
    continue
  }
  lassign [trace_clock [lindex $clock_pins 0]] domain gate problem
  if {$problem ne ""} {
    fail "clock of $name cannot be traced: $problem"
    continue
  }
  if {[dict exists $latch_cells $name]} {
    lappend latches [list $name $domain [expr {$gate eq "" ? "-" : $gate}]]
    continue
  }
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
  set scan [string match SDF* [[$inst getMaster] getName]]
  lappend flops [list $name $domain $unit $gate $scan]
}
if {[llength $flops] == 0} {
  fail "no flops found"
}
if {$tied_off > 0} {
  puts "clock-gating: $tied_off registers with their clock tied off ($::env(CLOCKS_TIED_OFF)), not counted"
}

# shares by domain and unit
proc share {gated total} {
  format %.1f [expr {100.0 * $gated / $total}]
}
set domain_flops {}
set domain_gated {}
set domain_plain {}
set unit_flops {}
set unit_gated {}
set ungated {}
foreach flop $flops {
  lassign $flop name domain unit gate scan
  set behind [expr {$gate ne ""}]
  dict incr domain_flops $domain
  dict incr domain_gated $domain $behind
  dict incr domain_plain $domain [expr {!$scan}]
  dict incr unit_flops [list $unit $domain]
  dict incr unit_gated [list $unit $domain] $behind
  if {$behind} {
    continue
  }

  # Register names carry the kind of flop that synthesis inferred, which
  # tells whether it has an enable of its own.
  set load unknown
  if {[regexp {\$_([A-Z]+)_[A-Z0-9]+_$} $name -> type]} {
    set load [expr {[string match *E $type] ? "enable in logic" : "every cycle"}]
  }
  regsub {\$_[A-Z0-9_]+$} $name "" register
  regsub -all {\[[0-9]+\]} $register {[*]} register
  set path [split $register .]
  set register [join [concat [lmap part [lrange $path 0 end-1] { regsub -all {[0-9]+} $part * }] \
    [lrange $path end end]] .]
  dict incr ungated [list $register $domain $load]
}

set domain_rows {}
foreach domain [lsort [dict keys $domain_flops]] {
  set total [dict get $domain_flops $domain]
  set gated [dict get $domain_gated $domain]
  lappend domain_rows [list $domain $total [dict get $domain_plain $domain] $gated [share $gated $total]]
  puts "clock-gating: $domain $gated of $total flops behind a clock gate ([share $gated $total]%)"
}
set total [tcl::mathop::+ {*}[dict values $domain_flops]]
set gated [tcl::mathop::+ {*}[dict values $domain_gated]]
lappend domain_rows [list all $total [tcl::mathop::+ {*}[dict values $domain_plain]] $gated [share $gated $total]]
puts "clock-gating: all $gated of $total flops behind a clock gate ([share $gated $total]%)"

set unit_rows {}
foreach key [lsort [dict keys $unit_flops]] {
  set total [dict get $unit_flops $key]
  set gated [dict get $unit_gated $key]
  lappend unit_rows [concat $key [list $total $gated [share $gated $total]]]
}

set latch_rows [lsort -index 0 $latches]
set gated_latches [llength [lsearch -all -not -exact -index 2 $latches -]]
puts "clock-gating: [llength $latches] lockup latches, $gated_latches behind a clock gate"

set group_rows {}
dict for {key count} $ungated {
  lappend group_rows [concat $key [list $count]]
}
set group_rows [lsort -integer -decreasing -index 3 [lsort -index 0 $group_rows]]

# tables
source scripts/tables.tcl

foreach {format rst} {txt 0 rst 1} {
  set file [open $out_dir/gating.$format w]
  puts $file "Flops behind a clock gate in [file tail $::env(INPUT_DB)]\n"
  write_table $file {domain flops non-scan "behind a gate" "share %"} $domain_rows $rst
  write_table $file {unit domain flops "behind a gate" "share %"} $unit_rows $rst
  write_table $file {"lockup latch" domain gate} $latch_rows $rst
  puts $file "Flops not behind a gate, by register\n"
  write_table $file {register domain load flops} $group_rows $rst
  close $file
}

if {$failures > 0} {
  puts "clock-gating: $failures failures"
  exit 1
}
puts "clock-gating: PASS, tables in $out_dir"
