set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/route_report.tcl
source flow/$level/routing.tcl
# Reading a routed database back into the detailed router stopped on a
# boundary pin's wire at both levels (DRT-1010, a non-orthogonal wire), so
# every level's ECO routes all nets again after its repairs (run 016).
set eco_reroute_all 1
if {$level eq "bhs_top"} {
  source flow/bhs_top/report.tcl
}

set ::clock_tree_built 1
file delete -force $build/5_2_eco_repaired.odb
load_stage 5_route
set block [ord::get_db_block]
if {![info exists fill_cells]} {
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
}

# ECO ON THE ROUTED DATABASE
# Timing is read from extracted parasitics of the routed wires, and what is
# left of setup and hold is repaired by sizing and buffers. Only cells that
# repair adds, resizes or moves change place, and only their nets are routed
# again.
# A level whose ECO is off (eco_enabled 0 in its routing.tcl) passes its
# routed database on unchanged, saved before extraction, which drops the
# router's patches (7,323 Metal2 minimum-area misses at sign-off when it
# came first), and reports its timing after it.
if {!$eco_enabled} {
  save_stage 5_2_eco
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  report_stage 5_2_before_eco
  report_route 5_2_eco 5_route
  finish_checks
  exit
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage 5_2_before_eco

proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $state
}

if {![info exists eco_hold_margin]} {
  set eco_hold_margin 0.05
}

remove_fillers
set before [instance_state]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
if {!$eco_reroute_all} {
  global_route -start_incremental
}
source flow/reset_trees.tcl

# Slew and load first: routed wires broke limits that the estimates had met
# (run 017).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.0
# Cells that repair resized may move, like the ones it added; the rest stay.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets on a new, resized or moved cell lose their wires and are routed
# again, or every signal net where the level routes all again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {!$eco_reroute_all && [dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"

# A level whose global router loses guides in a session that read a routed
# database (eco_route_session separate) saves the repaired placement without
# signal wires here, and flow/eco_route.tcl routes it in a new session.
if {$eco_route_session eq "separate"} {
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  save_stage 5_2_eco_repaired
  finish_checks
  exit
}
if {$eco_reroute_all} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  route_globally
} else {
  global_route -end_incremental -allow_congestion
}

set route_args [list -output_drc $build/reports/5_2_eco_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# repair_antennas routes the diodes' nets again in the global router of
# this session, whose guides then stopped the detailed router as congested
# (DRT-0352, run 019), with the layers' derating or without it. Each round
# therefore routes the whole level again with its diodes in place.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  global_connect
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_globally
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/5_2_eco_antennas.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

save_stage 5_2_eco
report_route 5_2_eco
finish_checks
