# Scan chain stitching by location

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

proc input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    return $pins
}

# Trace a clock pin back to its source, counting the inversions on the way
proc clock_source {iterm} {
    set edge rise
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} { return [list floating $edge] }
        if {[string match *dbBTerm* $driver]} { return [list [$driver getName] $edge] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_inv_* { set edge [expr {$edge eq "rise" ? "fall" : "rise"}]; set input A }
            sg13g2_buf_* { set input A }
            sg13g2_*lgcp_* { set input CLK }
            default { return [list [$inst getName] $edge] }
        }
        set net [[$inst findITerm $input] getNet]
    }
    return [list unknown $edge]
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order over bands of the given width, columns west to east or rows south to north
proc serpentine {units band direction} {
    set step [expr {int($band * [$::block getDefUnits])}]
    set keyed {}
    foreach unit $units {
        lassign [centre [lindex $unit 0]] x y
        if {$direction eq "columns"} { lassign [list $y $x] x y }
        set lane [expr {$y / $step}]
        lappend keyed [list $lane [expr {$lane % 2 ? -$x : $x}] $unit]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Nearest-neighbour walk through the units from a starting point
proc walk {units start} {
    set left [lmap unit $units { list {*}[centre [lindex $unit 0]] $unit }]
    lassign $start x y
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach item $left {
            set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        lassign [lindex $left $best] x y unit
        lappend order $unit
        set left [lreplace $left $best $best]
    }
    return $order
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Put a buffer of the given master next to a port
proc buffer_at_port {bterm master} {
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [string trimright $name _]_buffer]
    set core [$::block getCoreArea]
    lassign [centre $bterm] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Net that a chain starts from, behind the head port's buffer
proc head_net {bterm master} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$bterm getName]]
        $bterm connect $net
    }
    set sinks [input_pins $net]
    if {[llength $sinks] == 1 && [is_buffer [[lindex $sinks 0] getInst]]} {
        return [[[[lindex $sinks 0] getInst] findITerm X] getNet]
    }
    set buffer [buffer_at_port $bterm $master]
    set inside [odb::dbNet_create $::block "[$buffer getName]_out"]
    foreach sink $sinks {
        $sink disconnect
        $sink connect $inside
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inside
    return $inside
}

# Pin that a chain ends on, ahead of the tail port's buffer
proc tail_pin {bterm master} {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver ne "" && ![string match *dbBTerm* $driver] && [is_buffer [$driver getInst]]
                && [llength [$net getITerms]] == 1} {
            return [[$driver getInst] findITerm A]
        }
    }
    set buffer [buffer_at_port $bterm $master]
    if {$net ne "NULL"} { $bterm disconnect }
    set outside [odb::dbNet_create $::block "[$buffer getName]_out"]
    $bterm connect $outside
    [$buffer findITerm X] connect $outside
    if {$net ne "NULL"} { [$buffer findITerm A] connect $net }
    return [$buffer findITerm A]
}

proc scan_stitch {chains band direction synchroniser_pattern port_buffer} {
    set block $::block
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
    }

    # Keep synchroniser stages together, so that no chain can end on a first stage
    set follower [dict create]
    set is_follower [dict create]
    foreach inst $flops {
        if {![string match $synchroniser_pattern [$inst getName]]} continue
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} continue
        set sinks [input_pins $net]
        if {[llength $sinks] != 1} continue
        set sink [lindex $sinks 0]
        set next [$sink getInst]
        if {[[$sink getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$next getMaster] getName]]} {
            dict set follower $inst $next
            dict set is_follower $next 1
        }
    }
    set units {}
    foreach inst $flops {
        if {[dict exists $is_follower $inst]} continue
        set unit [list $inst]
        while {[dict exists $follower [lindex $unit end]]} { lappend unit [dict get $follower [lindex $unit end]] }
        lappend units $unit
    }
    puts "scan_stitch: [llength $flops] flip-flops in [llength $units] units, [dict size $follower] synchroniser links"

    # Give every chain one region of equal size
    set total [llength $flops]
    set count [llength $chains]
    set regions {}
    set current {}
    set filled 0
    foreach unit [serpentine $units $band $direction] {
        lappend current $unit
        incr filled [llength $unit]
        if {[llength $regions] < $count - 1 && $filled >= ([llength $regions] + 1) * $total / double($count)} {
            lappend regions $current
            set current {}
        }
    }
    lappend regions $current

    foreach chain $chains members $regions {
        lassign $chain head kind tail_name tail_pin
        set head_bterm [$block findBTerm $head]
        if {$head_bterm eq "NULL"} { error "scan_stitch: no port $head" }
        if {$kind eq "port"} {
            set tail_bterm [$block findBTerm $tail_name]
            if {$tail_bterm eq "NULL"} { error "scan_stitch: no port $tail_name" }
            set tail [tail_pin $tail_bterm $port_buffer]
            set tail_label $tail_name
        } else {
            set tail [[$block findInst $tail_name] findITerm $tail_pin]
            set tail_label $tail_name/$tail_pin
        }
        if {$tail eq "NULL" || $tail eq ""} { error "scan_stitch: no tail $tail_name $tail_pin" }

        # Group by clock edge and source, falling-edge groups first
        set groups [dict create]
        foreach unit $members {
            lassign [clock_source [[lindex $unit 0] findITerm CLK]] source edge
            dict lappend groups [list [expr {$edge eq "fall" ? 0 : 1}] $source] $unit
        }
        set keys [lsort -index 1 [lsort -integer -index 0 [dict keys $groups]]]

        # Lead with the core-clock flip-flop nearest the head
        # A falling-edge flip-flop right behind the port would leave half a cycle for the port budget. One of
        # another clock would make the port a crossing, which a timing exception on the port must not cut.
        set order {}
        set position [centre $head_bterm]
        set core ""
        foreach key [lsearch -all -inline -index 0 $keys 1] {
            if {$core eq "" || [llength [dict get $groups $key]] > [llength [dict get $groups $core]]} { set core $key }
        }
        if {$core ne "" && [lindex $keys 0] ne $core} {
            set lead [lindex [walk [dict get $groups $core] $position] 0]
            dict set groups $core [lsearch -all -inline -not -exact [dict get $groups $core] $lead]
            lappend order $lead
            set position [centre [lindex $lead 0]]
        }

        # Walk each group from where the last one ended, and the last group back from the tail
        foreach key $keys {
            set group [dict get $groups $key]
            if {![llength $group]} continue
            if {$key eq [lindex $keys end]} {
                lappend order {*}[lreverse [walk $group [centre $tail]]]
            } else {
                set walked [walk $group $position]
                lappend order {*}$walked
                set position [centre [lindex $walked end 0]]
            }
        }

        # Connect the scan data pins in order, from behind the head buffer
        set head_net [head_net $head_bterm $port_buffer]
        set old_net [$tail getNet]
        if {$old_net ne "NULL"} { $tail disconnect }
        set net $head_net
        set length 0
        foreach unit $order {
            foreach inst $unit {
                [$inst findITerm SCD] connect $net
                set net [output_net $inst]
                incr length
            }
        }
        $tail connect $net

        # Drop the tie cell that held a tail port low
        if {$old_net ne "NULL" && $old_net ne $head_net && [llength [$old_net getBTerms]] == 0
                && ![llength [input_pins $old_net]]} {
            foreach iterm [$old_net getITerms] {
                set inst [$iterm getInst]
                if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
            }
            odb::dbNet_destroy $old_net
        }
        puts "scan_stitch: $head -> $length flip-flops in [llength $keys] clock groups -> $tail_label, ends on [[lindex $order end end] getName]"
    }

    # Check that every chain port meets a buffer and nothing else
    set bare {}
    foreach chain $chains {
        lassign $chain head kind tail_name
        set ports [list [$block findBTerm $head]]
        if {$kind eq "port"} { lappend ports [$block findBTerm $tail_name] }
        foreach bterm $ports {
            set iterms [[$bterm getNet] getITerms]
            if {[llength $iterms] != 1 || ![is_buffer [[lindex $iterms 0] getInst]]} { lappend bare [$bterm getName] }
        }
    }
    if {[llength $bare]} { error "scan_stitch: chain ports without a buffer of their own: [join $bare {, }]" }
    puts "scan_stitch: every chain port has a buffer of its own"
}
