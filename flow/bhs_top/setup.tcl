set design bhs_top
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist bhs_channel}
set sdc_func constraints/bhs_top.func.sdc
set sdc_shift constraints/bhs_top.shift.sdc

# PARTITION VIEWS
set block_views(bhs_channel,lef) build/bhs_channel/bhs_channel.lef
set block_views(bhs_channel,libslow_1p08V_125C) build/bhs_channel/bhs_channel_slow.lib
set block_views(bhs_channel,libfast_1p32V_m55C) build/bhs_channel/bhs_channel_fast.lib
set block_views(bhs_channel,libtyp_1p20V_25C) build/bhs_channel/bhs_channel_typ.lib

# FLOORPLAN
set utilization 0.52
set growth 1.2                 ;# clock tree, repair and hold buffers after synthesis
set partition_gap 20.0         ;# between channels 0 and 1, and 2 and 3
set north_margin 20.0          ;# ports above the partitions
set track_use 0.6              ;# of the Metal3 and Metal5 tracks in the south strip
set glue_rows 2                ;# stop controllers below each partition
set macro_halo_x 8.0
set macro_halo_y 4.0
set die_margin_x 4.32
set die_margin_y 3.78
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set north_pattern {^(ch_clk|fab_clk|ch[0-3]_axis_)}
set supply_pin_layer TopMetal2
set partition_gap_limit 25.0
set macro_columns {
  bhs_channel 0 R0
  bhs_channel 1 R0
  RM_IHPSG13_1P_256x32_c2_bm_bist 0 R90
  RM_IHPSG13_1P_256x64_c2_bm_bist 0 R270
  bhs_channel 2 MY
  bhs_channel 3 MY
}

# POWER GRID
set rail_width 0.44
set topmetal1_width 3.2
set topmetal1_pitch 50.0
set topmetal2_width 4.0        ;# under 5 um, so TM2.bR never applies
set topmetal2_pitch 30.0       ;# a strap of each net within the 20 um above the partitions

# ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# PLACEMENT
set place_density 0.6
# The timing-driven pass stopped in its virtual rebuffering (RSZ-2008, wire
# step options empty) once the fabric was fenced; the fence, not timing,
# decides where the fabric goes, and repair follows in the place stage.
set place_timing_driven 0
set scan_chains 0              ;# the top's chains join the partitions' when the top is stitched
set scan_column_width 40.0
