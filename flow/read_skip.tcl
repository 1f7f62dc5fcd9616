# Read skip ECO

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
    foreach lib $corner_libs($corner) { read_liberty $lib }
}

# Start from the routed 1.2 layout before fill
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

proc worst_to {pins scene side} {
    with_output_to_variable text { report_checks -to $pins -path_delay $side -scenes $scene -format slack_only -digits 4 }
    return [slack_of $text]
}

proc misses {label} {
    set found {}
    foreach {scene side} {func_slow max shift_slow max func_fast max shift_fast max \
            func_slow min shift_slow min func_fast min shift_fast min} {
        set slack [worst $scene $side]
        puts "read_skip: $label $scene [expr {$side eq "max" ? "setup" : "hold"}] worst slack $slack ns"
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
}

# Query helpers
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc driver_inst {net what} {
    if {$net eq "NULL"} { error "read_skip: $what has no net" }
    set driver [net_driver $net]
    if {$driver eq ""} { error "read_skip: net [$net getName] of $what has no cell driver" }
    return [$driver getInst]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "read_skip: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

# Find the register behind a macro pin, through repair buffers
proc register_of {net what} {
    set inst [driver_inst $net $what]
    while {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set inst [driver_inst [pin_net $inst A] "[$inst getName]/A"]
    }
    return $inst
}

proc is_flop {inst} { string match sg13g2_sdf* [[$inst getMaster] getName] }

proc location_um {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Find every view SRAM and its request registers
# The address and write enable registers drive the macro's pins directly, and
# request_men drives the enable gate of release 1.2, whose output is A_MEN.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != $::env(SRAM_COUNT)} {
    error "read_skip: found [llength $macros] view SRAM macros, expected $::env(SRAM_COUNT)"
}

set wrappers {}
foreach macro $macros {
    set base [regsub {\.u_macro$} [$macro getName] {}]
    if {$base eq [$macro getName]} { error "read_skip: [$macro getName] is not a wrapper's u_macro" }
    set gate [driver_inst [[$macro findITerm A_MEN] getNet] "[$macro getName]/A_MEN"]
    if {[[$gate getMaster] getName] ne "sg13g2_nor2b_1"} {
        error "read_skip: A_MEN of [$macro getName] comes from [$gate getName], not the 1.2 gate"
    }
    set men_flop [register_of [pin_net $gate B_N] "[$gate getName]/B_N"]
    set wen_flop [register_of [[$macro findITerm A_WEN] getNet] "[$macro getName]/A_WEN"]
    set addr_flops {}
    for {set bit 0} {$bit < 9} {incr bit} {
        lappend addr_flops [register_of [[$macro findITerm "A_ADDR\[$bit\]"] getNet] "[$macro getName]/A_ADDR\[$bit\]"]
    }
    foreach flop [list $men_flop $wen_flop {*}$addr_flops] {
        if {![is_flop $flop]} { error "read_skip: [$flop getName] is not a request register" }
        if {[string first "$base.request_" [$flop getName]] != 0} {
            error "read_skip: [$flop getName] is not a request register of $base"
        }
    }
    lappend wrappers [dict create base $base macro $macro gate $gate men $men_flop wen $wen_flop addr $addr_flops]
    puts "read_skip: $base: enable gate [$gate getName], request registers [$men_flop getName], [$wen_flop getName] and 9 address bits"
}

# Report the new paths' start: setup into the address registers, which the
# compare extends, and the enable pins' half-cycle paths
proc path_slack {label} {
    foreach wrapper $::wrappers {
        set macro [dict get $wrapper macro]
        set addr_d [lmap flop [dict get $wrapper addr] { get_pins [$flop getName]/D }]
        set men_pin [get_pins [$macro getName]/A_MEN]
        set line "read_skip: $label [dict get $wrapper base]:"
        append line " address D setup [worst_to $addr_d func_slow max]"
        set skip [$::block findInst "[dict get $wrapper base].request_skip\$_DFF_P_"]
        if {$skip ne "NULL"} {
            set skip_d [get_pins [$skip getName]/D]
            append line ", request_skip D setup [worst_to $skip_d func_slow max] hold [worst_to $skip_d func_fast min]"
        }
        append line ", A_MEN setup [worst_to $men_pin func_slow max] hold [worst_to $men_pin func_fast min] ns"
        puts $line
    }
}
path_slack start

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

# Add a cell at a place, with its pins joined to nets
# Pins are given as a list of pin and net pairs.
set added {}
set touched {}
proc add_cell {master name x y pins} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} { error "read_skip: no master $master" }
    if {[$::block findInst $name] ne "NULL"} { error "read_skip: $name exists already" }
    set inst [odb::dbInst_create $::block $cell_master $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "read_skip: $master has no pin $pin" }
        $iterm connect $net
        dict set ::touched [$net getName] $net
    }
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "read_skip: net $name exists already" }
    set net [odb::dbNet_create $::block $name]
    dict set ::touched $name $net
    return $net
}

proc mean_place {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [location_um $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# Build each wrapper's skip logic
set report [open $results/reports/read_skip_cells.txt w]
puts $report "# Written by flow/read_skip.tcl: the cells added for each view SRAM"
set chain_report {}
foreach wrapper $wrappers {
    set base [dict get $wrapper base]
    set macro [dict get $wrapper macro]
    set gate [dict get $wrapper gate]
    set men_flop [dict get $wrapper men]
    set wen_flop [dict get $wrapper wen]
    set addr_flops [dict get $wrapper addr]

    set men [pin_net $men_flop D]
    set request_men [pin_net $men_flop Q]
    set wen [pin_net $wen_flop D]
    set request_wen [pin_net $wen_flop Q]
    foreach net [list $men $request_men $wen $request_wen] { dict set touched [$net getName] $net }

    lassign [mean_place [list $men_flop $wen_flop {*}$addr_flops]] cx cy

    # Bit compare beside each address register
    set differs {}
    for {set bit 0} {$bit < 9} {incr bit} {
        set flop [lindex $addr_flops $bit]
        lassign [location_um $flop] x y
        set net [new_net [format {%s.skip_differs\[%d\]} $base $bit]]
        add_cell sg13g2_xor2_1 [format {%s.skip_xor\[%d\]} $base $bit] $x $y \
            [list A [pin_net $flop D] B [pin_net $flop Q] X $net]
        lappend differs $net
    }
    # Equal in each group of three bits
    set equal {}
    for {set group 0} {$group < 3} {incr group} {
        set net [new_net [format {%s.skip_equal\[%d\]} $base $group]]
        add_cell sg13g2_nor3_1 [format {%s.skip_nor3\[%d\]} $base $group] $cx $cy \
            [list A [lindex $differs [expr {3 * $group}]] B [lindex $differs [expr {3 * $group + 1}]] \
                C [lindex $differs [expr {3 * $group + 2}]] Y $net]
        lappend equal $net
    }
    set reads [new_net "$base.skip_reads"]
    add_cell sg13g2_nor2_1 "$base.skip_reads_gate" $cx $cy [list A $wen B $request_wen Y $reads]
    set not_equal [new_net "$base.skip_not_equal"]
    add_cell sg13g2_nand3_1 "$base.skip_nand3_equal" $cx $cy \
        [list A [lindex $equal 0] B [lindex $equal 1] C [lindex $equal 2] Y $not_equal]
    set not_held [new_net "$base.skip_not_held"]
    add_cell sg13g2_nand3_1 "$base.skip_nand3_held" $cx $cy [list A $reads B $men C $request_men Y $not_held]
    set next_skip [new_net "$base.skip_next"]
    add_cell sg13g2_nor2_1 "$base.skip_next_gate" $cx $cy [list A $not_equal B $not_held Y $next_skip]

    # The register, clocked and reset-tied like request_men, and just ahead of
    # it in its scan chain
    set clock [pin_net $men_flop CLK]
    set reset [pin_net $men_flop RESET_B]
    set scan_enable [pin_net $men_flop SCE]
    set scan_data [pin_net $men_flop SCD]
    set request_skip [new_net "$base.request_skip"]
    lassign [location_um $men_flop] fx fy
    set skip_flop [add_cell sg13g2_sdfrbpq_1 "$base.request_skip\$_DFF_P_" $fx $fy \
        [list D $next_skip SCD $scan_data SCE $scan_enable CLK $clock RESET_B $reset Q $request_skip]]
    [$men_flop findITerm SCD] disconnect
    [$men_flop findITerm SCD] connect $request_skip
    lappend chain_report "$base: net [$scan_data getName] -> [$skip_flop getName] -> [$men_flop getName]"

    # Take the skip out of the macro's enable
    set enable [$macro findITerm A_MEN]
    set gated [$enable getNet]
    set read_enable [new_net "$base.macro_read_men"]
    $enable disconnect
    $enable connect $read_enable
    lassign [location_um $gate] gx gy
    add_cell sg13g2_nor2b_1 "$base.skip_gate" $gx $gy [list A $request_skip B_N $gated Y $read_enable]
    dict set touched [$gated getName] $gated
    dict set touched [$request_men getName] $request_men
}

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

# Join the new cells' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Check that nothing else moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 1] ne [$inst getLocation]} { incr moved }
}
puts "read_skip: $moved cells of the start moved"
if {$moved} { error "read_skip: the new cells' legalisation moved $moved placed cells" }

# Note where each cell went
puts $report [format "%-56s %-16s %10s %10s" cell master x_um y_um]
foreach inst $added {
    lassign [location_um $inst] x y
    puts $report [format "%-56s %-16s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
puts $report ""
puts $report "# Scan chains: each new register goes just ahead of request_men"
foreach line $chain_report { puts $report $line }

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
proc reroute {touched results top_layer} {
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "read_skip: [dict size $touched] nets to route again"
    global_route -end_incremental
    set drc $results/reports/read_skip_drc.rpt
    detailed_route -output_drc $drc -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
    for {set round 1} {$round <= 3} {incr round} {
        set antennas [check_antennas -report_file $results/reports/read_skip_antenna.rpt]
        puts "read_skip: $antennas antenna violations after routing round $round"
        if {!$antennas} break
        repair_antennas sg13g2_antennanp -ratio_margin 10
        detailed_route -output_drc $drc -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
    }
    set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $drc]]]
    puts "read_skip: $markers router violations left"
    return $markers
}
set markers [reroute $touched $results $top_layer]

# Time the change on extracted wires
extract $results/7_read_skip.spef
set found [misses eco]
path_slack eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/read_skip_electrical.txt
set electrical [regexp -all -line {VIOLATED} [exec cat $results/reports/read_skip_electrical.txt]]
puts "read_skip: $electrical slew, capacitance or fanout violations"
if {[llength $found] || $electrical} {
    puts "read_skip: misses after the change: $found, $electrical electrical violations"
}

# Count the change
set added_count [expr {[llength [$block getInsts]] - $start_cells}]
puts "read_skip: $added_count cells added for [llength $macros] view SRAMs"
set rerouted {}
dict for {name signature} [wire_signatures] {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} { lappend rerouted $name }
}
set neighbours [lmap name $rerouted { expr {[dict exists $touched $name] ? [continue] : $name} }]
puts "read_skip: [llength $rerouted] nets rerouted, [llength $neighbours] of them next to the touched nets"
puts $report ""
puts $report "# [llength $rerouted] nets rerouted: [dict size $touched] touched, [llength $neighbours] moved by the router"
foreach name [lsort $rerouted] {
    puts $report "[expr {[dict exists $touched $name] ? "touched" : "neighbour"}] $name"
}
close $report
write_db $results/7_read_skip.odb
if {$markers || [llength $found] || $electrical} { exit 1 }
