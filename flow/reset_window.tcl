# Reset window ECO of the top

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
    lappend corner_libs($corner) [regsub {_slow\.lib$} $::env(PART_LIB) _$corner.lib]
    foreach lib $corner_libs($corner) { read_liberty $lib }
}

# Start from the routed top of release 1.5 before fill
# The start is written out as DEF too, for sign-off's frozen check.
read_db $::env(START_DB)
write_def $results/start.def
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Time the start on extracted wires
read_constraints
foreach mode {func shift} {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
}
set_wire_models
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}

proc slack_of {text} {
    set worst 1e9
    foreach {match value} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
        set worst [expr {min($worst, $value)}]
    }
    return $worst
}

proc worst {scene side} {
    with_output_to_variable text { report_checks -path_delay $side -scenes $scene -format slack_only -digits 4 }
    return [slack_of $text]
}

proc misses {label} {
    set found {}
    foreach {scene side} {func_slow max shift_slow max func_fast max shift_fast max \
            func_slow min shift_slow min func_fast min shift_fast min} {
        set slack [worst $scene $side]
        puts "reset_window: $label $scene [expr {$side eq "max" ? "setup" : "hold"}] worst slack $slack ns"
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

# Count the start's cells and note their places
set start_cells [llength [$block getInsts]]
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
    set status_before([$inst getName]) [$inst getPlacementStatus]
}

# Start the incremental route
set top_layer [lindex [split $routing_layers -] 1]
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
if {[info exists side_strip_width]} {
    set die [$block getDieArea]
    set strip [list [expr {double([$die xMax]) / $dbu - $core_margin_x - $side_strip_width}] \
        [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set_global_routing_region_adjustment $strip -layer Metal2 -adjustment 0.20
}
global_route -start_incremental

# Edit helpers
# New nets carry the plan's prefix; every other net must exist in the start.
set prefix eco_rw_
set added {}
set touched [dict create]
set released [dict create]

proc touch {net} { dict set ::touched [$net getName] $net }

set declared [dict create]
proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {![string match $::prefix* $name] && ![dict exists $::declared $name]} {
            error "reset_window: the start has no net $name"
        }
        set net [odb::dbNet_create $::block $name]
    }
    touch $net
    return $net
}

proc inst_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "reset_window: the start has no cell $name" }
    return $inst
}

proc place_near {inst near} {
    $inst setLocation {*}[[inst_named $near] getLocation]
    $inst setPlacementStatus PLACED
    lappend ::added $inst
}

proc add_cell {master name near pins} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} { error "reset_window: no master $master" }
    if {[$::block findInst $name] ne "NULL"} { error "reset_window: $name exists already" }
    set inst [odb::dbInst_create $::block $cell_master $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "reset_window: $master has no pin $pin" }
        $iterm connect [net_named $net]
    }
    place_near $inst $near
    return $inst
}

# Move a pin to another net, and keep the old net for the sweep
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::released [$old getName] $old
        touch $old
    }
    $iterm connect $net
}

# Tie a pin high, unless a tie cell already holds it there through buffers
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc held_high {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_tiehi"} { return 1 }
        if {![string match sg13g2_buf_* $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set tie_count 0
proc tie_high {inst pin} {
    set old [[$inst findITerm $pin] getNet]
    if {$old ne "NULL" && [held_high $old]} return
    set net [net_named "$::prefix[$inst getName]_tie"]
    add_cell sg13g2_tiehi "$::prefix[$inst getName]_tiehi" [$inst getName] [list L_HI [$net getName]]
    reconnect $inst $pin $net
    incr ::tie_count
}

# Carry out the plan
set chain_report {}
set plan [open $::env(PLAN)]
while {[gets $plan line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set fields [lassign $line command]
    switch $command {
        net {
            dict set declared [lindex $fields 0] 1
        }
        cell {
            lassign $fields master name near pins
            add_cell $master $name $near $pins
        }
        register {
            lassign $fields name buddy scanned data q
            set neighbour [inst_named $buddy]
            set master [expr {$scanned ? "sg13g2_sdfrbpq_1" : "sg13g2_dfrbpq_1"}]
            set pins [list D $data CLK [[[$neighbour findITerm CLK] getNet] getName] Q $q]
            if {$scanned} {
                set scan_data [[$neighbour findITerm SCD] getNet]
                lappend pins SCE [[[$neighbour findITerm SCE] getNet] getName] SCD [$scan_data getName]
            }
            set flop [add_cell $master $name $buddy $pins]
            tie_high $flop RESET_B
            touch [[$neighbour findITerm CLK] getNet]
            if {$scanned} {
                reconnect $neighbour SCD [net_named $q]
                lappend chain_report "net [$scan_data getName] -> $name -> $buddy"
            }
        }
        input {
            lassign $fields name pin net
            reconnect [inst_named $name] $pin [net_named $net]
        }
        tie {
            lassign $fields name pin
            tie_high [inst_named $name] $pin
        }
        port {
            lassign $fields port root
            set bterm [$block findBTerm $port]
            set driver ""
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                error "reset_window: output $port has no output buffer"
            }
            reconnect $driver A [net_named $root]
        }
        default { error "reset_window: plan line not understood: $line" }
    }
}
close $plan

# Clock each new register from the nearest leaf with room
# The leaves of the start drive at most eight sinks, the fanout limit, so a
# new register takes the nearest leaf of its clock that has fewer.
set leaf_limit 8
set leaf_count 0
proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

foreach inst $added {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set leaf [$clock_pin getNet]
    if {[sinks $leaf] <= $leaf_limit} continue
    if {![regexp {^(?:eco_rw_)?clknet_leaf_\d+_(.*)$} [$leaf getName] -> root]} {
        error "reset_window: [$inst getName] is not clocked from a leaf"
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach net [$block getNets] {
        if {![regexp "^(?:eco_rw_)?clknet_leaf_\\d+_${root}\$" [$net getName]] || [sinks $net] >= $leaf_limit} continue
        lassign [[driver_of $net] getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > 100 * $dbu} {
        # Add a leaf beside the register, driven like its own leaf
        set leaf_driver [driver_of $leaf]
        set parent [[$leaf_driver findITerm A] getNet]
        set best [net_named "${prefix}clknet_leaf_[incr leaf_count]_$root"]
        add_cell [[$leaf_driver getMaster] getName] "${prefix}clkbuf_leaf_${leaf_count}_$root" [$inst getName] \
            [list A [$parent getName] X [$best getName]]
        touch $parent
        set best_distance 0
    }
    $clock_pin disconnect
    $clock_pin connect $best
    touch $best
    puts "reset_window: [$inst getName] clocked from [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}

# Find the logic that no longer drives anything
# It stays where it is, so that no placed cell of the start changes. A cell is
# dead when every load of its outputs is a dead cell's pin.
proc live_load {net dead} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $dead [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}

set dead [dict create]
set work [dict keys $released]
while {[llength $work]} {
    set work [lassign $work name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [live_load $net $dead]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [dict exists $dead [$driver getName]]} continue
    set master [[$driver getMaster] getName]
    if {[$driver isBlock] || [string match sg13g2_sdf* $master] || [string match sg13g2_dfrbp* $master] \
            || [string match *lgcp* $master] || [string match RM_* $master]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && [$iterm isOutputSignal] && $pin_net ne $net && [live_load $pin_net $dead]} { set busy 1 }
    }
    if {$busy} continue
    dict set dead [$driver getName] $master
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend work [[$iterm getNet] getName] }
    }
}
set removed [lmap {name master} $dead { list $name $master }]
puts "reset_window: [llength $added] cells added ($tie_count ties), [llength $removed] cells of the start left driving nothing"

# Legalise the new cells alone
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

# Buffer the nets that the new cones load beyond their limits
# Every cell of the start is kept as it is, so only buffers are added.
foreach inst $locked {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
}
set cells_before_repair [llength [$block getInsts]]
repair_design
foreach inst $locked { $inst setDoNotTouch 0 }
foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])] && [lsearch -exact $added $inst] < 0} {
        lappend added $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { touch [$iterm getNet] }
        }
    }
}
puts "reset_window: [expr {[llength [$block getInsts]] - $cells_before_repair}] buffers added by repair"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Join the new cells' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Check that nothing else moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && ([lindex $before($name) 1] ne [$inst getLocation] \
            || [lindex $before($name) 0] ne [[$inst getMaster] getName])} {
        incr moved
        puts "reset_window: $name moved or changed: $before($name) to [[$inst getMaster] getName] [$inst getLocation]"
    }
}
puts "reset_window: $moved cells of the start moved"
if {$moved} { error "reset_window: the new cells' legalisation moved $moved placed cells" }

# Note every routed wire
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
proc route_touched {touched results top_layer} {
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "reset_window: [dict size $touched] nets to route again"
    global_route -end_incremental
    set drc $results/reports/reset_window_drc.rpt
    detailed_route -output_drc $drc -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
    for {set round 1} {$round <= 3} {incr round} {
        set antennas [check_antennas -report_file $results/reports/reset_window_antenna.rpt]
        puts "reset_window: $antennas antenna violations after routing round $round"
        if {!$antennas} break
        repair_antennas sg13g2_antennanp -ratio_margin 10
        detailed_route -output_drc $drc -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
    }
    set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $drc]]]
    puts "reset_window: $markers router violations left"
    return $markers
}
set markers [route_touched $touched $results $top_layer]
extract $results/7_reset_window.spef
misses routed

# Size the new cones for the 133 MHz grade
# The new cells come from synthesis at its own wire estimate. The 133 MHz
# grade runs 0.5 ns shorter, so paths short of that margin are repaired on the
# extracted wires, with every cell of the start left as it is.
set grade_margin 0.5
if {[worst func_slow max] < $grade_margin} {
    foreach inst [$block getInsts] {
        set repaired_from([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[info exists before([$inst getName])]} { $inst setDoNotTouch 1 }
        if {[$inst getPlacementStatus] eq "PLACED" && [info exists before([$inst getName])]} {
            $inst setPlacementStatus LOCKED
            set relock([$inst getName]) 1
        }
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $grade_margin
    set kept {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)]} { $inst setDoNotTouch 0 }
        if {[info exists relock($name)]} {
            lappend kept $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED" && [info exists repaired_from($name)] \
                && [lindex $repaired_from($name) 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    detailed_placement
    foreach inst $kept { $inst setPlacementStatus PLACED }
    check_placement
    set retouched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists repaired_from($name)] && $repaired_from($name) eq \
                [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        if {![info exists before($name)] && [lsearch -exact $added $inst] < 0} { lappend added $inst }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set retouched [$net getName] $net }
        }
    }
    puts "reset_window: repair changed [expr {[llength [$block getInsts]] - [llength $kept]}] cells"
    set markers [route_touched $retouched $results $top_layer]
    extract $results/7_reset_window.spef
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr moved
        puts "reset_window: $name changed from $before($name) to [[$inst getMaster] getName] [$inst getLocation]"
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists status_before($name)] && $status_before($name) ne [$inst getPlacementStatus]} {
        incr moved
        puts "reset_window: $name changed from $status_before($name) to [$inst getPlacementStatus]"
    }
}
if {$moved} { error "reset_window: the timing repair changed $moved cells of the start" }

# Time the change on extracted wires
set found [misses eco]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/reset_window_electrical.txt
set electrical [regexp -all -line {VIOLATED} [exec cat $results/reports/reset_window_electrical.txt]]
puts "reset_window: $electrical slew, capacitance or fanout violations"

# Note the change
set report [open $results/reports/reset_window_cells.txt w]
puts $report "# Written by flow/reset_window.tcl: the cells added and the cells left driving nothing"
puts $report [format "%-64s %-18s %10s %10s" cell master x_um y_um]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $report [format "%-64s %-18s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report ""
puts $report "# [llength $removed] cells of the start left in place, driving nothing"
foreach line [lsort $removed] { puts $report "dead $line" }
puts $report ""
puts $report "# Scan chains: each new scanned register goes just ahead of its neighbour"
foreach line $chain_report { puts $report $line }
set rerouted {}
dict for {name signature} [wire_signatures] {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} { lappend rerouted $name }
}
puts "reset_window: [expr {[llength [$block getInsts]] - $start_cells}] cells net, [llength $rerouted] nets rerouted"
puts $report ""
puts $report "# [llength $rerouted] nets rerouted"
foreach name [lsort $rerouted] { puts $report "rerouted $name" }
close $report
write_db $results/7_reset_window.odb
if {$markers || [llength $found] || $electrical} { exit 1 }
