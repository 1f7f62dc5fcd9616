# Worst slack inside the partitions, flat

set partitions {u_part0 u_part1 u_part2 u_part3}
set_thread_count $::env(THREADS)

proc fail {message} {
    puts "partition_slack: FAIL: $message"
    exit 1
}

source [file join [file dirname [info script]] flat_design.tcl]

# Register inputs and SRAM pins inside the partitions
set inside {}
foreach pin [all_registers -data_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] in $partitions} { lappend inside $pin }
}
foreach pin [get_pins -quiet u_part*/u_store.*/A_*] { lappend inside $pin }
if {![llength $inside]} { fail "no register input inside the partitions" }

# Report the worst paths at the slow and fast corners
set out [open $::env(REPORT) w]
set negative 0
foreach {scene side} {func_slow max func_fast min shift_slow max shift_fast min} {
    with_output_to_variable text { report_checks -path_delay $side -scenes $scene -to $inside -format end -endpoint_count 3 -digits 3 }
    set rows [regexp -all -inline -line {^\S.*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $text]
    if {![llength $rows]} { fail "no path in $scene $side" }
    puts $out "$scene [expr {$side eq "max" ? "setup" : "hold"}]"
    foreach {line slack verdict} $rows {
        puts $out "  $line"
        if {$verdict eq "VIOLATED"} { incr negative }
    }
}
close $out
puts "partition_slack: wrote $::env(REPORT)"
if {$negative} { fail "$negative paths inside the partitions miss" }
puts "partition_slack: PASS"
