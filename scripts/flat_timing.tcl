# Flat timing across the partitions

set report $::env(REPORT)
set partitions {u_part0 u_part1 u_part2 u_part3}
set_thread_count $::env(THREADS)

proc fail {message} {
    puts "flat_timing: FAIL: $message"
    exit 1
}

source [file join [file dirname [info script]] flat_design.tcl]

# Path groups that cross a partition boundary
# Each group is a name, the modes in which it must hold paths, the partition pins that its paths pass, and the
# partition whose registers end them. A chain hop is named by its endpoints, because the two pins of a hop lie on
# one net and two -through filters on one net find nothing.
set groups {}
foreach part $partitions next [lrange $partitions 1 end] {
    if {$next ne ""} {
        lappend groups [list "chain $part -> $next" func [list $part/psum_out_* $part/tag_out_*] $next]
    }
}
lappend groups [list "chain top -> u_part0" func {u_part0/psum_in_* u_part0/tag_in_*} {}]
lappend groups [list "chain u_part3 -> band accumulator" func {u_part3/psum_out_* u_part3/tag_out_*} {}]
foreach part $partitions {
    lappend groups [list "index broadcast -> $part" func [list $part/idx_*] {}]
    lappend groups [list "loads -> $part" func [list $part/ld_*] {}]
    lappend groups [list "scan -> $part" shift [list $part/scan_in*] {}]
    lappend groups [list "scan <- $part" shift [list $part/scan_out*] {}]
    lappend groups [list "reset -> $part" func [list $part/rst_n] {}]
}

# Collect the register inputs of each partition
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    set part [lindex [split $name /] 0]
    if {$part in $partitions} { lappend endpoints($part) $pin }
}

# Find the worst crossing path of each group, scene and side
proc worst_slack {pins ending scene side} {
    set filters [list -through [get_pins -quiet $pins]]
    if {$ending ne ""} { lappend filters -to $::endpoints($ending) }
    set worst ""
    foreach end [find_timing_paths {*}$filters -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set channel [open $report w]
puts $channel "# Written by scripts/flat_timing.tcl"
puts $channel "rata_bp with [llength $partitions] partitions, extracted wires, propagated clocks"
puts $channel [format "%-36s %-11s %12s %12s" group scene "setup (ns)" "hold (ns)"]
set failures 0
foreach group $groups {
    lassign $group name required pins ending
    foreach pin_pattern $pins {
        if {[get_pins -quiet $pin_pattern] eq ""} {
            puts "flat_timing: FAIL: $name: no pin $pin_pattern"
            incr failures
        }
    }
    set found {}
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            set setup [worst_slack $pins $ending $scene max]
            set hold [worst_slack $pins $ending $scene min]
            foreach value [list $setup $hold] {
                if {$value ne ""} {
                    dict set found $mode 1
                    if {$value < 0} { incr failures }
                }
            }
            set line [format "%-36s %-11s %12s %12s" $name $scene \
                [expr {$setup eq "" ? "no path" : [format %.3f $setup]}] \
                [expr {$hold eq "" ? "no path" : [format %.3f $hold]}]]
            puts $channel $line
            puts "flat_timing: $line"
        }
    }
    foreach mode $required {
        if {![dict exists $found $mode]} {
            puts "flat_timing: FAIL: $name has no path in mode $mode"
            incr failures
        }
    }
}
close $channel

if {$failures} {
    puts "flat_timing: FAIL: $failures negative slacks or missing paths, see $report"
    exit 1
}
puts "flat_timing: PASS: every crossing path has non-negative setup and hold slack, see $report"
