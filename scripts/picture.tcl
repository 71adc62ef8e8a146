read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Display controls need the full GUI, which writes no image offscreen, so the
# supply wires are dropped from this session to leave macros and cells in view.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# PICTURE_NETS (a file of net names) leaves only those nets' wires in view
if {[info exists ::env(PICTURE_NETS)]} {
  set file [open $::env(PICTURE_NETS)]
  set shown {}
  foreach name [split [string trim [read $file]] "\n"] {
    dict set shown $name 1
  }
  close $file
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $shown [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set pixels 700
if {[info exists ::env(PICTURE_PIXELS)]} {
  set pixels $::env(PICTURE_PIXELS)
}
# PICTURE_AREA (x0 y0 x1 y1 in um) draws a part of the block
set area [[ord::get_db_block] getBBox]
set box [list [ord::dbu_to_microns [$area xMin]] [ord::dbu_to_microns [$area yMin]] \
  [ord::dbu_to_microns [$area xMax]] [ord::dbu_to_microns [$area yMax]]]
if {[info exists ::env(PICTURE_AREA)]} {
  set box $::env(PICTURE_AREA)
}
set height [expr {[lindex $box 3] - [lindex $box 1]}]
save_image -area $box -resolution [expr {$height / double($pixels)}] $::env(PICTURE)
