set level bhs_top
source flow/bhs_top/setup.tcl
source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/route_report.tcl

set ::clock_tree_built 1
load_stage 5_1_global_route
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# DETAILED ROUTE
# The layers come from set_routing_layers in load_stage.
set route_args [list -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Antennas are repaired only here, on the routed wires, because a repair at
# global routing reroutes incrementally, which ran for over 40 minutes on
# this top. A net that breaks the rule gets a diode where fill stood, and the
# changed nets are routed again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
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
