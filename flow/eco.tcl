set level $::env(LEVEL)
source flow/$level/setup.tcl
# A level may time its ECO at more corners than its other stages.
if {[info exists eco_extra_corners]} {
  set extra_corners $eco_extra_corners
}
source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/route_report.tcl
source flow/lib/parasitics.tcl
source flow/lib/long_wires.tcl
source flow/lib/antennas.tcl
source flow/$level/routing.tcl
if {[file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
}
if {$level eq "bhs_top"} {
  source flow/bhs_top/report.tcl
  source flow/bhs_top/skew.tcl
  source flow/lib/clock_balance.tcl
}

# A round reads a routed stage and the parasitics extracted from it, and
# writes the next; the top runs two rounds (see the Makefile).
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_route"}]
set parasitics [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "5_2_before_eco"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_2_eco"}]

set ::clock_tree_built 1
load_stage $from
set block [ord::get_db_block]
if {![info exists fill_cells]} {
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
}

# ECO ON THE ROUTED DATABASE
# Timing is read from extracted parasitics of the routed wires, and what is
# left of slew, load, setup and hold is repaired by sizing and buffers. Only
# cells that repair adds, resizes or moves change place, and only their nets
# are routed again, so that the wires the repair was timed on stay.
# A level whose ECO is off (eco_enabled 0 in its routing.tcl) passes its
# routed database on unchanged.
# The parasitics come from flow/extract.tcl, which ran before this session.
read_corner_parasitics $parasitics
# Port budgets count from the register nearest the clock's mean arrival,
# which the constraints pick when they are read, so they are read again with
# the parasitics: read before them, they missed a 0.43 ns setup miss from
# ahb_haddr that sign-off found (run 020).
read_flow_sdc
if {!$eco_enabled} {
  save_stage $to
  report_route $to $from
  finish_checks
  exit
}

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
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 0.0
}

remove_fillers
set before [instance_state]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source flow/reset_trees.tcl

# CLOCK BALANCE
# The top's trees were balanced on estimated wires, and the extracted ones
# clocked the stop controllers about 0.8 ns ahead of their partitions' flops
# (run 019), so the leaves are balanced again on the routed tree.
if {$level eq "bhs_top"} {
  balance_leaves 0.45 8 0
  split_clock_fanout 8
}

# CLOCK SINKS ON A TRUNK
# The tree builder can hang a register straight on a net of its H-tree that
# also feeds leaf buffers. In run 025's partition u_msg_in.full sat so on
# clknet_4_4__leaf_clk_regs (sg13g2_buf_4, 133 fF) and got 164.61 ps of clock
# slew at typical, over sign-off's 150 ps, arriving about 0.2 ns before the
# leaves' registers. Where a level sets eco_trunk_sink_buffer, each such
# register or SRAM clock pin gets a buffer of that cell of its own, beside
# it, which gives it a leaf's slew and a leaf's delay.
proc buffer_trunk_sinks {buffer_cell} {
  set made 0
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    # Clock gates sit on the trunk by design.
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "CLOCK"} continue
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set feeds_buffers 0
    foreach iterm [$db_net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set feeds_buffers 1
      }
    }
    if {!$feeds_buffers} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name trunk_sink_buffer -net_name trunk_sink_net
    puts "Trunk sink buffered: [get_full_name $pin] on [get_full_name $net]"
    incr made
  }
  puts "Trunk sinks buffered: $made"
}
if {[info exists eco_trunk_sink_buffer]} {
  buffer_trunk_sinks $eco_trunk_sink_buffer
}

# Slew and load first: routed wires broke limits that the estimates had met
# (run 017).
# repair_design times the nets it makes without wires, since they have no
# parasitics until the next round's extraction (EST-0027), and so gives them
# sg13g2_buf_1: on its routed nets such a buffer drove 160 fF in run 024's
# partition, 306 fF at its top, and 281 fF at a slew of 1.75 ns in run 025's
# last partition round, which left -0.857 ns that the round had read as met.
# Every buffer it adds here is made sg13g2_buf_8, as the ECO's own overload
# and long-wire buffers are, before setup repair times them.
set designed [instance_state]
repair_design -slew_margin 10 -cap_margin 10
set design_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $designed $name]} continue
  if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
    replace_cell $name sg13g2_buf_8
    incr design_buffers
  }
}
puts "Design repair buffers made sg13g2_buf_8: $design_buffers"
if {![info exists overload_margin]} {
  set overload_margin 0.1
}
if {![info exists overload_split_um]} {
  set overload_split_um 0
}
if {[info exists rerouted_overload_margin]} {
  buffer_overloaded_nets $rerouted_overload_margin sg13g2_buf_8 $overload_split_um 1
}
buffer_overloaded_nets $overload_margin sg13g2_buf_8 $overload_split_um
buffer_long_wires 120 sg13g2_buf_8 $eco_setup_margin
if {![info exists eco_setup_options]} {
  set eco_setup_options {}
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap {*}$eco_setup_options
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
# again. So do the nets on the level's ports and on a hardened block's pins
# where eco_reroute_pin_nets is set: the detailed router could not read back
# their wires (DRT-1010, a non-orthogonal segment at a partition pin in run
# 016 and at a port of the top in run 020). With extraction in a session of
# its own, the top's router read them back (run 022), and rerouting them in
# every round broke load limits on nets that no repair had touched.
if {![info exists eco_reroute_pin_nets]} {
  set eco_reroute_pin_nets 1
}
set touched {}
foreach net [$block getNets] {
  if {$eco_reroute_pin_nets && ![$net isSpecial] && [llength [$net getBTerms]] > 0} {
    dict set touched [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unchanged [expr {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]}]
  if {$unchanged && !($eco_reroute_pin_nets && [[$inst getMaster] isBlock])} {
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

global_route -end_incremental -allow_congestion

set route_args [list -output_drc $build/reports/${to}_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Diodes go where fill stood, and only their nets are routed again. A gate
# pin that three diode rounds leave gets a buffer of its own (see
# flow/lib/antennas.tcl), and the diode rounds run again.
proc repair_antennas_by_diodes {route_args} {
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $::antenna_diode -iterations 1 -ratio_margin 20
    global_connect
    detailed_route {*}$route_args
  }
}
repair_antennas_by_diodes $route_args
if {[check_antennas -report_file $build/reports/${to}_antennas_diodes.rpt]} {
  global_route -start_incremental -allow_congestion
  buffer_antenna_pins $build/reports/${to}_antennas_diodes.rpt sg13g2_buf_8
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args
  repair_antennas_by_diodes $route_args
}
check_antennas -report_file $build/reports/${to}_antennas.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

save_stage $to
report_route $to
finish_checks
