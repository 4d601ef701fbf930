set level bhs_top
source flow/bhs_top/setup.tcl
source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/bhs_top/scan.tcl
source flow/bhs_top/report.tcl
source flow/bhs_top/skew.tcl
source flow/lib/clock_balance.tcl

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
# Every level is sg13g2_buf_4 and the leaves sg13g2_buf_2, clusters of up to
# 150 um. With sg13g2_buf_16 at the root and sg13g2_buf_8 in the branches,
# the builder used them at every level of the 84 gated branches of fab_clk and
# for the delay chains that hold each stop controller to its partition's
# latency, 20 sg13g2_buf_16 on each ch_clkN (run 023). A sg13g2_buf_2 root
# was too weak for the trunk across the top region.
clock_tree_synthesis \
  -root_buf sg13g2_buf_4 \
  -tree_buf sg13g2_buf_4 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 150 \
  -sink_clustering_buffer sg13g2_buf_2 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 300 \
  -distance_between_buffers 200 \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none
clone_clock_drivers 8
split_clock_fanout 8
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
