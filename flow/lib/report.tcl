# Worst and total slack per capturing clock, over every path group (register
# paths, recovery and removal, and the bounded crossings).
proc clock_slacks {side corner} {
  set worst [dict create]
  set total [dict create]
  set failing [dict create]
  foreach path [find_timing_paths -path_delay $side -corner $corner -sort_by_slack \
      -group_path_count 20000 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} continue
    set name [get_name $clock]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
    if {$slack < 0} {
      dict set total $name [expr {([dict exists $total $name] ? [dict get $total $name] : 0.0) + $slack}]
      dict incr failing $name
    }
  }
  set result {}
  foreach name [lsort [dict keys $worst]] {
    set sum [expr {[dict exists $total $name] ? [dict get $total $name] : 0.0}]
    set count [expr {[dict exists $failing $name] ? [dict get $failing $name] : 0}]
    lappend result [list $name [dict get $worst $name] $sum $count]
  }
  return $result
}

proc write_slacks {channel} {
  set checks {max slow setup_slow min fast hold_fast min slow hold_slow}
  if {"slow_kit" in $::corners} {
    lappend checks max slow_kit setup_slow_kit
  }
  foreach {side corner label} $checks {
    foreach row [clock_slacks $side $corner] {
      lassign $row name wns tns count
      puts $channel [format "%s %s wns %.3f tns %.3f failing %d" $label $name $wns $tns $count]
    }
  }
}

proc report_stage {stage} {
  set reports $::build/reports
  file mkdir $reports

  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

  set summary [open $reports/$stage.summary w]
  puts $summary [format "cells %d\ncell_area_um2 %.0f\nmacro_area_um2 %.0f\ncore_area_um2 %.0f\nutilization_pct %.1f" \
    $cells $cell_area $macro_area $core_area $utilization]
  write_slacks $summary
  close $summary
  puts [exec cat $reports/$stage.summary]

  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/$stage.setup_slow.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/$stage.hold_fast.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt
  check_setup -verbose > $reports/$stage.check_setup.rpt
}

# Clock latency at the register and SRAM clock pins, one corner at a time.
proc report_clock_tree {stage} {
  set reports $::build/reports
  file mkdir $reports
  file delete $reports/$stage.clock.rpt
  foreach corner $::corners {
    report_clock_latency -scenes $corner -include_internal_latency >> $reports/$stage.clock.rpt
  }
}

# Markers left by the detailed router, wire length and antenna count.
proc report_route {stage} {
  set reports $::build/reports
  set markers 0
  if {[file exists $reports/${stage}_drc.rpt]} {
    set file [open $reports/${stage}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  set length 0.0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set length [expr {$length + [ord::dbu_to_microns [$wire getLength]]}]
    }
  }
  set summary [open $reports/$stage.route w]
  puts $summary [format "router_markers %d\nantenna_nets %d\nwire_length_um %.0f" $markers [check_antennas] $length]
  close $summary
  puts [exec cat $reports/$stage.route]
}

# Global-route overflow from a congestion report, split by whether the cell
# lies over a macro.
proc report_overflow {file} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  set over 0
  set outside 0
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {match overflow x0 y0 x1 y1} [regexp -all -inline {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set covered 0
    foreach box $macros {
      lassign $box mx0 my0 mx1 my1
      if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} {
        set covered 1
      }
    }
    if {$covered} {
      incr over $overflow
    } else {
      incr outside $overflow
    }
  }
  puts "OVERFLOW over macros $over, elsewhere $outside"
  return $outside
}
