set level bhs_top
source flow/bhs_top/setup.tcl
source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/bhs_top/report.tcl

set ::clock_tree_built 1
load_stage 4_cts
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# PARTITION EDGE DIODES
# The partition abstract carries no antenna areas, so check_antennas and the
# repair below see nothing on the nets that cross its edge. Each partition
# input gets a diode beside its pin, and each gate that a partition output
# drives gets one beside it.
proc add_diode {net x y} {
  set inst [odb::dbInst_create $::block $::diode partition_diode_[incr ::diodes]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set diodes 0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach channel [$block getInsts] {
  if {[[$channel getMaster] getName] ne "bhs_channel"} continue
  set edge [$channel getBBox]
  foreach iterm [$channel getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set north [expr {[$pin yMin] > ([$edge yMin] + [$edge yMax]) / 2}]
      set y [expr {$north ? [$edge yMax] + $row_height : [$edge yMin] - 2 * $row_height}]
      add_diode $net [$pin xMin] $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $channel} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "Partition edge diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Overflow is reported and left to the detailed router rather than stopping
# the stage, so that the layout behind it can still be checked.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_before_repair

# REPAIR
# The routes are made again from scratch after repair, because an
# incremental pass over the congested strip ran for over half an hour.
# The margins allow for the second route: without them 16 pins broke the
# slew limit after it, by up to 1.09 ns (run 019).
repair_design -slew_margin 20 -cap_margin 20
source flow/reset_trees.tcl
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.08 -setup_margin 0.0
detailed_placement
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/reports/5_1_congestion_repair.rpt

# FILL
# Plain fill only, because decap cells break M1.b beside the rails.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

estimate_parasitics -global_routing
report_stage 5_1_global_route
report_clock_trees $build/reports/5_1_global_route.clocks
save_stage 5_1_global_route
finish_checks
