# Routing settings of the top's ECO stage. The layer adjustments repeat
# those of flow/bhs_top/global_route.tcl, which routed the database first.
set layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

set eco_enabled 1
set eco_setup_margin 0.05
set antenna_diode sg13g2_antennanp

proc route_globally {} {
  global_route -congestion_iterations 30 -allow_congestion -verbose
}

set eco_route_iterations 24
