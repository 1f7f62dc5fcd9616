# Synthesis of one level

set level [lindex $argv 0]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

# Read the libraries
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_lef {*}$::env(LEF_FILES)

# Set the design rules
set_thread_count $::env(THREADS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {*}$::env(RESET_PORTS)

# Read the sources
set options [list -top $level]
foreach define $::env(RTL_DEFINES) {
    lappend options -define $define
}
foreach box $::env(BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(RTL_FILES)
link_design

# Keep every instantiated clock gate, also one whose enable is constant
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp_1" *]
puts "synth: keeping [llength $gates] clock gates"
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

# Read the constraints
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# Build
synthesize -stages $out/synth_stages

# Write the reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cell_usage.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 5 > $reports/synth_checks.txt
report_check_types -violators > $reports/synth_electrical.txt
write_register_record $reports/synth_registers.tsv

write_netlist $out/synth.v
puts "synth: wrote $out/synth.v"
