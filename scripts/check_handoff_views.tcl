# Hand-off Liberty against the routed layout

set_thread_count $::env(THREADS)

proc fail {message} {
    puts "check_handoff_views: FAIL: $message"
    exit 1
}

proc need {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    }
}

proc need_files {files} {
    foreach file $files {
        if {![file readable $file]} { fail "cannot read $file" }
    }
}

# Scale every capacitance of an extraction by one factor
proc scale_capacitance {source target factor} {
    set input [open $source]
    set output [open $target w]
    set section ""
    set nets 0
    while {[gets $input line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set words [split $line]
            set section [lindex $words 0]
            if {$section eq "*D_NET"} {
                if {[llength $words] != 3 || ![string is double -strict [lindex $words 2]]} {
                    fail "$source: cannot read '$line'"
                }
                lset words 2 [format %.6g [expr {[lindex $words 2] * $factor}]]
                set line [join $words]
                incr nets
            }
        } elseif {$section eq "*CAP" && $line ne ""} {
            set words [split $line]
            if {[llength $words] < 3 || ![string is double -strict [lindex $words end]]} {
                fail "$source: cannot read '$line'"
            }
            lset words end [format %.6g [expr {[lindex $words end] * $factor}]]
            set line [join $words]
        }
        puts $output $line
    }
    close $input
    close $output
    if {$nets == 0} { fail "$source holds no nets" }
    return $nets
}

# Extract the routed layout and read it back scaled for the corner
proc extract_layout {} {
    extract_parasitics -ext_model_file $::env(RULES) -exact
    set nominal [file rootname $::env(SPEF)]_nominal.spef
    write_spef $nominal
    set nets [scale_capacitance $nominal $::env(SPEF) $::env(CAPACITANCE_SCALE)]
    file delete $nominal
    puts "check_handoff_views: $nets nets, capacitance times $::env(CAPACITANCE_SCALE)"
    read_spef $::env(SPEF)
}

# Read the libraries
need {ROLE LEVEL LIBS}
set level $::env(LEVEL)
set role $::env(ROLE)
need_files $::env(LIBS)
foreach lib $::env(LIBS) { read_liberty $lib }
if {$role ni {liberty layout view}} { fail "ROLE is '$role', not liberty, layout or view" }

# Link one instance of the Liberty cell
if {$role eq "liberty"} {
    need {WRAPPER}
    need_files [list $::env(WRAPPER)]
    read_verilog $::env(WRAPPER)
    link_design ${level}_wrapper
}

# Write a view with the platform's vias, as release 1.0's flow did
if {$role eq "view"} {
    need {ODB RULES PLATFORM_RC SPEF CAPACITANCE_SCALE SDC CORNER VIEW}
    need_files [list $::env(ODB) $::env(RULES) $::env(PLATFORM_RC) $::env(SDC)]
    read_db $::env(ODB)
    source $::env(PLATFORM_RC)
    extract_layout
    if {[catch { read_sdc $::env(SDC) } message]} { fail "$::env(SDC): $message" }
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level $::env(VIEW)
    puts "check_handoff_views: done"
    exit 0
}

# Extract the layout with the technology LEF's vias
# The database keeps the cut resistance that the flow last set, and the
# extraction takes it from there, so every cut layer is set again here.
if {$role eq "layout"} {
    need {ODB RULES CUT_RESISTANCE SPEF CAPACITANCE_SCALE}
    need_files [list $::env(ODB) $::env(RULES)]
    read_db $::env(ODB)
    array set cut_ohms $::env(CUT_RESISTANCE)
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "CUT"} { continue }
        set name [$layer getName]
        if {![info exists cut_ohms($name)]} { fail "the technology LEF gives no resistance for the cut layer $name" }
        set_layer_rc -via $name -resistance [expr {$cut_ohms($name) / 1000.0}]
        if {abs([$layer getResistance] - $cut_ohms($name)) > 1e-6 * $cut_ohms($name)} {
            fail "cut layer $name holds [$layer getResistance] ohm after setting $cut_ohms($name) ohm"
        }
        puts "check_handoff_views: cut layer $name $cut_ohms($name) ohm"
    }
    extract_layout
}

# Apply the same boundary on both sides
need {BOUNDARY}
need_files [list $::env(BOUNDARY)]
puts "check_handoff_views: reading $::env(BOUNDARY)"
if {[catch { read_sdc $::env(BOUNDARY) } message]} { fail "$::env(BOUNDARY): $message" }
puts "check_handoff_views: read $::env(BOUNDARY)"
set_propagated_clock [all_clocks]

# Report the slacks at the inputs and the arrivals at the outputs
proc figure {port property} {
    set value [get_property $port $property]
    if {![string is double -strict $value] || abs($value) > 1e6} { return none }
    return [format %.4f $value]
}

set count 0
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
    } elseif {$direction eq "output"} {
        set properties {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}
    } else {
        continue
    }
    set values {}
    foreach property $properties { lappend values [figure $port $property] }
    puts "check_handoff_views: port $direction [get_full_name $port] [join $values]"
    incr count
}
puts "check_handoff_views: $count ports"
puts "check_handoff_views: done"
