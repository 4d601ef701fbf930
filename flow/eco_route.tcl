set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/route_report.tcl
source flow/$level/routing.tcl

set ::clock_tree_built 1
load_stage 5_2_eco_repaired

# GLOBAL ROUTE
# The ECO's repaired placement, without signal wires, routed as in the route
# stage.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
route_globally

# DETAILED ROUTE
set route_args [list -output_drc $build/reports/5_2_eco_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin 20
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/5_2_eco_antennas.rpt

global_connect
check_placement -verbose
check_supplies
save_stage 5_2_eco
report_route 5_2_eco
finish_checks
