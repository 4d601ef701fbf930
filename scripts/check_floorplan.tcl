set level $::env(LEVEL)
set final [expr {[info exists ::env(FINAL)] && $::env(FINAL)}]
source flow/$level/setup.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set failures 0
proc verdict {ok message} {
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

# DESIGN
# A placed database from the flow, or a DEF given in its place.
if {[info exists ::env(DEF)]} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    if {[info exists block_views($macro,lef)]} {
      read_lef $block_views($macro,lef)
    } else {
      read_lef $sram_views/lef/$macro.lef
    }
  }
  read_def $::env(DEF)
} else {
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
  read_db $::env(BUILD)/$stage.odb
}
set block [ord::get_db_block]
set core [$block getCoreArea]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}
proc by_master {name} {
  set found {}
  foreach inst $::macro_insts {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
# The pins and ports that a net reaches, directly or through buffers and
# delay cells, which port buffering and hold repair put on the chains.
proc through_buffers {net kind} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    if {$kind eq "BTerm"} {
      set found [concat $found [$net getBTerms]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {$kind eq "SCD" && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      }
    }
  }
  return $found
}
proc shift_load {net} {
  return [lindex [through_buffers $net SCD] 0]
}
proc west_edge {inst} {
  return [um [[$inst getBBox] xMin]]
}

# UTILIZATION
# Standard-cell area, without fill, decap or taps, over the core less macros.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE" && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength [$block getRows]] == 0} {
  puts "NOTE utilization not judged: the design has no rows"
} else {
  set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
  set utilization_pct [expr {100.0 * $cell_area / $free_area}]
  set target [expr {100.0 * $utilization}]
  set window [expr {abs($utilization_pct - $target) <= 2.0}]
  set text [format "utilization %.1f%% (target %.0f%% within two points%s)" $utilization_pct $target \
    [expr {$final ? "" : ", judged only with FINAL=1"}]]
  verdict [expr {$window || !$final}] $text
}

# KEEP-OUTS
# Cells are legal only after detailed placement.
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macro_insts {
    set keep [$macro getBBox]
    set x0 [expr {[um [$keep xMin]] - $macro_halo_x}]
    set x1 [expr {[um [$keep xMax]] + $macro_halo_x}]
    set y0 [expr {[um [$keep yMin]] - $macro_halo_y}]
    set y1 [expr {[um [$keep yMax]] + $macro_halo_y}]
    if {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1} {
      incr intruders
    }
  }
}
if {[info exists stage] && $stage eq "3_1_global_place"} {
  puts "NOTE keep-outs not judged: cells are not legalized at global placement"
} else {
  verdict [expr {$intruders == 0}] "keep-outs of $macro_halo_x x $macro_halo_y um around macros: $intruders cells inside"
}

# PIN SIDES
set die [$block getDieArea]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [expr {[regexp $north_pattern $name] ? "north" : "south"}]
  set box [$bterm getBBox]
  set on_side [expr {$side eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
  if {!$on_side} {
    lappend misplaced $name
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides: [llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# MACRO ORDER AND ORIENTATION
# Each role, west to east, with the orientation it must have.
set previous -1.0
set wrong {}
foreach {master index orientation} $macro_columns {
  set inst [lindex [by_master $master] $index]
  if {$inst eq ""} {
    lappend wrong "$master $index missing"
    continue
  }
  if {[$inst getOrient] ne $orientation} {
    lappend wrong "[$inst getName] is [$inst getOrient], not $orientation"
  }
  if {[west_edge $inst] <= $previous} {
    lappend wrong "[$inst getName] is out of west-to-east order"
  }
  set previous [west_edge $inst]
}
verdict [expr {[llength $wrong] == 0}] "macro order and orientation: [join $wrong {; }]"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_number} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {[llength $high_pins] == 0}] "signal pins at or below $max_routing_layer: [llength $high_pins] above"
verdict [expr {$supply_layers eq $supply_pin_layer}] "supply pins on $supply_pin_layer: found $supply_layers"

if {$level eq "bhs_channel"} {
  # SOUTH PINS AT THE EAST END
  # Bank 1 stands at the east edge, so the south pins lie below it.
  set east_start [um [[[lindex [by_master RM_IHPSG13_2P_256x32_c2_bm_bist] 1] getBBox] xMin]]
  set west_of_end {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [regexp $north_pattern $name]} continue
    if {[um [[$bterm getBBox] xMin]] < $east_start} {
      lappend west_of_end $name
    }
  }
  verdict [expr {[llength $west_of_end] == 0}] "south pins below bank 1 at the east end: [llength $west_of_end] west of it"

  # SCAN CHAINS
  # Each chain is followed from its input port through SCD and Q to its
  # output port. Every scan flop must lie on exactly one chain. A DEF given
  # alone holds no netlist, so its chains are not judged.
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  set reached 0
  set chains [expr {[info exists ::env(DEF)] ? 0 : $scan_chains}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {$length <= $flops} {
      set next [shift_load $net]
      if {$next eq ""} break
      incr length
      set net [[$next findITerm Q] getNet]
    }
    set ends [expr {[$block findBTerm "scan_out\[$chain\]"] in [through_buffers $net BTerm]}]
    verdict $ends "scan chain $chain: $length flops from scan_in to scan_out"
    incr reached $length
  }
  if {$chains} {
    verdict [expr {$reached == $flops}] "scan chains hold $reached of $flops scan flops"
  }
} else {
  # PARTITION ROW
  set channels [by_master bhs_channel]
  foreach {west east} {0 1 2 3} {
    set gap [expr {[west_edge [lindex $channels $east]] - [um [[[lindex $channels $west] getBBox] xMax]]}]
    verdict [expr {$gap <= $partition_gap_limit}] [format "gap between u_channel%d and u_channel%d %.2f um (at most %.0f)" $west $east $gap $partition_gap_limit]
  }
  set aspect [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs($aspect - 5.0) <= 0.1}] [format "die outline %.2f:1 (5:1)" $aspect]
}

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
