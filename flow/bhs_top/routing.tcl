# Routing settings of the top's ECO stage. The layer adjustments repeat
# those of flow/bhs_top/global_route.tcl, which routed the database first.
set layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

set eco_enabled 1
# Flat timing with the kit's own Liberty, about 2% slower than the flow
# platform's copy that the flow and sign-off read, missed by 0.028 ns at a
# detection log write pin where the top alone had +0.135 ns (run 022), so
# the top's ECO repairs setup to a quarter of a nanosecond, as the
# partition's does.
set eco_setup_margin 0.25
# Nets on the partitions' pins and the ports were routed again in every
# round, and one of them came out of the last round at 326 fF against the
# 300 fF limit (run 022). They are now routed again only when a repair
# changes them, and are held a fifth below the limits, the others a tenth;
# a buffered net longer than 300 um gets its buffer halfway along the wire.
set eco_reroute_pin_nets 0
set rerouted_overload_margin 0.2
set overload_split_um 300
# Removing buffers to meet setup left nets of 10 to 14 loads against the
# fanout limit of 8, which nothing repaired after it (run 022).
set eco_setup_options {-skip_buffer_removal}
set antenna_diode sg13g2_antennanp

proc route_globally {} {
  global_route -congestion_iterations 30 -allow_congestion -verbose
}

set eco_route_iterations 24
