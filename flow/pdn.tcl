# Power grid

set results $::env(RESULTS)
source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/views.tcl
set_thread_count $::env(THREADS)

read_libs
read_db $results/2_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and core straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $core_strap_width -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
if {$supply_top_layer eq "TopMetal2"} {
    add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
    add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# SRAM straps
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them and TopMetal1 picks the straps up.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer $sram_strap_layer -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partition supply pins
# The partitions bring their supply up to TopMetal1, so the top only drops vias from its TopMetal2 straps.
if {$design eq "rata_bp"} {
    define_pdn_grid -name partition -macro -cells bp_partition -voltage_domains CORE
    add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_pdn.odb
write_def $results/3_pdn.def
