# Routed-stage summary: router markers, antenna nets and signal wire length.
# It replaces report_route of report.tcl, whose ord::dbu_to_microns takes a
# 32-bit argument and refused one net's length on the routed top; lengths
# are summed here in database units.
proc report_route {stage} {
  set reports $::build/reports
  set markers 0
  if {[file exists $reports/${stage}_drc.rpt]} {
    set file [open $reports/${stage}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set length 0.0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set length [expr {$length + double([$wire getLength]) / $units}]
    }
  }
  set summary [open $reports/$stage.route w]
  puts $summary [format "router_markers %d\nantenna_nets %d\nwire_length_um %.0f" $markers [check_antennas] $length]
  close $summary
  puts [exec cat $reports/$stage.route]
}
