# Deliberate bad input for the flat timing script: functional constraints of the stand-in top
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_input_delay -clock clk 1.0 [get_ports {rst_n scan_in}]
set_output_delay -clock clk 1.0 [get_ports scan_out]
