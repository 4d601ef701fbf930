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
# The stock global router (FastRoute) gives no capacity over the SRAMs on any
# layer: its Metal5 resources equal the core less the SRAMs, with or without
# the grid's vias onto their supply bars and with their Metal4 obstructions
# removed, although their LEF obstructs only Metal1 to Metal4 (run 016).
# Every net between the middle and the west column then detoured around
# bank 0 through the channels, and setup read -2.57 ns before repair on the
# paths that cross it. CUGR routes over the SRAMs on Metal5, and read
# -0.51 ns on the same placement. A second CUGR call in one session adds to
# the first one's usage (8,098 overflows) and loses the clock guides
# (GRT-0076), so this stage routes once, repairs on those routes, and the
# route stage routes the repaired database again before detailed routing.
pin_access
global_route -use_cugr -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage 5_1_before_repair

# REPAIR
# Routed wires came out longer than these routes: the bank outputs reached
# 86.6 fF against the SRAM's 64 (run 017), hence the margins.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
detailed_placement

# Antennas are repaired after detailed routing. Here each round reroutes
# the changed nets through the congested channels, and one round ran for
# half an hour without ending.

# FILL
# Plain fill only: decap cells break M1.b beside the rails on this kit.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Repaired nets have no route here, so the stage's figures come from
# placement parasitics.
estimate_parasitics -placement
report_clock_tree 5_1_global_route
report_stage 5_1_global_route
save_stage 5_1_global_route
finish_checks
