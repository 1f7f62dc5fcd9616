# Fill and final views

set results $::env(RESULTS)
source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/views.tcl
set_thread_count $::env(THREADS)

read_libs

# Start from the last routed database
# The functional ECO of release 1.2 names its own routed database.
set routed [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "7_eco"}]
read_db $results/$routed.odb
set block [ord::get_db_block]

# Fill the rows
# Decap cells are left out, because they break the Metal1 spacing rule M1.b
# next to routed wires.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement

# Join every supply pin, fill included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# Count router markers
file mkdir $results/reports
set report $results/reports/8_final_drc.rpt
drt::check_drc -output_file $report
set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $report]]]
puts "finish: $markers router check markers"

# Count antenna violations
set antennas [check_antennas -report_file $results/reports/8_final_antenna.rpt]
puts "finish: $antennas antenna violations"

# Count unplaced cells
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
puts "finish: $unplaced unplaced instances"

# Count supply pins left off their net
set loose 0
foreach {net type} {VDD POWER VSS GROUND} {
    set pins 0
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne $type} continue
            incr pins
            if {[$iterm getNet] eq "NULL"} { incr open }
        }
    }
    puts "finish: $net reaches [expr {$pins - $open}] of $pins supply pins"
    incr loose $open
}
set problems [expr {$markers + $antennas + $unplaced + $loose}]

# Write the final views
# The constraints are read on extracted wires, so that the written port
# budgets count from the register nearest the mean clock arrival.
extract_wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
write_db $results/8_final.odb
write_def $results/8_final.def

# Write generated vias as rectangles
# The stock platform's technology LEF names the TopVia generate rules apart
# from the kit's, so a DEF that refers to a via by its rule cannot be read
# against both. Each via of a rule is written out as its shapes instead.
proc via_shapes {name params} {
    array set value {ROWCOL {1 1} CUTSPACING {0 0}}
    foreach key {CUTSIZE LAYERS CUTSPACING ENCLOSURE ROWCOL} {
        regexp "\\+ $key (\[^+\]+)" $params -> value($key)
    }
    foreach key {CUTSIZE LAYERS ENCLOSURE} {
        if {![info exists value($key)]} { error "via $name has no $key" }
    }
    if {[regexp {\+ (PATTERN|OFFSET|ORIGIN) } $params -> key]} { error "via $name uses $key, which is not expanded" }
    lassign $value(CUTSIZE) cut_x cut_y
    lassign $value(LAYERS) bottom cut top
    lassign $value(CUTSPACING) space_x space_y
    lassign $value(ENCLOSURE) bottom_x bottom_y top_x top_y
    lassign $value(ROWCOL) rows columns
    set width [expr {$columns * $cut_x + ($columns - 1) * $space_x}]
    set height [expr {$rows * $cut_y + ($rows - 1) * $space_y}]
    if {$width % 2 || $height % 2} { error "via $name has cuts that are not centred on the grid" }
    set half_x [expr {$width / 2}]
    set half_y [expr {$height / 2}]
    set shapes [list "+ RECT $bottom ( [expr {-$half_x - $bottom_x}] [expr {-$half_y - $bottom_y}] )\
        ( [expr {$half_x + $bottom_x}] [expr {$half_y + $bottom_y}] )"]
    lappend shapes "+ RECT $top ( [expr {-$half_x - $top_x}] [expr {-$half_y - $top_y}] )\
        ( [expr {$half_x + $top_x}] [expr {$half_y + $top_y}] )"
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {-$half_x + $column * ($cut_x + $space_x)}]
            set y [expr {-$half_y + $row * ($cut_y + $space_y)}]
            lappend shapes "+ RECT $cut ( $x $y ) ( [expr {$x + $cut_x}] [expr {$y + $cut_y}] )"
        }
    }
    return "    - $name [join $shapes { }] ;"
}

# Replace the via rules in the DEF
set path $results/8_final.def
set channel [open $path]
set lines [split [read -nonewline $channel] \n]
close $channel
set in_vias 0
set expanded 0
set output {}
foreach line $lines {
    if {[string match "VIAS *" $line]} { set in_vias 1 }
    if {[string match "END VIAS*" $line]} { set in_vias 0 }
    if {$in_vias && [regexp {^\s*- (\S+) (\+ VIARULE .*);\s*$} $line -> name params]} {
        set line [via_shapes $name $params]
        incr expanded
    }
    lappend output $line
}
set channel [open $path w]
puts $channel [join $output \n]
close $channel
puts "finish: $expanded generated vias written as shapes"

# Write the netlist and constraints
write_verilog -remove_cells $fillers $results/final.v
write_sdc $results/final.sdc

if {$problems} {
    puts "finish: $problems problems in the final layout"
    exit 1
}
