# Deliberate bad input for the hand-off check
# The port budgets still count from the sign-off command's pick, so the file cannot be read without that command.
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4.0 [get_ports {idx_* ld_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {idx_* ld_*}]
