# SRAMs idle in test mode

set results $::env(RESULTS)
source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/views.tcl
set_thread_count $::env(THREADS)
file mkdir $results/reports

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

# Start from the routed 1.1 layout before fill
# The start is written out as DEF too, for sign-off's frozen check.
read_db $::env(START_DB)
write_def $results/start.def
set block [ord::get_db_block]
set db [ord::get_db]

# Time the start on extracted wires
read_constraints
foreach mode {func shift} {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
}
set_wire_models
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}

proc worst {scene side} {
    with_output_to_variable text { report_checks -path_delay $side -scenes $scene -format slack_only -digits 4 }
    set worst 1e9
    foreach {match value} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
        set worst [expr {min($worst, $value)}]
    }
    return $worst
}

proc misses {label} {
    set found {}
    foreach {scene side} {func_slow max shift_slow max func_fast max shift_fast max \
            func_slow min shift_slow min func_fast min shift_fast min} {
        set slack [worst $scene $side]
        puts "sram_idle: $label $scene [expr {$side eq "max" ? "setup" : "hold"}] worst slack $slack ns"
        if {$slack < 0.0} { lappend found $scene $side }
    }
    return $found
}

proc extract {spef} {
    extract_wires
    write_spef $spef
    read_corner_spefs $spef {slow fast}
}

extract $results/start.spef
misses start

# Report the memory enables' own slack
# The gate adds one cell to the half-cycle path from request_men to A_MEN.
proc enable_slack {label} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} continue
        set pin [get_pins [$inst getName]/A_MEN]
        set setup [worst_to $pin func_slow max]
        set hold [worst_to $pin func_fast min]
        puts "sram_idle: $label [$inst getName]/A_MEN setup $setup ns at slow, hold $hold ns at fast"
    }
}

proc worst_to {pin scene side} {
    with_output_to_variable text { report_checks -to $pin -path_delay $side -scenes $scene -format slack_only -digits 4 }
    set worst 1e9
    foreach {match value} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
        set worst [expr {min($worst, $value)}]
    }
    return $worst
}
enable_slack start

# Count the start's cells
set start_cells [llength [$block getInsts]]
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Trace test mode from its port
# Each net of the port's buffer tree is kept with its polarity, so that every
# gate can take the nearest branch.
set port [$block findBTerm test_mode]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no test_mode port" }
set branches [list [list [$port getNet] 1]]
set queue $branches
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net polarity
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName] -> kind]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set next [list [$output getNet] [expr {$kind eq "inv" ? !$polarity : $polarity}]]
            lappend branches $next
            lappend queue $next
        }
    }
}
puts "sram_idle: test_mode reaches [llength $branches] nets through buffers and inverters"

# Find the nearest branch to a point
proc nearest_branch {branches x y} {
    set best {}
    set best_distance 1e18
    foreach entry $branches {
        set net [lindex $entry 0]
        set points {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found px py
            if {$found} { lappend points $px $py }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found px py
            if {$found} { lappend points $px $py }
        }
        foreach {px py} $points {
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $entry
            }
        }
    }
    return [list $best $best_distance]
}

# Find every SRAM's memory enable
set macros {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != $::env(SRAM_COUNT)} {
    error "found [llength $macros] SRAM macros, expected $::env(SRAM_COUNT)"
}

# Start the incremental route
set top_layer [lindex [split $routing_layers -] 1]
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
if {[info exists side_strip_width]} {
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set strip [list [expr {double([$die xMax]) / $dbu - $core_margin_x - $side_strip_width}] \
        [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set_global_routing_region_adjustment $strip -layer Metal2 -adjustment 0.20
}
global_route -start_incremental

# Gate each enable with test mode
# A_MEN = request_men & ~test_mode. On a branch of true polarity the gate is a
# NOR with one inverted input, on an inverted branch an AND.
set report [open $results/reports/sram_idle_gates.txt w]
puts $report "# Written by flow/sram_idle.tcl: one gate per SRAM macro"
puts $report [format "%-40s %-16s %-42s %10s %10s %8s %s" macro cell gate x_um y_um pin_um test_mode_net]
set gates {}
set touched {}
set dbu [$block getDefUnits]
foreach macro $macros {
    set enable [$macro findITerm A_MEN]
    set request [$enable getNet]
    if {$request eq "NULL"} { error "[$macro getName]/A_MEN is not connected" }
    lassign [$enable getAvgXY] found pin_x pin_y
    if {!$found} { error "[$macro getName]/A_MEN has no shape" }
    lassign [nearest_branch $branches $pin_x $pin_y] branch
    lassign $branch test_net polarity

    set base [regsub {\.?u_macro$} [$macro getName] {}]
    set gate_name [expr {$base eq "" ? "men_gate" : "$base.men_gate"}]
    set net_name [expr {$base eq "" ? "macro_men" : "$base.macro_men"}]
    set master [$db findMaster [expr {$polarity ? "sg13g2_nor2b_1" : "sg13g2_and2_1"}]]
    set gate [odb::dbInst_create $block $master $gate_name]
    set gated [odb::dbNet_create $block $net_name]

    $enable disconnect
    $enable connect $gated
    if {$polarity} {
        [$gate findITerm A] connect $test_net
        [$gate findITerm B_N] connect $request
        [$gate findITerm Y] connect $gated
    } else {
        [$gate findITerm A] connect $request
        [$gate findITerm B] connect $test_net
        [$gate findITerm X] connect $gated
    }

    # Put the gate outside the macro, at the edge that holds the pin
    set macro_box [$macro getBBox]
    if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
        set gate_y [expr {[$macro_box yMin] - [$master getHeight]}]
    } else {
        set gate_y [$macro_box yMax]
    }
    $gate setLocation [expr {$pin_x - [$master getWidth] / 2}] $gate_y
    $gate setPlacementStatus PLACED
    lappend gates [list $gate $macro $pin_x $pin_y [$test_net getName]]
    foreach net [list $request $gated $test_net] { dict set touched [$net getName] $net }
}

# Legalise the gates alone
set locked {}
foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Join the gates' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Note where each gate went
foreach entry $gates {
    lassign $entry gate macro pin_x pin_y test_name
    lassign [$gate getLocation] x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    puts $report [format "%-40s %-16s %-42s %10.2f %10.2f %8.2f %s" [$macro getName] [[$gate getMaster] getName] \
        [$gate getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $distance $test_name]
    puts "sram_idle: [$gate getName] placed [format %.2f $distance] um from [$macro getName]/A_MEN"
}

# Check that nothing else moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 1] ne [$inst getLocation]} { incr moved }
}
puts "sram_idle: $moved cells of the start moved"
if {$moved} { error "the gates' legalisation moved $moved placed cells" }

# Note every routed wire
# The router may also move wires of nets next to the touched ones, so every
# net's wire is compared once routing is done.
proc wire_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set stream {}
        for {set index 0} {$index < [$wire count]} {incr index} {
            lappend stream [$wire getOpcode $index] [$wire getData $index]
        }
        dict set signatures [$net getName] $stream
    }
    return $signatures
}
set wires_before [wire_signatures]

# Route the touched nets again
# A net keeps its old wire unless it is destroyed, and the enable's wire still
# runs to the macro pin that the gate now drives.
proc reroute {touched results top_layer} {
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "sram_idle: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
    global_route -end_incremental
    set drc $results/reports/sram_idle_drc.rpt
    detailed_route -output_drc $drc -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
    for {set round 1} {$round <= 3} {incr round} {
        set antennas [check_antennas -report_file $results/reports/sram_idle_antenna.rpt]
        puts "sram_idle: $antennas antenna violations after routing round $round"
        if {!$antennas} break
        repair_antennas sg13g2_antennanp -ratio_margin 10
        detailed_route -output_drc $drc -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
    }
    set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $drc]]]
    puts "sram_idle: $markers router violations left"
    return $markers
}
set markers [reroute $touched $results $top_layer]

# Time the change on extracted wires
extract $results/7_sram_idle.spef
set found [misses eco]
enable_slack eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/sram_idle_electrical.txt
set electrical [regexp -all -line {VIOLATED} [exec cat $results/reports/sram_idle_electrical.txt]]
puts "sram_idle: $electrical slew, capacitance or fanout violations"

# Repair only what the reports show
if {[llength $found] || $electrical} {
    puts "sram_idle: repairing $found"
    global_route -start_incremental
    foreach inst [$block getInsts] {
        set after([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    if {$electrical} { repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin }
    if {[lsearch -exact $found max] >= 0} { repair_timing -setup -setup_margin 0.02 }
    if {[lsearch -exact $found min] >= 0} { repair_timing -hold -hold_margin $eco_hold_margin }
    set locked {}
    foreach inst [$block getInsts] {
        if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_connect
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists after($name)] && $after($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    set markers [reroute $touched $results $top_layer]
    extract $results/7_sram_idle.spef
    misses repaired
}
check_placement

# Count the change
set added [expr {[llength [$block getInsts]] - $start_cells}]
puts "sram_idle: $added cells added, [llength $macros] SRAM macros gated"
set rerouted {}
dict for {name signature} [wire_signatures] {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} { lappend rerouted $name }
}
set neighbours [lmap name $rerouted { expr {[dict exists $touched $name] ? [continue] : $name} }]
puts "sram_idle: [llength $rerouted] nets rerouted, [llength $neighbours] of them next to the touched nets"
puts $report ""
puts $report "# [llength $rerouted] nets rerouted: [dict size $touched] touched, [llength $neighbours] moved by the router"
foreach name [lsort $rerouted] {
    puts $report "[expr {[dict exists $touched $name] ? "touched" : "neighbour"}] $name"
}
close $report
write_db $results/7_sram_idle.odb
if {$markers} { exit 1 }
