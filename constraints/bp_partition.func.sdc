# bp_partition functional constraints

# Core clock
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Hold scan_en at 0, because functional mode never shifts and the scan paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode at 0, because the clock gates must follow their enables in functional mode.
set_case_analysis 0 [get_ports test_mode]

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

# Index and load buses
# Top registers about 1.8 mm from the north edge launch these, and their clock-to-output and repeated wire take 4.0 ns.
# That leaves 3.76 ns for the pin-to-register path inside, where the port registers sit next to the pins.
set_input_delay {*}$outside -max 4.0 [get_ports {idx_* ld_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {idx_* ld_*}]

# Chain from the western neighbour
# The neighbour's last lane drives its east pin straight from the register in about 2.3 ns, and the channel wire
# to this west pin adds about 1.2 ns. That leaves 4.26 ns for the 32-bit add of lane 0.
set_input_delay {*}$outside -max 3.5 [get_ports {psum_in_* tag_in_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {psum_in_* tag_in_*}]

# Chain to the eastern neighbour
# The last lane's register drives the east pin directly, which needs about 2.3 ns of the period.
# The channel wire and the neighbour's lane-0 add take the other 5.5 ns.
set_output_delay {*}$outside -max 5.5 [get_ports {psum_out_* tag_out_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {psum_out_* tag_out_*}]

# Reset and test pins
# The top synchronises rst_n and drives it over the same distance as the index bus.
set_input_delay {*}$outside -max 4.0 [get_ports {rst_n scan_en test_mode scan_in}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n scan_en test_mode scan_in}]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
