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
check_constraints_match [list [set sdc_$mode]]
check_constrained
estimate_parasitics -placement

set summary [open $build/reports/$stage.$mode.summary w]
write_slacks $summary
close $summary
puts [exec cat $build/reports/$stage.$mode.summary]
finish_checks
