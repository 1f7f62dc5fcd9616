# Deliberate bad input for the hand-off check
# The reference pin names lane 9, which the partition does not have, so the port budgets count from nothing.
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 0.020 [all_outputs]

set outside [list -clock clk -reference_pin [get_pins {g_lane[9].u_lane.sum_data[1]$_DFF_P_/CLK}]]
set_input_delay {*}$outside -max 4.0 [get_ports {idx_* ld_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {idx_* ld_*}]
