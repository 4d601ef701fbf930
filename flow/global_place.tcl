set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

load_stage 2_floorplan

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
global_connect

# SCAN CHAINS
if {$scan_chains > 0} {
  stitch_chains $scan_chains $scan_column_width
}

# CHECKS
check_macros
# Cells are not on rows yet, so only the grid and the macros are traced.
check_supplies grid

estimate_parasitics -placement
report_stage 3_1_global_place
save_stage 3_1_global_place
finish_checks
