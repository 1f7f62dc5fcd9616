# Partition port budgets

set report $::env(REPORT)
set partitions {u_part0 u_part1 u_part2 u_part3}
set_thread_count $::env(THREADS)

proc fail {message} {
    puts "port_budgets: FAIL: $message"
    exit 1
}

source [file join [file dirname [info script]] flat_design.tcl]

set_mode func
set clock [get_clocks clk]
set period [get_property $clock period]
set uncertainty 0.24
set budget_scenes {func_slow func_fast}

# Mean clock arrival at each partition's registers
# Midway between the early and late arrival of the active rising edge, as the stand-alone constraints take it.
# Macros and clock gates are no sinks of the tree and are left out.
foreach part $partitions {
    set pins($part) {}
}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set part [lindex [split $name /] 0]
    if {$part ni $partitions} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $out]} { set gate 1 }
    }
    if {$gate} continue
    lappend pins($part) $pin
}
foreach part $partitions {
    if {![llength $pins($part)]} { fail "$part has no register on clk" }
    foreach scene $budget_scenes {
        set sum 0.0
        set count 0
        foreach pin $pins($part) {
            with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
            set at [string first "(clk ^) r " $text]
            if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
                fail "no rising clock arrival at [get_full_name $pin] in $scene"
            }
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
        set mean($part,$scene) [expr {$sum / $count}]
    }
}

# Start and end points outside each partition
foreach part $partitions {
    set starts_outside($part) [get_ports -quiet [all_inputs]]
    set ends_outside($part) [get_ports -quiet [all_outputs]]
}
foreach pin [all_registers -clock_pins] {
    set owner [lindex [split [get_full_name $pin] /] 0]
    foreach part $partitions { if {$owner ne $part} { lappend starts_outside($part) $pin } }
}
foreach pin [all_registers -data_pins] {
    set owner [lindex [split [get_full_name $pin] /] 0]
    foreach part $partitions { if {$owner ne $part} { lappend ends_outside($part) $pin } }
}

# Port groups, as the partition's constraints group them
# Each is a name, the direction, the pin patterns on a partition, and whether a path through the pins may start
# and end in the same partition (the scan chains, which leave it and come back over a bare wire), so that only
# paths that start outside (inputs) or end outside (outputs) count.
set groups {
    {index     input  {idx_*}                       0}
    {loads     input  {ld_*}                        0}
    {chain_in  input  {psum_in_* tag_in_*}          0}
    {chain_out output {psum_out_* tag_out_*}        0}
    {reset     input  {rst_n scan_en test_mode scan_in*} 1}
    {scan_out  output {scan_out*}                   1}
}

proc inside {name part} { expr {[string first "$part/" $name] == 0} }

# Outside and allowed time of the worst path through one pin, with its slack and end points
proc pin_budget {part pin direction looped scene} {
    set filters [list -through $pin]
    if {$looped} {
        if {$direction eq "input"} {
            set filters [list -from $::starts_outside($part) -through $pin]
        } else {
            set filters [list -through $pin -to $::ends_outside($part)]
        }
    }
    # The path is read from the timer's report, whose data path lists each pin with its arrival time.
    set text ""
    with_output_to_variable text [list report_checks {*}$filters -path_delay max -scenes $scene -format full -fields {input_pins} \
        -digits 6 -group_path_count 1]
    set names {}
    set arrivals {}
    set slack ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line]} break
        if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> time name]} {
            lappend names $name
            lappend arrivals $time
        }
    }
    regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack
    if {![llength $names]} {
        if {[string match "*No paths found*" $text] || [string trim $text] eq ""} { return "" }
        fail "[get_full_name $pin] in $scene: cannot read the path report: [string range $text 0 400]"
    }
    if {$slack eq ""} { fail "[get_full_name $pin] in $scene: the path report gives no slack" }
    if {$direction eq "input"} {
        # The last entry into the partition
        set index [llength $names]
        while {$index > 0 && [inside [lindex $names $index-1] $part]} { incr index -1 }
        if {$index == 0 || $index == [llength $names]} { fail "[get_full_name $pin] in $scene: the worst path never enters" }
        set outside [expr {[lindex $arrivals $index] - $::mean($part,$scene)}]
    } else {
        # The first exit from the partition
        set index -1
        while {$index + 1 < [llength $names] && [inside [lindex $names $index+1] $part]} { incr index }
        if {$index < 0 || $index + 1 == [llength $names]} { fail "[get_full_name $pin]: the worst path never leaves" }
        set required [expr {[lindex $arrivals $index] + $slack}]
        set outside [expr {$::period - $::uncertainty + $::mean($part,$scene) - $required}]
    }
    list $outside [expr {$outside + $slack}] $slack [lindex $names 0] [lindex $names end]
}

set channel [open $report w]
puts $channel "# Written by scripts/port_budgets.tcl"
puts $channel [format "rata_bp with %d partitions, extracted wires, propagated clocks, clk at %.3f ns" \
    [llength $partitions] $period]
puts $channel ""
puts $channel "Mean clock arrival of each partition's registers (ns)"
foreach part $partitions {
    puts $channel [format "  %-8s %s" $part [join [lmap scene $budget_scenes { format "%s %.3f" $scene $mean($part,$scene) }] "  "]]
}
puts $channel ""
puts $channel "Pins that bound each group: the largest outside time and the smallest allowed time, in ns"
puts $channel [format "%-10s %-10s %-8s %9s %9s %9s  %s" group scene bound outside allowed slack "pin: worst path"]
set failures 0
foreach group $groups {
    lassign $group name direction patterns looped
    foreach scene $budget_scenes {
        set most ""
        set least ""
        foreach part $partitions {
            set group_pins {}
            foreach pattern $patterns { lappend group_pins {*}[get_pins -quiet $part/$pattern] }
            if {![llength $group_pins]} { fail "$part has no pin $patterns" }
            foreach pin $group_pins {
                set found [pin_budget $part $pin $direction $looped $scene]
                if {$found eq ""} continue
                lassign $found outside allowed slack from to
                if {$slack < 0} { incr failures }
                set row [list [get_full_name $pin] $outside $allowed $slack $from $to]
                if {$most eq "" || $outside > [lindex $most 1]} { set most $row }
                if {$least eq "" || $allowed < [lindex $least 2]} { set least $row }
            }
        }
        set bound($name,$scene) [list $most $least]
        if {$most eq ""} {
            puts $channel [format "%-10s %-10s %-8s %9s" $name $scene - "no path"]
            continue
        }
        foreach kind {outside allowed} row [list $most $least] {
            lassign $row pin outside allowed slack from to
            puts $channel [format "%-10s %-10s %-8s %9.3f %9.3f %9.3f  %s: %s -> %s" \
                $name $scene $kind $outside $allowed $slack $pin $from $to]
        }
    }
}
puts $channel ""
puts $channel "Budget of each group at the slow corner: the middle of \[largest outside, smallest allowed\], to 0.1 ns"
puts $channel [format "%-10s %-7s %9s %9s %9s %14s" group side outside allowed budget "fast outside"]
foreach group $groups {
    lassign $group name direction patterns looped
    lassign $bound($name,func_slow) most least
    if {$most eq ""} {
        puts $channel [format "%-10s %-7s %9s" $name $direction "no path"]
        puts "port_budgets: $name $direction has no path in mode func"
        continue
    }
    set outside [lindex $most 1]
    set allowed [lindex $least 2]
    if {$outside > $allowed} {
        puts "port_budgets: $name: the largest outside time [format %.3f $outside] ns exceeds the smallest allowed [format %.3f $allowed] ns"
        incr failures
    }
    set budget [expr {round(($outside + $allowed) / 2.0 * 10) / 10.0}]
    lassign $bound($name,func_fast) fast_most
    set fast [expr {$fast_most eq "" ? "no path" : [format %.3f [lindex $fast_most 1]]}]
    puts $channel [format "%-10s %-7s %9.3f %9.3f %9.1f %14s" $name $direction $outside $allowed $budget $fast]
    puts "port_budgets: $name $direction outside [format %.3f $outside] ns, allowed [format %.3f $allowed] ns, budget [format %.1f $budget] ns"
}
close $channel
if {$failures} { fail "$failures negative flat slacks or empty ranges, see $report" }
puts "port_budgets: PASS: budgets written to $report"
