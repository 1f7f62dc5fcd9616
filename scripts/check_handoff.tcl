# Hand-off constraints in a fresh session

set_thread_count $::env(THREADS)

proc fail {message} {
    puts "check_handoff: FAIL: $message"
    exit 1
}

# Check the inputs
foreach name {LEVEL SDC NETLIST SPEF LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set level $::env(LEVEL)
set sdc $::env(SDC)
foreach file [concat $::env(LIBS) [list $::env(NETLIST) $::env(SPEF) $sdc]] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# Link the netlist from Liberty alone
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# Read the constraints behind the built tree
# The wires are read again afterwards, because a load set after the first
# read is timed wrongly until then.
set ::clock_tree_built 1
puts "check_handoff: reading $sdc"
if {[catch { read_sdc $sdc } message]} { fail "$sdc: $message" }
puts "check_handoff: read $sdc"
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Name the reference pin of each port budget
set channel [open $sdc]
set text [read $channel]
close $channel
foreach {line name} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[(?:at_mean_arrival|list)\s} $text] {
    if {![info exists ::$name]} { fail "the constraints left no variable $name" }
    set words [set ::$name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { fail "$name is '$words', with no reference pin" }
    set pin [lindex $words [expr {$at + 1}]]
    if {[llength $pin] != 1} { fail "$name names [llength $pin] reference pins" }
    puts "check_handoff: reference $name [get_full_name $pin]"
}

# Report the worst slacks
foreach {side check} {max setup min hold} {
    with_output_to_variable text { report_worst_slack -$side -digits 4 }
    if {![regexp "worst slack $side (-?\[0-9.\]+)" $text -> slack]} { fail "cannot read the worst $check slack from '$text'" }
    puts "check_handoff: slack $check $slack"
}

puts "check_handoff: done"
