# worst tck paths by launching and capturing edge, from a layout's hand-off views
foreach lib $::env(TCK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TCK_NETLIST)
link_design ost
read_sdc $::env(TCK_SDC)
read_spef $::env(TCK_SPEF)

set clock [get_clocks tck]
foreach {launch capture} {rise rise rise fall fall rise fall fall} {
  foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -${launch}_from $clock -${capture}_to $clock -group_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "tck-paths: %s %s %s to %s none" $::env(TCK_CORNER) $side $launch $capture]
      continue
    }
    set path [lindex $paths 0]
    puts [format "tck-paths: %s %s %s to %s %.1f ps from %s to %s" $::env(TCK_CORNER) $side $launch $capture \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# into and out of the update registers, whatever their edge
set data [get_pins {u_tap.instruction_q*/D u_tap.start_q*/D u_tap.mask_q*/D}]
set clocks [get_pins {u_tap.instruction_q*/CLK u_tap.start_q*/CLK u_tap.mask_q*/CLK}]
foreach {label direction pins} [list into -to $data from -from $clocks] {
  foreach {side delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay $direction $pins -group_path_count 1] 0]
    puts [format "tck-paths: %s %s %s update registers %.1f ps from %s to %s" $::env(TCK_CORNER) $side $label \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
