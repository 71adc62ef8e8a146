set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

set flow_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(SCAN_DIR)]} {
  set scan_dir $::env(SCAN_DIR)
} else {
  set scan_dir [file join [file dirname $flow_dir] build scan]
}
file mkdir $scan_dir

if {[$block findInst scan_lockup_0_0] ne "NULL"} {
  error "scan stitch: the block is already stitched"
}

proc cell_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_register {cell} {
  return [regexp {^(DFF|SDF|DHL|DLL)} $cell]
}

# Follow a clock net back through buffers, inverters and clock gates to its port.
proc clock_root {net} {
  if {[info exists ::scan_clock_roots($net)]} {
    return $::scan_clock_roots($net)
  }
  set start $net
  set inverted 0
  set root {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [list [$bterm getName] $inverted]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set cell [cell_of $inst]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set ::scan_clock_roots($start) $root
  return $root
}

proc domain_of {inst} {
  if {[info exists ::scan_domains($inst)]} {
    return $::scan_domains($inst)
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  lassign $root port inverted
  set falling [expr {[regexp {^(DFFL|SDFL|DHL)} [cell_of $inst]] ^ $inverted}]
  set domain [expr {$falling ? "$port/fall" : $port}]
  set ::scan_domains($inst) $domain
  return $domain
}

# A flop whose data cone reaches another domain's register within a few gates is
# treated as a synchronizer first stage, so that no chain ends on it.
proc crosses_domain {inst domain} {
  set frontier [list [[$inst findITerm D] getNet]]
  set seen 0
  for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [incr seen] > 48} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set cell [cell_of $source]
      if {[[$source getMaster] isBlock] || [string match TIE* $cell]} {
        continue
      }
      if {[is_register $cell]} {
        if {[domain_of $source] ne $domain} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

# exempt flops
set exempt {}
set exempt_files [list [file join $flow_dir scan_exempt.tsv]]
if {[info exists ::env(SCAN_EXEMPT_FILES)]} {
  set exempt_files $::env(SCAN_EXEMPT_FILES)
}
foreach exempt_file $exempt_files {
  set handle [open $exempt_file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
      lappend exempt [split $line "\t"]
    }
  }
  close $handle
}

set sync_patterns {*.meta_q*}

# collect registers
set flops {}
set non_scan {}
set domain_sizes [dict create]
foreach inst [$block getInsts] {
  set cell [cell_of $inst]
  if {![is_register $cell]} {
    continue
  }
  set name [$inst getName]
  set domain [domain_of $inst]
  if {![string match SDF* $cell]} {
    set reason "not listed"
    foreach entry $exempt {
      if {[string match [lindex $entry 0] $name]} {
        set reason [lindex $entry 1]
        break
      }
    }
    lappend non_scan [list $name $cell $domain $reason]
    continue
  }
  set sync 0
  foreach pattern $sync_patterns {
    if {[string match $pattern $name]} {
      set sync 1
    }
  }
  if {!$sync} {
    set sync [crosses_domain $inst $domain]
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $domain $sync]
  dict incr domain_sizes $domain
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan stitch: only $total scan flops"
}
set domains [lmap pair [lsort -integer -decreasing -index 1 [lmap {domain size} $domain_sizes {list $domain $size}]] {lindex $pair 0}]

proc serpentine {items stripes} {
  set ys [lmap item $items {lindex $item 2}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set pitch [expr {max(1.0, double($high - $low + 1) / $stripes)}]
  set rows [lrepeat $stripes {}]
  foreach item $items {
    set row [expr {min($stripes - 1, int(([lindex $item 2] - $low) / $pitch))}]
    lset rows $row [linsert [lindex $rows $row] end $item]
  }
  set result {}
  for {set row 0} {$row < $stripes} {incr row} {
    set sorted [lsort -integer -index 1 [lindex $rows $row]]
    if {$row % 2} {
      set sorted [lreverse $sorted]
    }
    lappend result {*}$sorted
  }
  return $result
}

# chain sizes
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$base + ($chain < $extra)}]
}

# Each small clock domain goes whole into the chain whose band of height holds
# its median flop. Cut across bands, the ring and TAP domains left chains
# whose only flops of that clock were synchronizer first stages.
set by_height [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set main_domain [lindex $domains 0]
set hosted [lrepeat $chain_count {}]
set room $sizes
foreach domain [lrange $domains 1 end] {
  set positions [lsearch -all -exact -index 3 $by_height $domain]
  set median [lindex $positions [expr {[llength $positions] / 2}]]
  set chain [expr {min($chain_count - 1, $median / $base)}]
  set count [llength $positions]
  while {[lindex $room $chain] - $count < [lindex $sizes $chain] / 2} {
    set chain [expr {($chain + 1) % $chain_count}]
  }
  lset hosted $chain [concat [lindex $hosted $chain] [list $domain]]
  lset room $chain [expr {[lindex $room $chain] - $count}]
}

# the main domain fills the rest, in bands bottom to top
set main_flops [lsearch -all -inline -exact -index 3 $by_height $main_domain]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [lindex $room $chain]
  set band [lrange $main_flops $start [expr {$start + $count - 1}]]
  incr start $count
  foreach domain [lindex $hosted $chain] {
    lappend band {*}[lsearch -all -inline -exact -index 3 $flops $domain]
  }

  # An even number of stripes brings each chain back to the west edge.
  set size [llength $band]
  set xs [lmap item $band {lindex $item 1}]
  set ys [lmap item $band {lindex $item 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set stripes [expr {max(2, 2 * round(sqrt($size * $height / (3.0 * $width)) / 2.0))}]

  # A synchronizer first stage may not feed a lockup or a scan output, so the
  # last flop of each clock group is moved to be one that is not.
  set order {}
  foreach domain [concat [list $main_domain] [lindex $hosted $chain]] {
    set group [lsearch -all -inline -exact -index 3 $band $domain]
    if {[llength $group] == 0} {
      continue
    }
    set group [serpentine $group $stripes]
    if {[lindex $group end 4]} {
      set last [lindex [lsearch -exact -index 4 -all $group 0] end]
      if {$last eq ""} {
        error "scan stitch: every $domain flop of chain $chain is a synchronizer first stage"
      }
      set moved [lindex $group $last]
      set group [lreplace $group $last $last]
      lappend group $moved
    }
    lappend order {*}$group
  }
  lappend chains $order
}
if {$start != [llength $main_flops]} {
  error "scan stitch: $start of [llength $main_flops] $main_domain flops placed in chains"
}

# match chains to ports by height where the pins are placed
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set placed [expr {[llength [$scan_in getBPins]] > 0 && [[lindex [$scan_in getBPins] 0] getPlacementStatus] ne "NONE"}]
  set height [expr {$placed ? [[$scan_in getBBox] yMin] : $chain}]
  lappend ports [list $chain $height $scan_in $scan_out]
}
set ports [lsort -integer -index 1 $ports]

proc detach_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {[llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set cell [cell_of $inst]
    if {[string match TIE* $cell]} {
      odb::dbInst_destroy $inst
      return
    }
    if {![regexp {^(BUF|HB)} $cell]} {
      error "scan stitch: a scan port was driven by [$inst getName] ($cell)"
    }
    set net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$net eq "NULL"} {
      return
    }
  }
}

# Names leave the database with its escapes dropped, as the netlist writer prints them.
proc json_string {text} {
  set text [string map {"\\\[" "\[" "\\\]" "\]" "\\/" "/"} $text]
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc micron {value dbu} {
  return [format %.3f [expr {double($value) / $dbu}]]
}

# stitch
set lockups 0
set records {}
foreach order $chains port $ports {
  lassign $port index - scan_in scan_out
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous_net
  }
  set previous ""
  set elements {}
  set chain_lockups 0
  set chain_domains {}
  set wire 0
  foreach item $order {
    lassign $item inst x y domain sync
    if {$previous ne "" && [lindex $previous 3] ne $domain} {
      set source [lindex $previous 0]
      set flavor [lindex [regexp -inline {_ASAP7_75t_.*$} [cell_of $source]] 0]
      set latch_cell [expr {[string match */fall [lindex $previous 3]] ? "DHLx1$flavor" : "DLLx1$flavor"}]
      set latch_name scan_lockup_${index}_$chain_lockups
      set latch [odb::dbInst_create $block [$db findMaster $latch_cell] $latch_name]
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set latch_net [odb::dbNet_create $block ${latch_name}_q]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation [lindex $previous 1] [lindex $previous 2]
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      lappend elements "{\"name\": [json_string $latch_name], \"kind\": \"lockup\", \"cell\": \"$latch_cell\", \"clock\": \"[lindex $previous 3]\"}"
      incr chain_lockups
      incr lockups
    }
    if {[lsearch -exact $chain_domains $domain] < 0} {
      lappend chain_domains $domain
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous ne ""} {
      incr wire [expr {abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
    }
    lappend elements "{\"name\": [json_string [$inst getName]], \"kind\": \"flop\", \"cell\": \"[cell_of $inst]\", \"clock\": \"$domain\", \"x\": [micron $x $dbu], \"y\": [micron $y $dbu], \"sync_first\": [expr {$sync ? "true" : "false"}]}"
    set previous $item
  }
  detach_port $scan_out
  $scan_out connect $previous_net

  set length [llength $order]
  set record "    {\"index\": $index, \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", \"length\": $length, \"inversions\": $length, \"lockups\": $chain_lockups, \"domains\": \[[join [lmap domain $chain_domains {json_string $domain}] {, }]\], \"wire_um\": [micron $wire $dbu],\n      \"elements\": \[\n        [join $elements ",\n        "]\n      \]}"
  lappend records [list $index $record]
  puts [format "scan stitch: chain %2d  %5d flops  %d lockups  %s" $index $length $chain_lockups [join $chain_domains " "]]
}
set records [lmap record [lsort -integer -index 0 $records] {lindex $record 1}]

# chain description
set non_scan_records [lmap entry [lsort -index 0 $non_scan] {
  lassign $entry name cell domain reason
  format {    {"name": %s, "cell": "%s", "clock": "%s", "reason": %s}} [json_string $name] $cell $domain [json_string $reason]
}]
set handle [open [file join $scan_dir chains.json] w]
puts $handle "{\n  \"design\": \"[$block getName]\",\n  \"shift\": {\"scan_mode\": 1, \"scan_en\": 1},"
puts $handle "  \"scan_flops\": $total,\n  \"lockups\": $lockups,\n  \"chains\": \["
puts $handle "[join $records ",\n"]\n  \],"
puts $handle "  \"non_scan\": \[\n[join $non_scan_records ",\n"]\n  \]\n}"
close $handle

puts "scan stitch: $total flops in $chain_count chains of $base to [expr {$base + ($extra > 0)}], $lockups lockups, [llength $non_scan] flops not scanned"
