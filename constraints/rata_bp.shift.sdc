# rata_bp scan shift constraints

# Tester clock
# Define one clock on both clock ports, because the tester drives the same 25 MHz clock into each and chains
# cross between the two domains.
create_clock -name clk -period 40.0 [get_ports {clk apb_pclk}]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Hold scan_en at 1, because this mode times the shift paths only and capture runs at the functional clocks.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode at 1, because the clock gates stay open and both resets stay inactive while the chains shift.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk apb_pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n apb_presetn s_axis_proj_tdata s_axis_proj_tvalid s_axis_proj_tlast m_axis_pix_tready apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata scan_en test_mode scan_in}]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 12.0 [get_ports {rst_n apb_presetn s_axis_proj_tdata s_axis_proj_tvalid s_axis_proj_tlast m_axis_pix_tready apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata scan_en test_mode scan_in}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n apb_presetn s_axis_proj_tdata s_axis_proj_tvalid s_axis_proj_tlast m_axis_pix_tready apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata scan_en test_mode scan_in}]
set_output_delay {*}$outside -max 12.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
