# Supply shapes of a layout

set odb $::env(ODB)
set out_file $::env(OUT)
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set out [open $out_file.tmp w]
puts $out "# supply shapes of $odb"

proc um {value} {
    global dbu
    return [format %.4f [expr {$value / $dbu}]]
}

proc box_line {box} {
    return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Layers of a via's own definition: its cut count and the layers it joins
proc via_layers {boxes} {
    set cuts 0
    set cut_layer ""
    set routing {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
            incr cuts
            set cut_layer [$layer getName]
        } elseif {[$layer getType] eq "ROUTING"} {
            set name [$layer getName]
            if {$name ni $routing} { lappend routing $name }
        }
    }
    return [list $cuts $cut_layer $routing]
}

puts $out "die [box_line [$block getDieArea]]"
set counts [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "Error: no net $net_name in $odb"
        exit 1
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL"} {
                    set name [$via getName]
                } else {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        puts "Error: a via of $net_name at [$box getViaXY] has no definition"
                        exit 1
                    }
                    set name [$via getName]
                }
                lassign [via_layers [$via getBoxes]] cuts cut_layer routing
                if {$cuts == 0 || [llength $routing] != 2} {
                    puts "Error: via $name of $net_name has $cuts cuts and routing layers {$routing}"
                    exit 1
                }
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                lassign [$box getViaXY] x y
                puts $out "via $net_name [um $x] [um $y] $name $bottom $cut_layer $top $cuts"
                dict incr counts via
            } else {
                puts $out "wire $net_name [[$box getTechLayer] getName] [box_line $box] [$box getWireShapeType]"
                dict incr counts wire
            }
        }
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                puts $out "pin $net_name [[$box getTechLayer] getName] [box_line $box] [$port getName]"
                dict incr counts pin
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set class [expr {[$master isBlock] ? "block" : "cell"}]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getType] ne "ROUTING"} { continue }
            puts $out "ipin $net_name [$layer getName] [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] $class [string map {" " _} [$inst getName]]"
            dict incr counts ipin_$class
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set transform [$inst getTransform]
    lassign [$transform getOffset] x y
    puts $out "inst [string map {" " _} [$inst getName]] [[$inst getMaster] getName] [$transform getOrient] [um $x] [um $y]"
    dict incr counts inst
}
close $out
file rename -force $out_file.tmp $out_file
puts "grid_shapes: wrote $out_file: $counts"
