# cell kinds by their Liberty
proc master_kind {master} {
  set name [$master getName]
  if {[dict exists $::kinds $name]} {
    return [dict get $::kinds $name]
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  set kind other
  if {[$master isBlock]} {
    set kind macro
  } elseif {$cell ne ""} {
    if {[get_property $cell is_clock_gate]} {
      set kind gate
    } elseif {[get_property $cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $cell is_inverter]} {
      set kind inverter
    } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      set kind macro
    } elseif {[get_property $cell is_sequential]} {
      set kind register
    }
  }
  dict set ::kinds $name $kind
  return $kind
}

# Spare registers keep their clock pin on a tie cell until a fix uses them.
# Such a register is left out of the clock checks only if its name matches
# CLOCKS_TIED_OFF and a tie cell alone drives its clock pin.
proc clock_tied_off {inst} {
  if {![info exists ::env(CLOCKS_TIED_OFF)]} {
    return 0
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![llength [lmap pattern $::env(CLOCKS_TIED_OFF) {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [[$other getInst] getMaster] : [continue]}}]
    return [expr {[llength $drivers] == 1 && [string match TIE* [[lindex $drivers 0] getName]]}]
  }
  return 0
}
