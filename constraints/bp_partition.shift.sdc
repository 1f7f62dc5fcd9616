# bp_partition scan shift constraints

# Tester clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Hold scan_en at 1, because this mode times the shift paths only and capture runs at the functional clock.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode at 1, because the clock gates stay open while the chains shift.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {idx_* ld_* tag_in_* psum_in_* rst_n scan_en test_mode scan_in}]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 12.0 [get_ports {idx_* ld_* tag_in_* psum_in_* rst_n scan_en test_mode scan_in}]
set_input_delay {*}$outside -min 0.0 [get_ports {idx_* ld_* tag_in_* psum_in_* rst_n scan_en test_mode scan_in}]
set_output_delay {*}$outside -max 12.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
