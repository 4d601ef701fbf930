set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/$level/routing.tcl

set ::clock_tree_built 1
load_stage 4_cts

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The global router blocks Metal5 over the SRAMs, although their LEF
# obstructs only Metal1 to Metal4 and the detailed router uses Metal5 there.
# Its overflow over the SRAMs is therefore allowed, and only the overflow
# outside them is counted against the stage.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/5_1_congestion.rpt -allow_congestion -verbose
report_overflow $build/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_before_repair

# REPAIR
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Antennas are repaired after detailed routing. Here each round reroutes
# the changed nets through the congested channels, and one round ran for
# half an hour without ending.

# FILL
# Plain fill only: decap cells break M1.b beside the rails on this kit.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

estimate_parasitics -global_routing
report_clock_tree 5_1_global_route
report_stage 5_1_global_route
save_stage 5_1_global_route
finish_checks
