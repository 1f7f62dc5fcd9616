# Library views and wire models

set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_views $::env(KIT_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typ) typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

set tech_lef $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_views/sg13g2_stdcell.lef
set cell_lib $kit_views/sg13g2_stdcell_$cell_corner($corner).lib
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $kit_root/sg13g2_sram/lef/$master.lef
    lappend macro_libs $kit_root/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
}

# Add the partition's views at the top
# PART_LIB names the slow view, so a session of another corner reads that
# corner's view in its place.
if {$design eq "rata_bp"} {
    lappend macro_lefs $::env(PART_LEF)
    if {$::env(PART_LIB) ne ""} { lappend macro_libs [regsub {_slow\.lib$} $::env(PART_LIB) _$corner.lib] }
}

proc read_lefs {} {
    global tech_lef cell_lef macro_lefs
    read_lef -tech $tech_lef
    read_lef -library $cell_lef
    foreach lef $macro_lefs { read_lef -library $lef }
}

proc read_libs {} {
    global cell_lib macro_libs
    read_liberty $cell_lib
    foreach lib $macro_libs { read_liberty $lib }
}

# Scale the capacitance of an extraction for a corner
# The extraction rules are nominal, and sign-off takes the maximum RC at the
# slow corner and the minimum at the fast one, at 1.12 and 0.88 times their
# capacitance. Routed timing is read from copies scaled the same way.
array set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

proc scale_spef {source target factor} {
    set input [open $source]
    set output [open $target w]
    set in_cap 0
    while {[gets $input line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            lassign $line keyword net total
            set line "$keyword $net [format %.6g [expr {$total * $factor}]]"
            set in_cap 0
        } elseif {[string match {\*CAP*} $line]} {
            set in_cap 1
        } elseif {[string match {\**} $line]} {
            set in_cap 0
        } elseif {$in_cap && [string is digit -strict [string index $line 0]]} {
            set fields [split $line]
            lset fields end [format %.6g [expr {[lindex $fields end] * $factor}]]
            set line [join $fields]
        }
        puts $output $line
    }
    close $input
    close $output
}

# Read an extraction into the scenes of both modes at each corner
proc read_corner_spefs {spef corners} {
    foreach corner $corners {
        set scaled [file rootname $spef]_$corner.spef
        scale_spef $spef $scaled $::corner_capacitance($corner)
        foreach mode {func shift} { read_spef -corner ${mode}_$corner $scaled }
    }
}

proc set_wire_models {} {
    global routing_layers layer_adjustment
    source $::env(FLOW_DIR)/wire_rc.tcl
    set_routing_layers -signal $routing_layers -clock $routing_layers
    set_global_routing_layer_adjustment $routing_layers $layer_adjustment
}

# Extract the routed wires
proc extract_wires {} {
    source $::env(FLOW_DIR)/wire_rc.tcl
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
}

# Read both modes' constraints behind the built tree
# The port budgets count from the register that is nearest the mean clock
# arrival when the constraints are read. Without wire delays that pick was
# 0.2 ns late, and hold repair then padded every output port, so each stage
# reads the constraints again once its wires are known.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc -mode func $::env(SDC_FUNC)
    read_sdc -mode shift $::env(SDC_SHIFT)
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}
