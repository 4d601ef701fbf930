set level bhs_top
source flow/bhs_top/setup.tcl
source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/bhs_top/scan.tcl
source flow/bhs_top/report.tcl
source flow/bhs_top/skew.tcl

load_stage 3_place

# SCAN CHAINS
set scan_row_pitch 20.0
stitch_fabric_chains {16 17 18 19}
foreach index {0 1 2 3} {
  extend_channel_chain $index
}
detailed_placement

# CLOCK TREES
# Leaves take at most eight sinks, since the library's fanout limit of 8
# binds clock nets too. The partitions' clock pins count with the internal
# latency of their timing model, so the tree delays each stop controller to
# meet the partition's own registers.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 -apply_ndr none
repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement

# SKEW
# Gated and free branches of fab_clk come out up to 0.75 ns apart, and a stop
# controller's registers can land outside its partition's latency. Leaves
# that arrive early get buffers until every clock is within 0.5 ns.
estimate_parasitics -placement
balance_leaves 0.5 12
detailed_placement

# TIMING REPAIR
# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
report_stage 4_1_cts_before_repair
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.08
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
finish_checks
estimate_parasitics -placement
report_stage 4_cts
report_clock_trees $build/reports/4_cts.clocks
save_stage 4_cts
