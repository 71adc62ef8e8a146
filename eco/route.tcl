source flow/open.tcl
set results $::env(RESULTS_DIR)

detailed_route -output_drc $results/2_eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
save_stage 2_eco_route
