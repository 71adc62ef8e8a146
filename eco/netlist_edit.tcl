# Procedures of the metal-only edits: pins moved to other nets, spares taken
# out of their groups, and the touched nets' wires released. Messages start
# with the stage's tag.

proc read_table {path} {
  set rows {}
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    if {$line ne ""} {
      lappend rows [split $line "\t"]
    }
  }
  close $file
  return $rows
}

proc find_iterm {block pin} {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "$::edit_tag: no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "$::edit_tag: no pin $pin"
  }
  return $iterm
}

proc net_of {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc find_or_create_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# each pin of the table leaves the net that the table gives it, a spare's too
proc move_pins {block table} {
  set touched {}
  foreach row [read_table $table] {
    lassign $row pin net new_net
    set iterm [find_iterm $block $pin]
    if {[net_of $iterm] ne $net} {
      error "$::edit_tag: $pin is on [net_of $iterm], the plan has $net"
    }
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect [find_or_create_net $block $new_net]
    $inst setDoNotTouch $kept
    lappend touched $net $new_net
  }
  return $touched
}

# each input of a spare in the table leaves its group's tie
proc take_spares {block table} {
  set touched {}
  foreach row [read_table $table] {
    lassign $row inst_name function reads drives
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$::edit_tag: no spare $inst_name"
    }
    regexp {^(spare_g[0-9]+)_} $inst_name -> group
    $inst setDoNotTouch 0
    foreach pair $reads {
      lassign [split $pair =] pin net
      set iterm [$inst findITerm $pin]
      set old [net_of $iterm]
      if {$old ni [list ${group}_lo ${group}_hi]} {
        error "$::edit_tag: $inst_name/$pin is on '$old', not on its group's tie"
      }
      $iterm disconnect
      $iterm connect [find_or_create_net $block $net]
      lappend touched $old $net
    }
    foreach pair $drives {
      lassign [split $pair =] pin net
      set iterm [$inst findITerm $pin]
      if {[net_of $iterm] ne ""} {
        error "$::edit_tag: $inst_name/$pin already drives [net_of $iterm]"
      }
      $iterm connect [find_or_create_net $block $net]
      lappend touched $net
    }
    $inst setDoNotTouch 1
    puts "$::edit_tag: $inst_name [[$inst getMaster] getName] as $function"
  }
  return $touched
}

# The touched nets lose their wires and are routed anew. Every other net
# keeps its wire.
proc release_wires {block touched path nets_before} {
  set touched [lsort -unique $touched]
  set file [open $path w]
  foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $file $name
  }
  close $file
  puts "$::edit_tag: [llength $touched] nets touched, [expr {[llength [$block getNets]] - $nets_before}] of them new"
}

# every cell keeps its master, place and orientation
proc check_places {block places_before} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $now} {
      incr changed
    }
  }
  if {$changed || [llength [$block getInsts]] != [dict size $places_before]} {
    error "$::edit_tag: $changed cells changed"
  }
  puts "$::edit_tag: [llength [$block getInsts]] cells, none added, moved or changed"
}
