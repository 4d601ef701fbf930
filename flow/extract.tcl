set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/route_report.tcl
source flow/lib/parasitics.tcl
if {$level eq "bhs_top"} {
  source flow/bhs_top/report.tcl
}

# PARASITICS OF A ROUTED STAGE
# In a session of its own, because extract_parasitics rewrites wires in the
# database: a detailed route that followed it in the same session stopped on
# dozens of them (DRT-1010, run 020).
set ::clock_tree_built 1
load_stage $::env(STAGE)
read_extracted_parasitics $::env(NAME)
read_flow_sdc
report_stage $::env(NAME)
if {$level eq "bhs_top"} {
  report_clock_trees $build/reports/$::env(NAME).clocks
}
finish_checks
