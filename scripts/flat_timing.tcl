# Flat timing across the partitions

set report $::env(REPORT)
set partitions {u_part0 u_part1 u_part2 u_part3}
set_thread_count $::env(THREADS)

proc fail {message} {
    puts "flat_timing: FAIL: $message"
    exit 1
}

# Check the inputs
foreach name {TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF SDC_FUNC SDC_SHIFT KIT_DIR} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "no $name ([expr {[info exists ::env($name)] ? $::env($name) : "not set"}])"
    }
}

# Read the slow and fast views
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner(slow) slow_1p08V_125C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
foreach corner {slow fast} {
    set corner_libs($corner) [list $::env(KIT_DIR)/sg13g2_stdcell_$cell_corner($corner).lib]
    foreach master $sram_masters {
        lappend corner_libs($corner) $kit_root/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
    }
    foreach lib $corner_libs($corner) { read_liberty $lib }
}

# Link the top with the partition netlist under every instance
# The hierarchy is kept, so that the partition pins can be named in the path filters.
read_lef -tech $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $::env(KIT_DIR)/sg13g2_stdcell.lef
foreach master $sram_masters { read_lef -library $kit_root/sg13g2_sram/lef/$master.lef }
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier rata_bp
foreach part $partitions {
    if {[get_cells -quiet $part] eq ""} { fail "the top has no instance $part" }
}

# Define the scenes behind the built trees
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach mode {func shift} {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
}
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# Read the extracted wires of each level
# A level may give one SPEF for each corner (TOP_SPEF_SLOW, PART_SPEF_FAST and so on), or one for both.
proc spef_for {level corner} {
    set name ${level}_SPEF_[string toupper $corner]
    expr {[info exists ::env($name)] ? $::env($name) : $::env(${level}_SPEF)}
}
foreach level {PART TOP} {
    foreach corner {slow fast} {
        if {![file exists [spef_for $level $corner]]} { fail "no [spef_for $level $corner]" }
    }
}
foreach corner {slow fast} {
    set scenes($corner) [list func_$corner shift_$corner]
}
proc read_level {level file scene} {
    set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
    set where [expr {$scene eq "" ? "" : " at $scene"}]
    if {$level eq "TOP"} {
        puts "flat_timing: reading $file for the top$where"
        read_spef {*}$options $file
        return
    }
    foreach part $::partitions {
        puts "flat_timing: reading $file for $part$where"
        read_spef {*}$options -path $part $file
    }
}
proc read_wires {} {
    foreach level {PART TOP} {
        if {[spef_for $level slow] eq [spef_for $level fast]} {
            read_level $level [spef_for $level slow] ""
        } else {
            foreach corner {slow fast} {
                foreach scene $::scenes($corner) { read_level $level [spef_for $level $corner] $scene }
            }
        }
    }
}
read_wires

# Read the constraints again on the extracted wires
# The port budgets count from the register nearest the mean clock arrival,
# which is picked as the constraints are read.
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
read_wires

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
