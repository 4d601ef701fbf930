# Routed-stage summary: router markers and antenna nets. It replaces
# report_route of report.tcl, whose wire length stopped the routed top:
# dbWire getLength returns a 64-bit handle that Tcl cannot add. The router's
# log gives the wire length per layer.
proc report_route {stage} {
  set reports $::build/reports
  set markers 0
  if {[file exists $reports/${stage}_drc.rpt]} {
    set file [open $reports/${stage}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  set summary [open $reports/$stage.route w]
  puts $summary [format "router_markers %d\nantenna_nets %d" $markers [check_antennas]]
  close $summary
  puts [exec cat $reports/$stage.route]
}
