set level bhs_top
source flow/bhs_top/setup.tcl
source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
source flow/bhs_top/report.tcl

set ::clock_tree_built 1
load_stage 5_2_eco

# FINAL DATABASE
# Written before extraction, because extract_parasitics drops the router's
# patches from the database.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

# PARASITICS
read_extracted_parasitics 6_final
read_flow_sdc

report_stage 6_final
report_clock_trees $build/reports/6_final.clocks
