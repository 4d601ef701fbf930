set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/route_report.tcl

set ::clock_tree_built 1
load_stage 5_1_global_route

# GLOBAL ROUTE
# The repaired database is routed again by CUGR, which uses Metal5 over the
# SRAMs (see the global route stage), and detailed routing follows its guides.
source flow/$level/routing.tcl
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -use_cugr -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage 5_route_global

# DETAILED ROUTE
# The iterations are bounded (routing.tcl), so that a congested layout still
# reaches sign-off with its markers counted.
set route_args [list -output_drc $build/reports/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# A net that still breaks the rule gets a diode where fill stood, and the
# changed nets are routed again, once.
if {[check_antennas]} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin 20
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/5_route_antennas.rpt

global_connect
check_placement -verbose
check_supplies
save_stage 5_route
report_route 5_route
finish_checks
