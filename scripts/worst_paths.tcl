# Worst paths of a routed level

set results $::env(RESULTS)
set report $::env(REPORT)
source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/views.tcl
set_thread_count $::env(THREADS)

# Read one corner's views
read_libs
read_db $results/8_final.odb

# Time both modes behind the built tree
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach mode {func shift} {
    define_scene $mode -mode $mode -liberty [concat $cell_lib $macro_libs]
    set_mode $mode
    set_propagated_clock [all_clocks]
}
# Take sign-off's extraction where SPEF names it, to read its margins
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$results/8_final_$corner.spef"}]
if {![file exists $spef]} {
    puts "worst_paths: FAIL: no $spef"
    exit 1
}
foreach mode {func shift} { read_spef -corner $mode $spef }

# Pick the port budgets' reference on these wires
read_constraints

# Report the worst paths to distinct endpoints
set side [expr {$corner eq "fast" ? "min" : "max"}]
set count [expr {$corner eq "fast" ? 3 : 5}]
set channel [open $report w]
puts $channel "# Written by scripts/worst_paths.tcl from 8_final.odb, $corner corner alone, wires from [file tail $spef]"
close $channel
foreach mode {func shift} {
    set_mode $mode
    with_output_to_variable text {
        report_checks -scenes $mode -path_delay $side -group_path_count $count -endpoint_path_count 1 \
            -unique_paths_to_endpoint -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3
    }
    set channel [open $report a]
    puts $channel "mode $mode, $side paths"
    foreach bound {0.05 0.10 0.20} {
        set paths [find_timing_paths -scenes $mode -path_delay $side -slack_max $bound -group_path_count 1000000 -endpoint_path_count 1]
        puts $channel "mode $mode: [llength $paths] endpoints with $side slack under $bound ns"
    }
    puts $channel $text
    close $channel
}
puts "worst_paths: wrote $report"
