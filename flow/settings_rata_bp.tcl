# rata_bp layout settings

set design rata_bp
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set cosine_master RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_masters [list $bank_master $cosine_master]
set macro_masters $sram_masters

# Floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
set core_margin_x 4.80
set core_margin_y 3.78

# Partitions in a row along the south edge, with plain margins at both ends
# Each margin carries only the 36 chain nets between the strip and an end
# partition, so it is kept narrow to bring the outline to 2:1.
set side_margin 25.0
set part_gap 40.0

# Strip of the top's own cells along the north edge
# Its height lets the placed cells, about 588,000 um2 with scan and repair, fill 62% of the rows left beside the SRAMs.
set strip_gap 0.0
set strip_height 457.38

# Band banks along the north edge in the eastern part, pins facing south
set bank_instance_pattern *
set bank_gap 9.60
set bank_east_margin 9.60

# Cosine table at the west end, above the west end of u_part0 and facing north
# Beside the register port and the index generator it keeps its 64 data nets short, and
# it narrows no part of the strip that the load, index and band store buses cross.
set cosine_instance_pattern *
set cosine_partition 0
set cosine_offset 4.80
set macro_halo_x 4.80
set macro_halo_y 3.78

# Pins
# Each partition's scan pins stand on the north edge above its side strip, next to the partition's own chain ends.
set pin_groups {
    {west strip {s_axis_proj_*}}
    {east strip {m_axis_pix_*}}
}
for {set part 0} {$part < 4} {incr part} {
    set names {}
    foreach port {scan_in scan_out} {
        foreach bit [list [expr {2 * $part}] [expr {2 * $part + 1}]] { lappend names "$port\\\[$bit\\\]" }
    }
    lappend pin_groups [list north part$part $names]
}
lappend pin_groups {north west *}
set pin_layers_horizontal {Metal3 Metal5}
# Leave TopMetal1 to the supply straps, which the pin placer cannot see yet.
set pin_layers_vertical {Metal2 Metal4}

# Scan
# Top chain k runs through the top's own segment k and then into partition chain 2(k mod 2) of u_part(k/2).
set scan_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_chains [list "scan_in\[$chain\]" pin u_part[expr {$chain / 2}] "scan_in\[[expr {2 * ($chain % 2)}]\]"]
}
set scan_enable_port scan_en
set synchroniser_pattern {*first_stage*}
set scan_band 40.0
set scan_direction columns

# Power grid
set supply_top_layer TopMetal2
set rail_width 0.44
set core_strap_layer TopMetal1
set core_strap_width 2.20
set core_strap_pitch 75.60
set core_strap_offset 13.60
set top_strap_width 4.00
set top_strap_pitch 75.60
set top_strap_offset 13.60
set sram_strap_layer Metal5
set sram_strap_width 2.20
set sram_strap_pitch 12.00
set sram_strap_offset 3.00

# Placement
set routing_layers Metal2-TopMetal1
set layer_adjustment 0.30
set place_density 0.70
set place_timing_driven 1
set port_buffer sg13g2_buf_4
set scan_enable_buffer sg13g2_buf_8
set setup_margin 0.05

# Stop the APB tree's delay chain 0.15 ns short of the core tree
# Routed wires add about 0.04 ns to the chain of 17 buffers and take 0.10 ns
# from the core tree, so a chain that ends level on placement estimates ends
# 0.14 ns late after routing.
set tree_align_gap 0.15

# Repair hold on extracted wires only
# Global-route estimates put the core tree's registers 0.3 ns later than
# extraction does at the fast corner, and placement estimates misjudge the two
# trees by less. Scan shift times both trees as one clock, so repair on
# estimates padded the APB outputs and the paths between the trees with up to
# 0.8 ns of hold that the routed design never needed.
set hold_repair_stages {eco}
set cts_hold_margin 0.10
set route_hold_margin 0.05
# Keep 0.08 ns in hand at the ECO, because sign-off may count a port budget
# from another reference register than the flow does, 27 ps apart on a
# stream input in mode shift.
set eco_hold_margin 0.08
set target_utilisation 0.62

# Repair slew and load with 20% in hand
# Sign-off extracts the wires afresh and read slews up to 1% above the limit
# where the flow's own extraction had them just inside it.
set repair_slew_margin 20
set repair_cap_margin 20

# Routing
# Metal3 keeps more of its tracks than in the partition, because the load, index and band store buses
# run side by side along the strip, and the top's detailed routing takes seconds even so.
set route_adjustments {Metal2 0.65 Metal3 0.30 Metal4-TopMetal1 0.15}
set input_diodes 0
