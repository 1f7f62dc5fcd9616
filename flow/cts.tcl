# Clock tree

set results $::env(RESULTS)
source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/views.tcl
set_thread_count $::env(THREADS)

# Read the slow and fast views
# Both modes are timed at both corners in one session, because functional
# mode holds the scan paths off by case analysis and hold repair must see them.
foreach corner {slow fast} {
    set corner_libs($corner) [list $kit_views/sg13g2_stdcell_$cell_corner($corner).lib]
    foreach master $macro_masters {
        lappend corner_libs($corner) $kit_root/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
    }
    if {$design eq "rata_bp"} {
        if {![regexp {_slow\.lib$} $::env(PART_LIB)]} { error "PART_LIB must name the partition's slow view" }
        lappend corner_libs($corner) [regsub {_slow\.lib$} $::env(PART_LIB) _$corner.lib]
    }
    foreach lib $corner_libs($corner) { read_liberty $lib }
}
read_db $results/4_place.odb

# Define the scenes
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach mode {func shift} {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
}
set_wire_models

# Keep repairs off the keeper and the clock gates
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}

# Build the tree
# The Liberty fanout limit of 8 binds clock nets too, so leaf clusters hold
# 8 sinks at most. No buffer distance is given, because every distance tried
# made the tree deeper and its insertion delay almost twice as long.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -max_slew 0.18

# Align the other clocks with the core clock
# Both clock ports carry one tester clock in scan shift, where the crossings
# and the chains between the domains are timed. A register tree that ends far
# ahead of the core tree would need hold buffers on all of them, so its root
# is delayed by a chain of buffers until both trees end together.
set_mode func
estimate_parasitics -placement
proc mean_latency {clock} {
    set name [get_name $clock]
    set fall [sta::time_sta_ui [lindex [$clock waveform] 1]]
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        with_output_to_variable text { report_arrival -scene func_slow -digits 5 $pin }
        foreach {edge offset} [list ^ 0.0 v $fall] {
            set head "($name $edge) r "
            set at [string first $head $text]
            if {$at < 0} continue
            if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
                set total [expr {$total + ($early + $late) / 2 - $offset}]
                incr count
                break
            }
        }
    }
    expr {$count ? $total / $count : 0.0}
}

# Delay each shorter tree at its root
if {![info exists tree_align_gap]} { set tree_align_gap 0.05 }
set clocks [lsort -command {apply {{a b} {
    expr {[llength [all_registers -clock $b -edge_triggered]] - [llength [all_registers -clock $a -edge_triggered]]}
}}} [get_clocks -quiet *]]
set core_latency [mean_latency [lindex $clocks 0]]
foreach clock [lrange $clocks 1 end] {
    set port [lindex [get_property $clock sources] 0]
    set net [get_name [get_nets -of_objects $port]]
    set latency [mean_latency $clock]
    set added 0
    while {$core_latency - $latency > $tree_align_gap && $added < 60} {
        set buffer [insert_buffer -net $net -buffer_cell sg13g2_buf_2 -buffer_name [get_name $clock]_delay \
            -net_name [get_name $clock]_delay]
        set_dont_touch $buffer
        incr added
        estimate_parasitics -placement
        set latency [mean_latency $clock]
    }
    puts [format "cts: %s ends %.3f ns after its source, the core clock %.3f ns, %d delay buffers" \
        [get_name $clock] $latency $core_latency $added]
}
detailed_placement

# Budget the ports against the built tree
estimate_parasitics -placement
read_constraints

# Repair after the tree
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
if {"cts" in $hold_repair_stages} { repair_timing -hold -hold_margin $cts_hold_margin }
detailed_placement
check_placement

write_db $results/5_cts.odb
