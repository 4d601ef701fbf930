set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/setup.tcl
source flow/lib/report.tcl

load_stage 3_1_global_place

# PORT BUFFERS
buffer_ports -inputs -outputs

# RESET TREES
# A level may build its reset nets as designed trees.
if {[file exists flow/$level/reset_tree.tcl]} {
  source flow/$level/reset_tree.tcl
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring

# SETUP REPAIR
estimate_parasitics -placement
report_stage 3_2_before_repair
repair_timing -setup -setup_margin 0.0
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -skip_buffering
detailed_placement
check_placement -verbose

global_connect
check_supplies
finish_checks
estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
