# Floorplan

set results $::env(RESULTS)
source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/views.tcl
set_thread_count $::env(THREADS)

# Read the netlist
read_lefs
read_libs
read_verilog $results/synth.v
link_design $design
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

proc macro_instances {masters pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $masters && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} { error "floorplan: $message" }
}

proc make_core {die core} {
    initialize_floorplan -site $::site -die_area $die -core_area $core
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1
    make_tracks TopMetal2
}

if {$design eq "bp_partition"} {
    # Find the view SRAMs by pair and parity
    set srams [macro_instances $macro_masters $sram_instance_pattern]
    require {[llength $srams] == 4} "expected 4 view SRAMs under $sram_instance_pattern, found [llength $srams]"
    foreach inst $srams {
        set words [regexp -all -inline {[a-z0-9]+} [string tolower [$inst getName]]]
        set pair ""
        set parity ""
        foreach word $words next [lrange $words 1 end] {
            if {$word in {even odd}} { set parity $word }
            if {$word in {a b}} { set pair $word }
            if {[regexp {^pair([ab01])$} $word -> which]} { set pair $which }
            if {$word eq "pair" && $next in {a b 0 1}} { set pair $next }
        }
        require {$pair ne "" && $parity ne ""} "no pair or parity in the name [$inst getName]"
        set pair [string map {0 A 1 B a A b B} $pair]
        require {![info exists sram($pair,$parity)]} "two SRAMs for pair $pair $parity"
        set sram($pair,$parity) $inst
        puts "floorplan: [$inst getName] is $pair-$parity"
    }
    set master [[lindex $srams 0] getMaster]
    set sram_width [um [$master getWidth]]
    set sram_height [um [$master getHeight]]

    # Stack SRAMs and logic rows from the south edge
    set core_lx $core_margin_x
    set core_ly $core_margin_y
    set y $core_ly
    foreach item $floor_stack {
        if {[lindex $item 0] eq "sram"} {
            lassign $item - pair parity orient
            set place($pair,$parity) [list $y $orient]
            set y [expr {$y + $sram_height}]
        } else {
            set row [lindex $item 1]
            set logic_row($row) [list $y [expr {$y + $logic_row_height($row)}]]
            set y [expr {$y + $logic_row_height($row)}]
        }
    }
    set core_ux [snap [expr {$core_lx + $sram_width + $macro_halo_x + $side_strip_width}] $site_width]
    set core_uy [expr {$core_ly + [snap [expr {$y - $core_ly}] $row_height]}]
    set die_ux [expr {$core_ux + $core_margin_x}]
    set die_uy [expr {$core_uy + $core_margin_y}]
    set strip_lx [expr {$core_lx + $sram_width + $macro_halo_x}]

    make_core [list 0 0 $die_ux $die_uy] [list $core_lx $core_ly $core_ux $core_uy]

    # Place the SRAMs flush with the west edge of the core
    foreach key [array names sram] {
        lassign $place($key) y orient
        place_macro -macro_name [$sram($key) getName] -location [list $core_lx $y] -orientation $orient -exact
    }
    cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

    # Keep the side strip between the rows open for the vertical buses
    set channel_ly [lindex $logic_row(B) 1]
    set channel_uy [lindex $logic_row(A) 0]
    create_blockage -region [list $strip_lx $channel_ly $core_ux $channel_uy] \
        -max_density [expr {int($strip_channel_density * 100)}]

    # Pin regions
    set pin_span(west,A) [list left [lindex $logic_row(A) 0] [lindex $logic_row(A) 1]]
    set pin_span(east,B) [list right [lindex $logic_row(B) 0] [lindex $logic_row(B) 1]]
    set pin_span(north,strip) [list top $strip_lx $core_ux]
} else {
    # Partitions along the south edge
    set part_master [[ord::get_db] findMaster bp_partition]
    require {$part_master ne "NULL"} "no view of bp_partition"
    set part_width [um [$part_master getWidth]]
    set part_height [um [$part_master getHeight]]
    set parts [macro_instances bp_partition u_part*]
    require {[llength $parts] == 4} "expected 4 partitions, found [llength $parts]"

    set core_lx $core_margin_x
    set core_ly $core_margin_y
    set part_row_width [expr {4 * $part_width + 3 * $part_gap}]
    set core_ux [snap [expr {$core_lx + 2 * $side_margin + $part_row_width}] $site_width]
    set strip_ly [snap [expr {$core_ly + $part_height + $strip_gap}] $row_height]
    set core_uy [expr {$strip_ly + [snap $strip_height $row_height]}]
    set die_ux [expr {$core_ux + $core_margin_x}]
    set die_uy [expr {$core_uy + $core_margin_y}]

    make_core [list 0 0 $die_ux $die_uy] [list $core_lx $core_ly $core_ux $core_uy]

    # Place the partitions west to east
    # Step by a whole number of sites no longer than a partition and its gap, so
    # that no channel grows past the gap when positions are snapped to sites.
    set part_pitch [expr {floor(($part_width + $part_gap) / $site_width + 1e-9) * $site_width}]
    set part_x0 [snap [expr {$core_lx + $side_margin}] $site_width]
    foreach inst $parts {
        regexp {u_part(\d)} [$inst getName] -> index
        set part_x($index) [expr {$part_x0 + $index * $part_pitch}]
        place_macro -macro_name [$inst getName] -location [list $part_x($index) $core_ly] -orientation R0 -exact
    }

    # Place the band banks along the north edge, bank 0 westmost
    set banks [macro_instances [list $bank_master] $bank_instance_pattern]
    require {[llength $banks] == 4} "expected 4 band banks under $bank_instance_pattern, found [llength $banks]"
    set bank_cell [[lindex $banks 0] getMaster]
    set bank_width [um [$bank_cell getWidth]]
    set bank_height [um [$bank_cell getHeight]]
    set bank_y [expr {$core_uy - $bank_height}]
    set x [expr {$core_ux - $bank_east_margin - 4 * $bank_width - 3 * $bank_gap}]
    set bank_lx $x
    foreach inst [lsort -command {apply {{a b} {
            regexp {(\d+)[^\d]*$} [$a getName] -> i; regexp {(\d+)[^\d]*$} [$b getName] -> j; expr {$i - $j}}}} $banks] {
        puts [format "floorplan: bank %s at x %.2f" [$inst getName] $x]
        place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $bank_y] -orientation R0 -exact
        set x [expr {$x + $bank_width + $bank_gap}]
    }

    # Place the cosine table on the south edge of the strip, facing north
    set cosine [macro_instances [list $cosine_master] $cosine_instance_pattern]
    require {[llength $cosine] == 1} "expected one cosine table under $cosine_instance_pattern"
    set x [snap [expr {$part_x($cosine_partition) + $cosine_offset}] $site_width]
    place_macro -macro_name [[lindex $cosine 0] getName] -location [list $x [expr {$strip_ly + $macro_halo_y}]] -orientation MX -exact

    # Keep rows only in the strip, so that channels and margins stay plain
    cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] < $strip_ly * $dbu} { odb::dbRow_destroy $row }
    }

    set pin_span(west,strip) [list left $strip_ly $core_uy]
    set pin_span(east,strip) [list right $strip_ly $core_uy]
    set pin_span(north,west) [list top $core_lx [expr {$bank_lx - $macro_halo_x}]]

    # Find the span of each partition's north pins
    set north_low Inf
    set north_high -Inf
    foreach mterm [$part_master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box yMax] == [$part_master getHeight]} {
                    set north_low [expr {min($north_low, [um [$box xMin]])}]
                    set north_high [expr {max($north_high, [um [$box xMax]])}]
                }
            }
        }
    }
    foreach index [array names part_x] {
        set pin_span(north,part$index) [list top [expr {$part_x($index) + $north_low}] [expr {$part_x($index) + $north_high}]]
    }
}

# Place pins by group, the last group taking the rest
set taken {}
set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { lappend signal_ports [$bterm getName] }
}
foreach group $pin_groups {
    lassign $group side span patterns
    set names {}
    foreach name $signal_ports {
        if {$name in $taken} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    lassign $pin_span($side,$span) edge low high
    set region [format %s:%.2f-%.2f $edge $low $high]
    puts "floorplan: [llength $names] pins on $region"
    set_io_pin_constraint -pin_names $names -region $region
    lappend taken {*}$names
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance 1 -min_distance_in_tracks -corner_avoidance 0

# Report the outline
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}] }
}
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_ux $die_uy [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
puts [format "floorplan: placeable %.0f um2, cells %.0f um2, utilisation %.1f%% before scan and repair" \
    $row_area $cell_area [expr {100 * $cell_area / $row_area}]]

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
