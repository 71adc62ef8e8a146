# The tester shifts every chain from one 100 MHz clock, so the three clock ports carry one
# waveform and are timed as one synchronous group.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift
# Scan mode bypasses the reset synchronizers, and every flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/derates.sdc
source constraints/ports.sdc

# scan chain ends, west
set shift_budget [expr {0.5 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$core -max $shift_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $shift_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# functional ports
# The tester holds the functional inputs still and ignores the functional outputs while the chains
# shift. Bound them to half the shift period and drop their hold checks.
set inputs [concat [get_ports {cli_valid cli_data[*] exc_valid exc_data[*] rpt_ready md_in_valid md_in_data[*] tms tdi}] [get_ports -filter "direction == input && name != ring_clk && name != ring_rst_n" ring_*]]
set outputs [get_ports {cli_ready exc_ready rpt_valid rpt_data[*] md_out_valid md_out_data[*] ring_out_valid ring_out_data[*] tdo}]
set_max_delay $shift_budget -ignore_clock_latency -from $inputs
set_false_path -hold -from $inputs
set_max_delay $shift_budget -ignore_clock_latency -to $outputs
set_false_path -hold -to $outputs

source constraints/resets.sdc
