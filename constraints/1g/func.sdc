# Release 2.0, the 1 GHz grade: release 1.3's func constraints with core_clk at 1.000 ns
# and the port budgets of constraints/1g/interfaces.sdc.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# Scan is off and every collar passes the functional port, so the BIST paths into the macros are
# left to the bist mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set bist_select 0
source constraints/collars.sdc

source constraints/derates.sdc
source constraints/ports.sdc
source constraints/1g/interfaces.sdc
source constraints/scan_idle.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
