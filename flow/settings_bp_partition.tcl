# bp_partition layout settings

set design bp_partition
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_masters [list $sram_master]
set sram_masters [list $sram_master]

# Floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
set core_margin_x 4.80
set core_margin_y 3.78

# View SRAMs, listed from the south edge upwards with the logic rows between them.
# Each pair's even SRAM faces down and its odd SRAM faces up, so the pins of a pair look at its own logic row
# and A-odd stands back to back with B-even.
# Size the logic rows so that the placed cells, about 263,500 um2 with scan and repair, fill 63% of the rows.
set logic_row_height(A) 238.14
set logic_row_height(B) 238.14
set floor_stack {
    {sram B odd MX}
    {logic B}
    {sram B even R0}
    {sram A odd MX}
    {logic A}
    {sram A even R0}
}
set sram_instance_pattern {*}
# The side strip is as narrow as its 186 north pins allow on Metal2 and Metal4,
# because the partition's width sets the outline's ratio.
set side_strip_width 50.00
set macro_halo_x 4.80
set macro_halo_y 3.78

# Pins
# Chain inputs enter at the height of row A and chain outputs leave at the height of row B.
# Everything else enters from the north, above the side strip.
set pin_groups {
    {west A {psum_in_* tag_in_*}}
    {east B {psum_out_* tag_out_*}}
    {north strip *}
}
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}

# Soft blockage over the side strip between the rows, to keep room for the vertical buses
set strip_channel_density 0.40

# Scan
set scan_chains {
    {scan_in[0] port scan_out[0]}
    {scan_in[1] port scan_out[1]}
    {scan_in[2] port scan_out[2]}
    {scan_in[3] port scan_out[3]}
}
set scan_enable_port scan_en
set synchroniser_pattern {*first_stage*}
set scan_band 40.0
set scan_direction columns

# Power grid
set supply_top_layer TopMetal1
set rail_width 0.44
set core_strap_layer TopMetal1
set core_strap_width 2.20
set core_strap_pitch 75.60
set core_strap_offset 13.60
set sram_strap_layer Metal5
set sram_strap_width 2.20
set sram_strap_pitch 12.00
set sram_strap_offset 3.00

# Placement
set routing_layers Metal2-Metal5
set layer_adjustment 0.30
set place_density 0.72
set place_timing_driven 1
set port_buffer sg13g2_buf_4
set scan_enable_buffer sg13g2_buf_8
set target_utilisation 0.63
set setup_margin 0.05

# Repair hold after the tree with 0.1 ns in hand, so that the SRAM pins and the
# chain ports stay clean after routing.
set hold_repair_stages {cts route eco}
set cts_hold_margin 0.10
set route_hold_margin 0.05
set eco_hold_margin 0.02

# Repair slew and load with 20% in hand
# Sign-off extracts the wires afresh and read slews up to 1% above the limit
# where the flow's own extraction had them just inside it.
set repair_slew_margin 20
set repair_cap_margin 20

# Routing
set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4-Metal5 0.15}
# Give every input pin a diode inside, which the abstract then states for the top's antenna checks.
set input_diodes 1
