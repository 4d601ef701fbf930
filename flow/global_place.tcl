set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

load_stage 2_floorplan

# GLOBAL PLACEMENT
set timing_driven [expr {[info exists place_timing_driven] && !$place_timing_driven ? {} : {-timing_driven}}]
global_placement -density $place_density {*}$timing_driven -routability_driven -pad_left 1 -pad_right 1
global_connect

# FENCES
# Fences hold units in their columns through global placement only. The
# detailed placer treats a fence as closed to every cell outside its group,
# so the buffers that later repairs insert beside fenced cells could not be
# legalized (DPL-0036 on 1,154 repair buffers).
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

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
