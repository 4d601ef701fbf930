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

# EXTRACTED PARASITICS
# extract_parasitics leaves the timer without them until the SPEF is read
# back, so timing read straight after it saw pin loads only (run 020).
# The cut resistances are those that sign-off's extraction sets.
proc read_extracted_parasitics {name} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::build/$name.spef
  }
}
