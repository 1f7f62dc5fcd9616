# Timing ECO on the routed design

set results $::env(RESULTS)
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
read_db $results/7_route.odb

# Define the fast scenes behind the built tree
# The slow scenes follow once the port budgets have their reference.
read_constraints
foreach mode {func shift} {
    define_scene ${mode}_fast -mode $mode -liberty $corner_libs(fast)
}
set_wire_models
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}

# Crowd the lower layers less, as in routing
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

# Time on extracted wires
set spef $results/7_eco_in.spef
set diode sg13g2_antennanp

proc extract {spef} {
    extract_wires
    write_spef $spef
    read_corner_spefs $spef {slow fast}
}

proc worst {scene side} {
    with_output_to_variable text { report_checks -path_delay $side -scenes $scene -format slack_only -digits 4 }
    set worst 1e9
    foreach {match value} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
        set worst [expr {min($worst, $value)}]
    }
    return $worst
}

proc misses {} {
    set found {}
    foreach {scene side} {func_slow max shift_slow max func_fast min shift_fast min func_slow min} {
        set slack [worst $scene $side]
        puts "eco: $scene [expr {$side eq "max" ? "setup" : "hold"}] worst slack $slack ns"
        set floor [expr {$side eq "max" ? 0.0 : $::eco_hold_margin}]
        if {$slack < $floor} { lappend found $scene $side }
    }
    return $found
}

# Pick the port budgets' reference at the fast corner
# With the slow scenes loaded too, the register picked is the one nearest the
# mean at both corners. Sign-off times each corner on its own, and its pick at
# the fast corner read the APB outputs' hold in mode shift 0.045 ns worse.
extract_wires
write_spef $spef
read_corner_spefs $spef {fast}
read_constraints
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $corner_libs(slow)
}
read_corner_spefs $spef {slow fast}

# Check the routed design
set found [misses]
if {![llength $found]} {
    puts "eco: timing is met, the routed design passes unchanged"
    write_db $results/7_eco.odb
    exit 0
}

# Note every cell before the repair
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on extracted wires
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin $eco_hold_margin

# Legalise the changed cells only
set changed {}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
puts "eco: [llength $changed] new or resized cells"

# Reroute the nets of changed and moved cells
# The router keeps the old wires of a net whose pins moved, so they are
# destroyed here and the net is routed afresh.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] \
            && [lindex $before($name) 1] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changes
set report $results/reports/7_eco_drc.rpt
detailed_route -output_drc $report -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $results/reports/7_eco_antenna.rpt]
    puts "eco: $antennas antenna violations after routing round $round"
    if {!$antennas} break
    repair_antennas $diode -ratio_margin 10
    detailed_route -output_drc $report -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
}
set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $report]]]
puts "eco: $markers router violations left"
check_placement

write_db $results/7_eco.odb
write_def $results/7_eco.def

# Time the result
extract $results/7_eco.spef
misses
if {$markers} { exit 1 }
