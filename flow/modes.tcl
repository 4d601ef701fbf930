set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/setup.tcl
source flow/lib/report.tcl

# Each mode is read from its own constraints, as sign-off reads them, in a
# session of its own. Names that match nothing and unconstrained endpoints
# fail the stage.
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build/$stage.odb
source $platform/setRC.tcl
# From the clock tree on, port budgets count from the propagated clock.
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
check_constraints_match [list [set sdc_$mode]]
check_constrained
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} elseif {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set summary [open $build/reports/$stage.$mode.summary w]
write_slacks $summary
close $summary
puts [exec cat $build/reports/$stage.$mode.summary]
finish_checks
