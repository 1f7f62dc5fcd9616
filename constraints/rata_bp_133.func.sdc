# rata_bp functional constraints, 133 MHz grade

# Core and register clocks
# The core clock is a quarter of the 533.33 MHz DDR3-1066 controller clock. The register clock is the same as in
# the 125 MHz grade.
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.24 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk apb_pclk}]

# Test controls
# Hold scan_en at 0, because functional mode never shifts and the scan paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode at 0, because the clock gates and reset synchronisers must work normally in functional mode.
set_case_analysis 0 [get_ports test_mode]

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
# Every external delay keeps its value in ns from the 125 MHz grade, because the neighbouring blocks are the same
# silicon and their launch and capture delays do not shrink with the period. The block's own windows shrink by
# the whole 0.5 ns: 2.3 ns at the projection stream and 3.9 ns at the pixel stream.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival apb_pclk]

# Projection stream
set_input_delay {*}$core -max 5.2 [get_ports {s_axis_proj_tdata s_axis_proj_tvalid s_axis_proj_tlast}]
set_input_delay {*}$core -min 0.0 [get_ports {s_axis_proj_tdata s_axis_proj_tvalid s_axis_proj_tlast}]
set_output_delay {*}$core -max 5.2 [get_ports s_axis_proj_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_proj_tready]

# Pixel stream
set_input_delay {*}$core -max 3.6 [get_ports m_axis_pix_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_pix_tready]
set_output_delay {*}$core -max 3.6 [get_ports {m_axis_pix_tdata m_axis_pix_tvalid m_axis_pix_tlast}]
set_output_delay {*}$core -min 0.0 [get_ports {m_axis_pix_tdata m_axis_pix_tvalid m_axis_pix_tlast}]

# Register port
set_input_delay {*}$register_port -max 8.0 [get_ports {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata}]
set_input_delay {*}$register_port -min 0.0 [get_ports {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata}]
set_output_delay {*}$register_port -max 8.0 [get_ports {apb_prdata apb_pready apb_pslverr}]
set_output_delay {*}$register_port -min 0.0 [get_ports {apb_prdata apb_pready apb_pslverr}]

# Test ports
set_input_delay {*}$core -max 5.2 [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode scan_in}]
set_output_delay {*}$core -max 5.2 [get_ports scan_out]
set_output_delay {*}$core -min 0.0 [get_ports scan_out]
# Leave the scan data ports untimed here, because the chains carry no functional data and the shift mode
# times them. Their hold buffers for the shift mode would otherwise eat the functional port budgets.
set_false_path -from [get_ports scan_in]
set_false_path -to [get_ports scan_out]

# Resets
# Bound each reset from its pin by one core period, with no clock behind it, because both are asserted
# asynchronously and reach only reset synchronisers, one of them in the other clock's domain. Timed against
# a clock instead, the core reset would carry the core tree's latency into a bound that ignores latency.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
# Drop the removal check of the resets, because the synchronisers release them on their own clock.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# Clock-domain crossings
# Bound every path between the two asynchronous clocks by one core period instead of a phase that means nothing.
# The handshake holds address, data and direction stable while the request is high, so each of these paths
# needs only a bound.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# Drop the hold check across the crossings, because two-flop synchronisers capture there at any phase.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
