# Stage figures and clock arrivals

set results $::env(RESULTS)
set stage $::env(STAGE)
source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/views.tcl
set_thread_count $::env(THREADS)

# Read the slow and fast views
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
read_db $results/$stage.odb

# Define the scenes behind the built tree
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach mode {func shift} {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
}
set_wire_models
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# Take the wires that the stage has
# Routed stages are extracted from the database as written, since extraction
# drops the router's patches. SIGNOFF_SPEF_DIR names sign-off's own corner
# extractions instead, which already carry their corner's scaling, so that
# the flow's timer can be compared with sign-off's on the same wires.
proc read_wires {stage results} {
    if {[info exists ::env(SIGNOFF_SPEF_DIR)]} {
        foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
            set spef $::env(SIGNOFF_SPEF_DIR)/$name.spef
            if {![file readable $spef]} { error "clock_report: cannot read $spef" }
            foreach mode {func shift} { read_spef -corner ${mode}_$corner $spef }
        }
        set ::wires "from sign-off's extraction"
        return
    }
    switch -glob $stage {
        5_* { estimate_parasitics -placement; set ::wires "estimated from placement" }
        6_* { estimate_parasitics -global_routing; set ::wires "estimated from global routes" }
        default {
            extract_wires
            write_spef $results/$stage.spef
            read_corner_spefs $results/$stage.spef {slow fast}
            set ::wires "extracted, at the maximum and minimum RC"
        }
    }
}
read_wires $stage $results

# Pick the port budgets' reference on these wires
read_constraints
read_wires $stage $results

set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $results/reports
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$results/reports/${stage}_figures.txt"}]
set channel [open $report w]
proc note {line} {
    puts "clock_report: $line"
    puts $::channel $line
}
note "# Written by scripts/clock_report.tcl from $stage.odb"
note "level $design, stage $stage, wires $wires, propagated clocks"

# Measure cell area and hold buffers
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_buffers 0
set clock_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match sg13g2_decap_* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + $area}]
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { incr clock_buffers }
}
note [format "cells %d, cell area %.0f um2 (no fill or macros)" $cells $cell_area]
note [format "hold buffers %d, area %.0f um2" $hold_buffers $hold_area]

# Report slack by scene
proc scene_slack {scene side} {
    with_output_to_variable text { report_checks -path_delay $side -scenes $scene -format slack_only -digits 4 }
    set worst ""
    foreach {match value} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
        if {$worst eq "" || $value < $worst} { set worst $value }
    }
    return $worst
}
proc scene_tns {scene side} {
    with_output_to_variable text { report_checks -path_delay $side -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0 -format end -digits 4 }
    set total 0.0
    foreach line [split $text \n] {
        if {[regexp {(-[0-9.]+) \(VIOLATED\)} $line -> value]} { set total [expr {$total + $value}] }
    }
    return $total
}
foreach {scene side} {func_slow max func_fast max func_slow min func_fast min shift_slow max shift_fast max shift_slow min shift_fast min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [scene_slack $scene $side]
    note [format "%-10s %-5s worst slack %8s ns, TNS %.3f ns" $scene $check $worst [scene_tns $scene $side]]
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limit_lines [llength [regexp -all -inline {\(VIOLATED\)} $limits]]
note "slew, load and fanout violations $limit_lines"

# Collect clock arrivals
# A sink's latency is the midpoint of its early and late arrival at the
# edge that clocks it, less the time of that edge at the clock source. The
# inverted branch that feeds the SRAMs and their capture flops is clocked by
# the falling edge, so its latency counts from half a period.
proc sink_latency {pin scene clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 5 $pin }
    set waveform [$clock waveform]
    set name [get_name $clock]
    foreach {edge offset} [list ^ [lindex $waveform 0] v [lindex $waveform 1]] {
        set head "($name $edge) r "
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            return [expr {($early + $late) / 2 - [sta::time_sta_ui $offset]}]
        }
    }
    return ""
}

proc summary {values} {
    set values [lsort -real $values]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    list $count [lindex $values 0] $mean [lindex $values end]
}

set_mode func
foreach clock [get_clocks -quiet *] {
    if {[$clock is_virtual]} continue
    set name [get_name $clock]
    set flops [all_registers -clock $clock -edge_triggered -clock_pins]
    foreach scene {func_slow func_fast} {
        set registers {}
        set macros {}
        set gates {}
        foreach pin $flops {
            if {[get_property [$pin instance] is_macro]} continue
            set latency [sink_latency $pin $scene $clock]
            if {$latency ne ""} { lappend registers $latency }
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
                    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
                    set latency [sink_latency $pin $scene $clock]
                    if {$latency ne ""} { lappend macros $latency }
                }
                continue
            }
            if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
            set latency [sink_latency [get_pins [$inst getName]/CLK] $scene $clock]
            if {$latency ne ""} { lappend gates $latency }
        }
        if {![llength $registers]} continue
        lassign [summary $registers] count low mean high
        note [format "clock %s %s: %d registers, insertion %.3f ns mean (%.3f to %.3f), skew %.3f ns, most from mean %.3f ns" \
            $name $scene $count $mean $low $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
        if {[llength $macros]} {
            lassign [summary $macros] count low mean high
            note [format "clock %s %s: %d macro clock pins, %.3f to %.3f ns" $name $scene $count $low $high]
        }
        if {[llength $gates]} {
            lassign [summary $gates] count low mean high
            note [format "clock %s %s: %d clock gates, %.3f to %.3f ns" $name $scene $count $low $high]
        }
    }
}

# Compare with the timer's own skew
with_output_to_variable skew { report_clock_skew -setup -scenes func_slow -digits 3 }
foreach {match clock value} [regexp -all -inline {Clock (\S+).*?\n\s*(-?[0-9.]+) setup skew} $skew] {
    note "clock $clock func_slow: report_clock_skew $value ns"
}
close $channel
