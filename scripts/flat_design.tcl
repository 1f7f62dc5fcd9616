# Flat design of the top

# Check the inputs
# The sourcing script sets partitions and defines fail before it sources this file.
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
