# Scan flip-flop swap

set results $::env(RESULTS)
source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/views.tcl
set_thread_count $::env(THREADS)

read_libs
read_db $results/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Plain flip-flop masters and their scan twins
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set enable [[$block findBTerm $scan_enable_port] getNet]
if {$enable eq "NULL"} { error "scan_swap: port $scan_enable_port has no net" }

# Replace each flip-flop by its twin under the same name
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
        if {[string match sg13g2_*df* $master_name] && ![string match sg13g2_sdf* $master_name]} {
            lappend left "[$inst getName] ($master_name)"
        }
        continue
    }
    set twin [$db findMaster [dict get $twins $master_name]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SCE] connect $enable
    incr swapped
}
if {[llength $left]} { error "scan_swap: flip-flops without a scan twin: [join [lrange $left 0 9] {, }]" }
puts "scan_swap: $swapped flip-flops swapped to scan flip-flops"

# Count what the chains will hold
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "scan_swap: $scan_flops scan flip-flops, enable on [$enable getName]"

write_db $results/2_scan.odb
write_def $results/2_scan.def
