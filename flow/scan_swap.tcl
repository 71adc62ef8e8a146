set db [ord::get_db]
set block [ord::get_db_block]

# exempt flops
set exempt_patterns {}
# SCAN_EXEMPT_FILES may name more lists than the flow's own, from the project's root.
set exempt_files [list [file join [file dirname [file normalize [info script]]] scan_exempt.tsv]]
if {[info exists ::env(SCAN_EXEMPT_FILES)]} {
  set exempt_files $::env(SCAN_EXEMPT_FILES)
}
foreach exempt_file $exempt_files {
  set handle [open $exempt_file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend exempt_patterns [lindex [split $line "\t"] 0]
  }
  close $handle
}

# scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan swap: the block has no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# collect candidates
set swaps {}
set kept_async 0
set kept_listed 0
set refused {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $cell]} {
    incr kept_async
    continue
  }
  if {[regexp {^DFF[HL]Qx} $cell]} {
    lappend refused "[$inst getName] ($cell)"
    continue
  }
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(.+)$} $cell -> edge drive flavor]} {
    continue
  }
  set name [$inst getName]
  set listed 0
  foreach pattern $exempt_patterns {
    if {[string match $pattern $name]} {
      set listed 1
      break
    }
  }
  if {$listed} {
    incr kept_listed
    continue
  }
  set scan_cell SDF${edge}${drive}_$flavor
  set master [$db findMaster $scan_cell]
  if {$master eq "NULL"} {
    error "scan swap: no master $scan_cell for $name"
  }
  lappend swaps $inst $master
}

# DFFHQx4 has Q where every scan flop has QN, so it must be kept out of synthesis.
if {[llength $refused] > 0} {
  error "scan swap: [llength $refused] flops have no scan twin, such as [lindex $refused 0]"
}

# swap
set counts [dict create]
foreach {inst master} $swaps {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }

  # SI takes the flop's own QN until stitching, so the placer sees no new net.
  set qn [[$scan_inst findITerm QN] getNet]
  if {$qn eq "NULL"} {
    set qn [odb::dbNet_create $block ${name}_scan_qn]
    [$scan_inst findITerm QN] connect $qn
  }
  [$scan_inst findITerm SI] connect $qn
  [$scan_inst findITerm SE] connect $scan_en
  dict incr counts [$master getName]
}

# clock gate test enables
set gates_total 0
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates_total
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $scan_en} {
    continue
  }
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      error "scan swap: [$inst getName]/SE is driven by logic, not by scan_en or a tie"
    }
    $se disconnect
  }
  $se connect $scan_en
  incr gates_moved
}

# dead ties
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  set net [$output getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

puts "scan swap: [expr {[llength $swaps] / 2}] flops swapped"
dict for {cell count} $counts {
  puts [format "scan swap:   %-24s %6d" $cell $count]
}
puts "scan swap: $kept_async flops with an asynchronous reset kept, $kept_listed kept by name"
puts "scan swap: $gates_moved of $gates_total clock gates moved onto scan_en"
