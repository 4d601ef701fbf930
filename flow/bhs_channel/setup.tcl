set design bhs_channel
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set sdc_func constraints/bhs_channel.func.sdc
set sdc_shift constraints/bhs_channel.shift.sdc

# FLOORPLAN
set utilization 0.52
set growth 1.13                ;# clock tree, repair and hold buffers after synthesis (run 024)
set channel_north 76.0         ;# above the SRAM column, sized for a 5:1 die
set channel_south 76.0         ;# below the SRAM column
set macro_halo_x 8.0
set macro_halo_y 4.0
set middle_column 120.0        ;# read-add-write between the two banks (run 014)
set middle_units {u_accumulator}
set west_units {u_dwell u_prediction u_nco u_derotator u_correlators u_commands u_detector}
set die_margin_x 4.32
set die_margin_y 3.78
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set north_pattern {^(ch_clk|axis_)}
set supply_pin_layer TopMetal1
set macro_columns {
  RM_IHPSG13_1P_64x64_c2_bm_bist 0 R90
  RM_IHPSG13_2P_256x32_c2_bm_bist 0 R90
  RM_IHPSG13_2P_256x32_c2_bm_bist 1 R270
}

# POWER GRID
set rail_width 0.44
set topmetal1_width 3.2
set topmetal1_pitch 50.0       ;# at least one strap of each net over the 64 um state SRAM

# ROUTING
# The global router's layer adjustments are in routing.tcl, which only the
# routing stages read.
set min_routing_layer Metal2
set max_routing_layer Metal5
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set antenna_diode sg13g2_antennanp
# The flat timing check reads the kit's own standard-cell Liberty, a later
# revision whose slow delays run up to 7% above the flow platform's copy,
# by cell and slew: the path to u_correlators.total_q[179] read +0.279 ns
# with the flow's copy and -0.010 ns with the kit's, 0.29 ns more over its
# 26 cells and its launch clock (run 024). The ECO therefore times slow with
# both copies (flow/lib/setup.tcl), so that its repairs meet both.
set eco_extra_corners {slow_kit}

# PLACEMENT
set place_density 0.62
# Timing-driven placement inserts buffers that join no fence. The placer
# treats the fences as blocked to such cells and, once it converges, spreads
# them over the free corners beside the SRAMs, far from their drivers (a
# 25-level path at -35 ns on wires of 0.2 pF each; run 022). Repair follows
# in the place stage instead, where the legalizer puts each buffer beside
# its driver.
set place_timing_driven 0
set scan_chains 4
set scan_column_width 40.0

# CLOCK TREE AND REPAIR
set setup_margin 0.05
set hold_margin 0.1            ;# 0.03 ns of margin left nothing at sign-off
