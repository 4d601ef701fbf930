set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl

set ::clock_tree_built 1
load_stage 5_2_eco

# FINAL DATABASE
# Written before extraction, because extract_parasitics drops the router's
# patches from the database.
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

# PARASITICS
read_extracted_parasitics 6_final
read_flow_sdc

report_clock_tree 6_final
report_stage 6_final
