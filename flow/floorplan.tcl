source flow/open.tcl

# die, fixed at freeze from flow/outline.tcl
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)

source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# flops become scan flops before anything is placed
if {[file exists flow/scan_swap.tcl]} {
  source flow/scan_swap.tcl
}
save_stage 1_1_floorplan

source flow/macros.tcl
save_stage 1_2_macros

source flow/pdn.tcl
save_stage 1_3_pdn

# Pins come from the edge table, or as an earlier release's layout has them.
if {[info exists ::env(PINS_DEF)] && $::env(PINS_DEF) ne ""} {
  source flow/pins_from_def.tcl
} else {
  source flow/pins.tcl
}
save_stage 1_floorplan
