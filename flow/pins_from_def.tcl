# Every signal pin takes the layer, shape and place that it has in an earlier
# release's layout (PINS_DEF), so that the block drops into that release's
# place. A port that the DEF lacks, or a DEF pin that the netlist lacks, stops
# the stage.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set handle [open $::env(PINS_DEF)]
set text [read $handle]
close $handle
if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section]} {
  error "pins: no PINS section in $::env(PINS_DEF)"
}
set dbu [$block getDbUnitsPerMicron]
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_dbu] || $def_dbu != $dbu} {
  error "pins: $::env(PINS_DEF) is not in $dbu units a micron"
}
set placed {}
foreach entry [regexp -all -inline {\-[^;]*;} $section] {
  if {[string match "*+ SPECIAL*" $entry]} {
    continue
  }
  if {![regexp {^- (\S+) \+ NET} $entry -> name] ||
      ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1] ||
      ![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;} $entry -> x y]} {
    error "pins: cannot read the DEF pin entry: $entry"
  }
  if {[regexp -all {\+ LAYER} $entry] != 1} {
    error "pins: $name has more than one shape in $::env(PINS_DEF)"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: $name of $::env(PINS_DEF) is no port of the netlist"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
    [expr {$x + $x1}] [expr {$y + $y1}]
  $bpin setPlacementStatus FIRM
  lappend placed $name
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed $name] < 0} {
    error "pins: port $name has no pin in $::env(PINS_DEF)"
  }
}
puts "pins: [llength $placed] pins as in $::env(PINS_DEF)"
