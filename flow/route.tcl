# Global and detailed routing

set results $::env(RESULTS)
set step $::env(ROUTE_STEP)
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
read_db $results/[expr {$step eq "global" ? "5_cts" : "6_grt"}].odb

# Define the scenes behind the built tree
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach mode {func shift} {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
}
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set_wire_models

# Keep repairs off the keeper and the clock gates
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}

# Crowd the lower layers less
# Metal2 is the access layer of nearly every pin, and detailed routing
# slows down badly once global routing fills it.
set top_layer [lindex [split $routing_layers -] 1]
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# Open the side strip to the vertical buses
# Few cells stand in the strip, so its Metal2 carries through wires rather
# than pin access, and keeps most of its tracks.
set block [ord::get_db_block]
if {[info exists side_strip_width]} {
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set strip [list [expr {double([$die xMax]) / $dbu - $core_margin_x - $side_strip_width}] \
        [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set_global_routing_region_adjustment $strip -layer Metal2 -adjustment 0.20
}

file mkdir $results/reports
set diode sg13g2_antennanp

# Find the worst setup slack at the slow corner
proc worst_setup {} {
    with_output_to_variable text { report_checks -path_delay max -scenes func_slow -format slack_only -digits 4 }
    set worst 1e9
    foreach {match value} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
        set worst [expr {min($worst, $value)}]
    }
    return $worst
}

if {$step eq "global"} {
    # Protect the pins of hardened blocks
    # An abstract without antenna areas hides the block's gates and drivers
    # from the antenna check, so a diode is placed next to each such block
    # input and next to each gate that such a block output drives.
    set diodes 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set mterm [$iterm getMTerm]
            if {[$iterm isInputSignal]} {
                set model [$mterm getDefaultAntennaModel]
                if {$model ne "NULL" && [llength [$model getGateArea]]} continue
                set targets [list $iterm]
            } else {
                if {[llength [$mterm getDiffArea]]} continue
                set targets {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { lappend targets $load }
                }
            }
            foreach target $targets {
                lassign [$target getAvgXY] found x y
                if {!$found} { lassign [[$target getInst] getLocation] x y }
                set name antenna_[incr diodes]
                make_instance $name $diode
                set cell [$block findInst $name]
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                [$cell findITerm A] connect $net
            }
        }
    }
    puts "route: $diodes diodes at pins of hardened blocks"

    # Protect the level's own inputs
    # The router's check counts a gate area that an abstract gives for an
    # upper layer only from that layer on, but sign-off counts it on every
    # layer of the wire outside. A diode on each input inside the block gives
    # its abstract a diffusion area, so that both checks pass the level above.
    if {$input_diodes} {
        set protected 0
        foreach bterm [$block getBTerms] {
            set net [$bterm getNet]
            if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set sinks {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend sinks $iterm }
            }
            if {![llength $sinks]} continue
            lassign [[lindex $sinks 0] getAvgXY] found x y
            if {!$found} { lassign [[[lindex $sinks 0] getInst] getLocation] x y }
            set name antenna_[incr diodes]
            make_instance $name $diode
            set cell [$block findInst $name]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net
            incr protected
        }
        puts "route: $protected diodes at input pins"
    }
    if {$diodes} {
        global_connect
        detailed_placement
        check_placement
    }

    # Route globally
    # A route with overflow stops the flow here, after writing the congestion
    # report, because detailed routing would not converge on it.
    set congestion $results/reports/6_grt_congestion.rpt
    if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose} message]} {
        puts "route: global routing failed: $message"
        puts "route: congestion in $congestion"
        exit 1
    }

    # Repair on global routes
    estimate_parasitics -global_routing
    read_constraints
    estimate_parasitics -global_routing
    puts "route: worst setup slack [worst_setup] ns before repair"
    global_route -start_incremental
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    repair_timing -setup -setup_margin 0.05
    if {"route" in $hold_repair_stages} { repair_timing -hold -hold_margin $route_hold_margin }
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $congestion

    # Repair antennas
    # Every round reruns the first passes of the router, so diodes are laid
    # with a margin here rather than in later rounds.
    estimate_parasitics -global_routing
    repair_antennas $diode -ratio_margin 20
    check_placement
    set antennas [check_antennas -report_file $results/reports/6_grt_antenna.rpt]
    puts "route: $antennas antenna violations left on global routes"

    estimate_parasitics -global_routing
    set worst [worst_setup]
    puts "route: worst setup slack $worst ns after repair"
    write_db $results/6_grt.odb

    # Stop before detailed routing while timing is far off
    set floor [expr {[info exists ::env(ROUTE_SLACK_FLOOR)] ? $::env(ROUTE_SLACK_FLOOR) : -0.3}]
    if {$worst < $floor} {
        puts "route: setup slack $worst ns is below $floor ns, so detailed routing would not pay"
        exit 1
    }
} else {
    # Route in detail
    set report $results/reports/7_route_drc.rpt
    detailed_route -output_drc $report -top_routing_layer $top_layer \
        -droute_end_iter 64 -verbose 1

    # Repair antennas left by the router
    for {set round 1} {$round <= 3} {incr round} {
        set antennas [check_antennas -report_file $results/reports/7_route_antenna.rpt]
        puts "route: $antennas antenna violations after routing round $round"
        if {!$antennas} break
        repair_antennas $diode -ratio_margin 10
        check_placement
        detailed_route -output_drc $report -top_routing_layer $top_layer \
            -droute_end_iter 64 -verbose 1
    }

    set markers 0
    if {[file exists $report]} {
        set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $report]]]
    }
    puts "route: $markers router violations left"
    write_db $results/7_route.odb
    write_def $results/7_route.def
    if {$markers} { exit 1 }
}
