# Grid ECO of the top

set results $::env(RESULTS)
file mkdir $results/reports
read_db $::env(START_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
# Read the strap width, given in um
set strap_width [expr {round($::env(STRAP_WIDTH) * $dbu)}]
set strap_layer [$tech findLayer TopMetal2]
set below_layer [$tech findLayer TopMetal1]
set cut_layer [$tech findLayer TopVia2]
set grid [$tech getManufacturingGrid]
if {$strap_width % (2 * $grid)} { error "STRAP_WIDTH must be an even number of manufacturing grid steps" }

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# TopVia2 rules of the technology LEF, read from its generate rule
set rule [$tech findViaGenerateRule viaTop2Array]
if {$rule eq "NULL"} { error "the technology LEF has no viaTop2Array rule" }
for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
    set layer_rule [$rule getViaLayerRule $index]
    set name [[$layer_rule getLayer] getName]
    if {$name eq "TopVia2"} {
        set cut_rect [$layer_rule getRect]
        set cut_size [expr {[$cut_rect xMax] - [$cut_rect xMin]}]
        set cut_pitch [lindex [$layer_rule getSpacing] 0]
    } else {
        set enclosure($name) [lindex [$layer_rule getEnclosure] 0]
    }
}
foreach name {cut_size cut_pitch enclosure(TopMetal1) enclosure(TopMetal2)} {
    if {![info exists $name]} { error "viaTop2Array gives no $name" }
}
set min_side [expr {$cut_size + 2 * max($enclosure(TopMetal1), $enclosure(TopMetal2))}]
puts "wide_grid: TopVia2 cut [um $cut_size] um at a pitch of [um $cut_pitch] um, enclosure [um $enclosure(TopMetal1)] um\
    below and [um $enclosure(TopMetal2)] um above; strap width [um $strap_width] um"

# Count what the stage must leave alone
proc layer_census {block} {
    set census [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    set key "$name via none"
                    foreach shape [$via getBoxes] {
                        if {[[$shape getTechLayer] getType] eq "CUT"} {
                            set key "$name via [[$shape getTechLayer] getName]"
                            break
                        }
                    }
                    lassign [$box getViaXY] x y
                    dict lappend census $key "[$via getName] $x $y"
                } else {
                    dict lappend census "$name wire [[$box getTechLayer] getName]" \
                        "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
    }
    return $census
}

proc signal_census {block} {
    set census [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        dict set census [$net getName] [expr {$wire eq "NULL" ? "" : [$wire getLength]}]
    }
    return $census
}

proc cell_census {block} {
    set census [dict create]
    foreach inst [$block getInsts] {
        dict set census [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $census
}

set before_special [layer_census $block]
set before_signal [signal_census $block]
set before_cells [cell_census $block]

# Remove the TopMetal2 straps and the TopVia2 vias of each supply net
array set straps {}
set removed_vias 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }
    set swires [$net getSWires]
    if {[llength $swires] != 1} { error "$net_name has [llength $swires] special wires, not one" }
    set swire($net_name) [lindex $swires 0]
    set doomed {}
    foreach box [$swire($net_name) getWires] {
        if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            foreach shape [$via getBoxes] {
                if {[$shape getTechLayer] eq $cut_layer} {
                    lappend doomed $box
                    incr removed_vias
                    break
                }
            }
        } elseif {[$box getTechLayer] eq $strap_layer} {
            if {[$box getDX] <= [$box getDY]} { error "a TopMetal2 shape of $net_name does not run along x" }
            if {[$box getWireShapeType] ne "STRIPE"} { error "a TopMetal2 shape of $net_name is not a strap" }
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            if {([$box yMin] + [$box yMax]) % 2} { error "a TopMetal2 strap of $net_name is off the grid" }
            lappend straps($net_name) [list $centre [$box xMin] [$box xMax] [expr {[$box yMax] - [$box yMin]}]]
            lappend doomed $box
        }
    }
    if {![llength $straps($net_name)]} { error "$net_name has no TopMetal2 strap" }
    foreach box $doomed { odb::dbSBox_destroy $box }
    set straps($net_name) [lsort -integer -index 0 $straps($net_name)]
    set widths [lsort -unique [lmap strap $straps($net_name) {um [lindex $strap 3]}]]
    puts "wide_grid: $net_name: removed [llength $straps($net_name)] TopMetal2 straps (width $widths um)"
}
puts "wide_grid: removed $removed_vias TopVia2 vias"

# The straps' pitch must be kept: alternate nets, one pitch apart
set centres {}
foreach net_name {VDD VSS} {
    foreach strap $straps($net_name) { lappend centres [list [lindex $strap 0] $net_name] }
}
set centres [lsort -integer -index 0 $centres]
for {set index 1} {$index < [llength $centres]} {incr index} {
    lassign [lindex $centres [expr {$index - 1}]] y0 net0
    lassign [lindex $centres $index] y1 net1
    if {$net0 eq $net1} { error "two straps of $net0 lie next to each other at y [um $y0] and [um $y1]" }
    lappend gaps [expr {$y1 - $y0}]
}
set gaps [lsort -unique $gaps]
if {[llength $gaps] != 1} { error "the straps are not evenly spaced: [lmap gap $gaps {um $gap}] um" }
set space [expr {$gaps - $strap_width}]
puts "wide_grid: straps every [um $gaps] um, [um $space] um apart at the new width"

# Draw each strap from outline to outline
foreach net_name {VDD VSS} {
    foreach strap $straps($net_name) {
        set centre [lindex $strap 0]
        set y0 [expr {$centre - $strap_width / 2}]
        set y1 [expr {$centre + $strap_width / 2}]
        if {$y0 < [$die yMin] || $y1 > [$die yMax]} { error "a $net_name strap at y [um $centre] would leave the outline" }
        odb::dbSBox_create $swire($net_name) $strap_layer [$die xMin] $y0 [$die xMax] $y1 STRIPE
        lappend new_straps($net_name) [list [$die xMin] $y0 [$die xMax] $y1]
    }
}

# Each supply pin takes its strap's new shape
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set ports [$net getBTerms]
    if {[llength $ports] != 1} { error "$net_name has [llength $ports] block pins, not one" }
    set port [lindex $ports 0]
    set old {}
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] ne $strap_layer} { error "a pin of $net_name lies on [[$box getTechLayer] getName]" }
            lappend old [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
    }
    set old [lsort -integer $old]
    set want [lmap strap $straps($net_name) {lindex $strap 0}]
    if {$old ne $want} { error "the pins of $net_name do not lie on its straps" }
    set pin [odb::dbBPin_create $port]
    $pin setPlacementStatus $status
    foreach shape $new_straps($net_name) {
        odb::dbBox_create $pin $strap_layer {*}$shape
    }
    puts "wide_grid: $net_name: [llength $new_straps($net_name)] pin shapes from x [um [$die xMin]] to [um [$die xMax]] um"
}

# TopMetal1 shapes of each net that the straps can drop vias on
# The top's own TopMetal1 straps, and the partitions' TopMetal1 supply pins.
proc below_shapes {block net_name layer} {
    set shapes {}
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] top]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry shape_layer rect
            if {$shape_layer ne $layer} continue
            lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$inst getName]]
        }
    }
    return $shapes
}

# One via definition for each size of crossing
# The cuts sit on the rule's pitch in the middle of the crossing. TopMetal1's
# shape fills the crossing across its width and TopMetal2's along its
# height, as the grid generator drew them, so the via adds no metal outside
# the crossing.
proc crossing_via {width height} {
    global block tech cut_size cut_pitch enclosure grid below_layer cut_layer strap_layer rule
    set columns [expr {($width - 2 * $enclosure(TopMetal1) - $cut_size) / $cut_pitch + 1}]
    set rows [expr {($height - 2 * $enclosure(TopMetal2) - $cut_size) / $cut_pitch + 1}]
    set spacing [expr {$cut_pitch - $cut_size}]
    set array_x [expr {$columns * $cut_size + ($columns - 1) * $spacing}]
    set array_y [expr {$rows * $cut_size + ($rows - 1) * $spacing}]
    # Enclosures on the manufacturing grid, inside the crossing
    set below_x [expr {(($width - $array_x) / 2) / $grid * $grid}]
    set above_y [expr {(($height - $array_y) / 2) / $grid * $grid}]
    set below_y $enclosure(TopMetal1)
    set above_x $enclosure(TopMetal2)
    if {$below_x < $enclosure(TopMetal1) || $above_y < $enclosure(TopMetal2)} {
        error "a crossing of $width by $height has no room for its enclosure"
    }
    set name "via6_7_${width}_${height}_${rows}_${columns}_${cut_pitch}_${cut_pitch}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        $via setViaGenerateRule $rule
        set params [odb::dbViaParams]
        $params setBottomLayer $below_layer
        $params setCutLayer $cut_layer
        $params setTopLayer $strap_layer
        $params setXCutSize $cut_size
        $params setYCutSize $cut_size
        $params setXCutSpacing $spacing
        $params setYCutSpacing $spacing
        $params setXBottomEnclosure $below_x
        $params setYBottomEnclosure $below_y
        $params setXTopEnclosure $above_x
        $params setYTopEnclosure $above_y
        $params setNumCutRows $rows
        $params setNumCutCols $columns
        $via setViaParams $params
    }
    return [list $via [expr {$rows * $columns}]]
}

# Drop a via array at every crossing
set added_vias 0
set added_cuts 0
set skipped {}
foreach net_name {VDD VSS} {
    set shapes [below_shapes $block $net_name $below_layer]
    foreach strap $new_straps($net_name) {
        lassign $strap sx0 sy0 sx1 sy1
        foreach shape $shapes {
            lassign $shape bx0 by0 bx1 by1 owner
            set x0 [expr {max($sx0, $bx0)}]
            set x1 [expr {min($sx1, $bx1)}]
            set y0 [expr {max($sy0, $by0)}]
            set y1 [expr {min($sy1, $by1)}]
            if {$x1 <= $x0 || $y1 <= $y0} continue
            # A crossing on the manufacturing grid, centred on an even step
            set x0 [expr {($x0 + $grid - 1) / $grid * $grid}]
            set y0 [expr {($y0 + $grid - 1) / $grid * $grid}]
            set x1 [expr {$x1 / $grid * $grid}]
            set y1 [expr {$y1 / $grid * $grid}]
            if {(($x1 - $x0) / $grid) % 2} { incr x1 -$grid }
            if {(($y1 - $y0) / $grid) % 2} { incr y1 -$grid }
            if {$x1 - $x0 < $min_side || $y1 - $y0 < $min_side} {
                lappend skipped "$net_name $owner ([um $x0] [um $y0] [um $x1] [um $y1])"
                continue
            }
            lassign [crossing_via [expr {$x1 - $x0}] [expr {$y1 - $y0}]] via cuts
            set box [odb::dbSBox_create $swire($net_name) $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE]
            incr added_vias
            incr added_cuts $cuts
            dict incr per_owner [expr {$owner eq "top" ? "top" : "partition"}]
        }
    }
}
puts "wide_grid: added $added_vias TopVia2 arrays with $added_cuts cuts ([dict get $per_owner top] on the top's\
    TopMetal1 straps, [dict get $per_owner partition] on the partitions' pins)"
foreach entry $skipped { puts "wide_grid: crossing too small for a via: $entry" }

# Nothing else may have changed
set after_special [layer_census $block]
set after_signal [signal_census $block]
set after_cells [cell_census $block]
set problems 0
if {$before_cells ne $after_cells} {
    puts "wide_grid: FAIL: cells differ from the start"
    incr problems
}
if {$before_signal ne $after_signal} {
    puts "wide_grid: FAIL: signal wires differ from the start"
    incr problems
}
foreach key [lsort -unique [concat [dict keys $before_special] [dict keys $after_special]]] {
    if {[regexp { (wire TopMetal2|via TopVia2)$} $key]} continue
    set old [expr {[dict exists $before_special $key] ? [lsort [dict get $before_special $key]] : {}}]
    set new [expr {[dict exists $after_special $key] ? [lsort [dict get $after_special $key]] : {}}]
    if {$old ne $new} {
        puts "wide_grid: FAIL: special wires of $key differ from the start"
        incr problems
    }
}
set report [open $results/reports/wide_grid.txt w]
puts $report "straps VDD [llength $new_straps(VDD)] VSS [llength $new_straps(VSS)] width [um $strap_width] um"
puts $report "TopVia2 removed $removed_vias added $added_vias cuts $added_cuts"
puts $report "crossings too small for a via [llength $skipped]"
puts $report "cells changed [expr {$before_cells ne $after_cells}] signal nets changed [expr {$before_signal ne $after_signal}]"
close $report
if {$problems} { exit 1 }
write_db $results/7_wide_grid.odb
