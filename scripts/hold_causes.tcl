# Hold delay cells of a stage, by the cause of the hold miss they fix: the
# worst fast-corner hold path through each one, where it starts and ends, and
# the clock skew between launch and capture.
# usage: LEVEL=bhs_channel BUILD=build/bhs_channel STAGE=4_cts CORNERS=fast \
#          openroad -no_init -threads 4 -exit scripts/hold_causes.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/setup.tcl

load_stage $::env(STAGE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set counts [dict create]
set skews {}
set total 0
foreach inst [get_cells hold*] {
  incr total
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set path [lindex [find_timing_paths -through $output -path_delay min -corner fast] 0]
  if {$path eq ""} {
    dict incr counts "no timed path"
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set end_cell [get_cells -quiet -of_objects $end]
  set end_pin [lindex [split [get_full_name $end] /] end]
  if {$end_cell ne "" && [string match RM_* [get_property $end_cell ref_name]]} {
    set cause "SRAM input"
  } elseif {[get_property $start is_port]} {
    set cause "input port [regsub {\[\d+\]} [get_full_name $start] {[*]}]"
  } elseif {$end_cell eq ""} {
    set cause "output port"
  } else {
    set launch [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
    set capture [get_pins -quiet -of_objects $end_cell -filter "name == CLK"]
    set capture_skew 0.0
    if {$launch ne "" && $capture ne ""} {
      set capture_skew [expr {[get_property $capture arrival_min_rise] - [get_property $launch arrival_min_rise]}]
      lappend skews $capture_skew
    }
    set kind [expr {$end_pin eq "SCD" ? "scan shift" : "functional"}]
    set cause "$kind, register to register, capture clock [expr {$capture_skew > 0.05 ? {later by over 50 ps} : {within 50 ps}}]"
  }
  dict incr counts $cause
}
puts "HOLD CELLS $total"
foreach cause [lsort [dict keys $counts]] {
  puts [format "  %5d  %s" [dict get $counts $cause] $cause]
}
if {[llength $skews]} {
  set skews [lsort -real $skews]
  puts [format "  capture minus launch clock at fast: min %.3f median %.3f max %.3f ns" \
    [lindex $skews 0] [lindex $skews [expr {[llength $skews] / 2}]] [lindex $skews end]]
}
