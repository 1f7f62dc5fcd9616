# Placement

set results $::env(RESULTS)
source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
set_thread_count $::env(THREADS)

read_libs
read_db $results/3_pdn.odb
read_sdc $::env(SDC_FUNC)
set_wire_models
set block [ord::get_db_block]

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Buffer the test controls
# buffer_ports passes over inputs under case analysis, so these two get their first buffer by hand.
foreach port [list $scan_enable_port test_mode] {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -net [$net getName] -buffer_cell $scan_enable_buffer -buffer_name ${port}_buffer -net_name ${port}_tree
}

# Place globally
if {$place_timing_driven} {
    global_placement -timing_driven -density $place_density
} else {
    global_placement -density $place_density
}

# Stitch the chains by location
# Chain ends on ports get their buffer here, because buffer_ports passes over a port that is still unused or tied.
scan_stitch $scan_chains $scan_band $scan_direction $synchroniser_pattern $port_buffer

# Repair slew, load and fanout
# The test controls are freed for this step only, so that their nets get a buffer tree like any other.
estimate_parasitics -placement
unset_case_analysis [get_ports [list $scan_enable_port test_mode]]
repair_design
set_case_analysis 0 [get_ports [list $scan_enable_port test_mode]]

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Legalise
detailed_placement
check_placement

write_db $results/4_place.odb
write_def $results/4_place.def

# Write the partition views for the top
if {$design eq "bp_partition"} {
    write_abstract_lef $results/4_place.lef
    write_timing_model -library_name bp_partition -cell_name bp_partition $results/4_place.lib
}
