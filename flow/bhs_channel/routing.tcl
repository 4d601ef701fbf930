# Global router layer adjustments of the partition, read by its routing
# stages only, so that changing them reroutes without placing again.
# Metal2 and Metal4 are the only vertical layers, and the middle column
# between the banks must carry the read-add-write's nets to the channels
# above and below them on those two alone, so both are derated lightly.
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1}

# The ECO routes every net again (see flow/eco.tcl). On the partition its
# CUGR route, in a session that had read the routed database, left nets
# without guides (GRT-0076 on bank_read_address[6]), so the repaired
# placement is routed in a session of its own (flow/eco_route.tcl). That
# second route takes as long as the route stage and ended with about 500
# markers before its antenna rounds (run 019), so the ECO stays off.
set eco_enabled 0
set eco_route_session separate

proc route_globally {} {
  global_route -use_cugr -allow_congestion -verbose
}

# Detailed routing of the partition came down to about 250 markers by its
# ninth iteration and then took four minutes or more an iteration, in one
# thread, without progress (run 016); the iterations are bounded so that the
# layout reaches sign-off with its markers counted.
set route_iterations 10
set eco_route_iterations 10
