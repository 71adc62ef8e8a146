# Release 2.0, the 1 GHz grade: each port budget keeps the share of the core_clk period
# that it has at 850 MHz (530 of 1176 ps becomes 451 of 1000, 590 becomes 502, 470
# becomes 400). The ring and TAP budgets are release 1.3's.
# client events, south
set_input_delay {*}$core -max 451 [get_ports {cli_valid cli_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cli_valid cli_data[*]}]
set_output_delay {*}$core -max 451 [get_ports cli_ready]
set_output_delay {*}$core -min 0 [get_ports cli_ready]

# reports, south
set_input_delay {*}$core -max 451 [get_ports rpt_ready]
set_input_delay {*}$core -min 0 [get_ports rpt_ready]
set_output_delay {*}$core -max 451 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rpt_valid rpt_data[*]}]

# exchange events, north
set_input_delay {*}$core -max 502 [get_ports {exc_valid exc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {exc_valid exc_data[*]}]
set_output_delay {*}$core -max 502 [get_ports exc_ready]
set_output_delay {*}$core -min 0 [get_ports exc_ready]

# market data, west in and east out
set_input_delay {*}$core -max 400 [get_ports {md_in_valid md_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {md_in_valid md_in_data[*]}]
set_output_delay {*}$core -max 400 [get_ports {md_out_valid md_out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {md_out_valid md_out_data[*]}]

# register ring, west in and east out
# Every ring input but the clock and reset takes the ring budget, so that a
# port added to the ring's group (the node select of release 1.3) is timed
# with it.
set_input_delay {*}$ring -max 2500 [get_ports -filter "direction == input && name != ring_clk && name != ring_rst_n" ring_*]
set_input_delay {*}$ring -min 0 [get_ports -filter "direction == input && name != ring_clk && name != ring_rst_n" ring_*]
set_output_delay {*}$ring -max 2500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# test access port, west
# tdo leaves a rising-edge register, and the chip's TAP retimes it onto the falling edge.
set tap_budget [expr {0.5 * [get_property [get_clocks tck] period]}]
set_input_delay {*}$jtag -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max $tap_budget [get_ports tdo]
set_output_delay {*}$jtag -min 0 [get_ports tdo]
