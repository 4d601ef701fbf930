# Routed-stage summary: router markers and antenna nets. It replaces
# report_route of report.tcl, whose wire length stopped the routed top:
# dbWire getLength returns a 64-bit handle that Tcl cannot add. The router's
# log gives the wire length per layer.
# A stage that routes nothing itself names the stage whose router report
# it carries on.
proc report_route {stage {routed_stage ""}} {
  set reports $::build/reports
  if {$routed_stage eq ""} {
    set routed_stage $stage
  }
  if {![file exists $reports/${routed_stage}_drc.rpt]} {
    error "report_route: no router report $reports/${routed_stage}_drc.rpt"
  }
  set file [open $reports/${routed_stage}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  set summary [open $reports/$stage.route w]
  puts $summary [format "router_markers %d\nantenna_nets %d" $markers [check_antennas]]
  close $summary
  puts [exec cat $reports/$stage.route]
}
