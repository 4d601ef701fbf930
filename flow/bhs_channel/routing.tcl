# Global router layer adjustments of the partition, read by its routing
# stages only, so that changing them reroutes without placing again.
# Metal2 and Metal4 are the only vertical layers, and the middle column
# between the banks must carry the read-add-write's nets to the channels
# above and below them on those two alone, so both are derated lightly.
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1}

# The ECO routes only the changed nets, in its own session, with the
# parasitics extracted in a session before it (run 020).
set eco_enabled 1

set eco_setup_margin 0.05

proc route_globally {} {
  global_route -use_cugr -allow_congestion -verbose
}

# Detailed routing of the partition came down to about 250 markers by its
# ninth iteration and then took four minutes or more an iteration, in one
# thread, without progress (run 016); the iterations are bounded so that the
# layout reaches sign-off with its markers counted.
set route_iterations 10
set eco_route_iterations 10
