# Placement reports

set results $::env(RESULTS)
set mode $::env(MODE)
set stage $::env(STAGE)
source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/views.tcl
set_thread_count $::env(THREADS)

read_libs
read_db $results/$stage.odb
read_sdc $::env(SDC_[string toupper $mode])
set_wire_models
estimate_parasitics -placement
set block [ord::get_db_block]
set report $results/reports/${stage}_$mode.txt
file mkdir $results/reports

# Measure the cell area against the rows
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set die [$block getDieArea]

set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set channel [open $report w]
puts $channel "# Written by flow/report_timing.tcl from $stage.odb"
puts $channel "level $design, mode $mode, slow corner, ideal clocks before the tree, wires estimated from placement"
puts $channel [format "die %.2f x %.2f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $channel [format "cells %d, cell area %.0f um2, macro area %.0f um2" $cells $cell_area $macro_area]
puts $channel [format "placeable rows %.0f um2, utilisation %.1f%%, target %.0f%%" \
    $row_area [expr {100 * $cell_area / $row_area}] [expr {100 * $target_utilisation}]]
puts $channel [format "setup WNS %.3f ns, TNS %.3f ns" [expr {min(0, $worst * 1e9)}] [expr {$total * 1e9}]]
puts $channel [format "setup worst slack %.3f ns" [expr {$worst * 1e9}]]
close $channel
puts "report_timing: [exec cat $report]"

# Append the worst paths
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded -digits 3
    report_checks -path_delay max -group_path_count 1 -unique_paths_to_endpoint -endpoint_path_count 1 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set channel [open $report a]
puts $channel $paths
close $channel
