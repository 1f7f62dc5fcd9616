# bp_partition functional constraints, 133 MHz grade

# Core clock
create_clock -name clk -period 7.5 [get_ports clk]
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

# The budgets of this grade come from flat timing of the top at 7.5 ns (scripts/port_budgets.tcl; its report is
# runs/port_budgets_133.txt). For each pin, the worst flat path through it splits into the time spent outside the
# partition, counted from the partition's mean clock arrival, and the time inside. A group's budget must cover the
# largest outside time of its pins and leave the inside of every pin's worst path its time, so it lies between the
# largest outside time and the smallest allowed time (outside plus flat slack). It is the middle of that range
# at the slow corner, to 0.1 ns, so that the partition and the rest of the worst path each keep half the spare.

# Index and load buses
# Top registers launch both. The index bus spends at most 1.62 ns outside (u_part3/idx_odd_weight[6]), and
# idx_hold, which fans out to every lane, allows 5.08 ns. The load bus runs about 2.7 mm from the projection input
# to u_part3 and spends up to 4.00 ns outside there (u_part3/ld_data[74]), and ld_valid, which enables every
# staging register, allows 4.79 ns.
set_input_delay {*}$outside -max 3.4 [get_ports {idx_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {idx_*}]
set_input_delay {*}$outside -max 4.4 [get_ports {ld_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {ld_*}]

# Chain from the western neighbour
# The neighbour's last lane drives its east pin straight from the register, and with the channel wire the hop
# spends at most 1.29 ns outside this partition (u_part1/tag_in_valid). The 32-bit add of lane 0 allows 3.43 ns
# (u_part3/psum_in_data[1]).
set_input_delay {*}$outside -max 2.4 [get_ports {psum_in_* tag_in_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {psum_in_* tag_in_*}]

# Chain to the eastern neighbour
# The channel wire and the neighbour's lane-0 add take at most 3.83 ns after this partition's east pin
# (u_part0/psum_out_data[0]), and the last lane's registers allow 5.82 ns.
set_output_delay {*}$outside -max 4.8 [get_ports {psum_out_* tag_out_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {psum_out_* tag_out_*}]

# Reset and test pins
# The top's core reset synchroniser drives rst_n to every partition and spends at most 3.65 ns outside (u_part3),
# and the reset tree inside allows 4.36 ns (u_part2). The scan inputs from the top's chain segments lie inside
# that range, and case analysis holds scan_en and test_mode. No functional path leaves by scan_out, which goes
# to the top's scan outputs, so it keeps the 125 MHz budget.
set_input_delay {*}$outside -max 4.0 [get_ports {rst_n scan_en test_mode scan_in}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n scan_en test_mode scan_in}]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
