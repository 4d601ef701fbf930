set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/clock_balance.tcl

load_stage 3_place

# CLOCK TREE
source flow/$level/clock.tcl
estimate_parasitics -placement
detailed_placement
report_clock_tree 4_1_tree

# Port budgets now count from the registers' mean clock arrival, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
report_stage 4_2_before_repair

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_buffering
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
report_clock_tree 4_cts
report_stage 4_cts
save_stage 4_cts
finish_checks
