proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no CoreSite in the libraries"
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Upright, a macro is as wide as its LEF height and as tall as its LEF width.
proc upright_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getHeight]] [ord::dbu_to_microns [$master getWidth]]]
}

# Standard-cell and macro area of the netlist, in um2.
proc instance_areas {} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

# Two delay cells for each SRAM input that logic drives, as an allowance for
# the hold chains that the netlist does not have yet.
proc sram_hold_area {srams} {
  set inputs 0
  foreach inst $srams {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
        incr inputs
      }
    }
  }
  return [expr {2 * $inputs * [delay_cell_area]}]
}

proc delay_cell_area {} {
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# The TopMetal1 straps are the only way into an SRAM's supply bars, and
# VDD! and VDDARRAY! each cover only part of the macro's width. Each SRAM is
# therefore slid east or west, by less than half a strap pitch, until every
# supply pin has a strap of its net fully across its bars.
proc supply_spans {inst} {
  set master [$inst getMaster]
  set height [ord::dbu_to_microns [$master getHeight]]
  set spans {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set low 0.0
    set high $height
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low [expr {max($low, [ord::dbu_to_microns [$box yMin]])}]
        set high [expr {min($high, [ord::dbu_to_microns [$box yMax]])}]
      }
    }
    # Upright, local y runs west for R90 and east for R270.
    if {[$inst getOrient] eq "R90"} {
      lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
    }
    set net [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    lappend spans [list $net $low $high]
  }
  return $spans
}

proc strap_inside {net low high} {
  set first [expr {$::strap_origin + $::topmetal1_pitch / 4 - $::topmetal1_width / 2 + ($net eq "VSS" ? $::topmetal1_pitch / 2 : 0)}]
  set k [expr {int(ceil(($low + 2.0 - $first) / $::topmetal1_pitch))}]
  set left [expr {$first + $k * $::topmetal1_pitch}]
  return [expr {$left + $::topmetal1_width <= $high - 2.0}]
}

proc place_upright {inst x y orientation {east_limit ""}} {
  $inst setOrient $orientation
  set spans [supply_spans $inst]
  set best ""
  for {set step 0} {$step * 0.48 < $::topmetal1_pitch / 2} {incr step} {
    foreach candidate [list [expr {$x + $step * 0.48}] [expr {$x - $step * 0.48}]] {
      if {$candidate < $::strap_origin} continue
      if {$east_limit ne "" && $candidate + [lindex [upright_size $inst] 0] > $east_limit + 1e-6} continue
      set covered 1
      foreach span $spans {
        lassign $span net low high
        if {![strap_inside $net [expr {$candidate + $low}] [expr {$candidate + $high}]]} {
          set covered 0
        }
      }
      if {$covered} {
        set best $candidate
        break
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    error "no position near $x gives [$inst getName] a strap on every supply pin"
  }
  $inst setLocation [ord::microns_to_dbu $best] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  return $best
}


# SRAM TIES
# The SRAM wrappers tie off the BIST and mask pins, some 350 for each
# two-port bank. repair_tie_fanout gives every pin its own tie cell, and the
# placer, which cannot put cells over an SRAM, left them at the ends of the
# columns with a median of 370 um of wire each, along the edges that the
# read-add-write needs (run 014). Here each run of up to eight tied pins of a
# kind along an SRAM's pin edge shares one tie cell, placed just outside the
# edge beside them; eight is the library's fanout limit. It runs after
# repair_tie_fanout, which would split the shared cells again, and removes
# the tie cells that it leaves without a load.
# A pin whose gate the macro joins only above the pin's own layer gets a tie
# cell of its own (address pins 2 and 3 of both SRAMs, joined on Metal3, each
# with 10.6 to 13.1 um2 of Metal2 inside the macro). Shared, the router
# strapped such a pin to its neighbours on Metal2 at the pin edge, and the
# neighbours' gates, which are on Metal2, then collected that metal: the
# stricter antenna deck read 223.86 at a gate of bank 0 in run 023's top GDS.
# check_antennas sees neither a macro's own metal nor the layer of its gates.
# So does a pin whose LEF declares a cumulative area ratio of 40 or more
# (ANTENNAMAXAREACAR, from the macro's Metal2 alone): the state SRAM's
# A_BIST_ADDR[5] declares 68.9, and the stricter deck read 188 at its gate
# before any routed metal (62 on Metal2, 125 on Metal3), and 230.62 once it
# shared a tie net with seven other BIST pins joined by a Metal4 jumper
# (run 024's partition GDS). At the measured 2.7 times the declared figure,
# a pin from 40 up holds more than half of the rule's 200 inside the macro.
set solo_tie_area_ratio 40.0

# Input pins of a macro whose gate area its LEF gives only on layers above
# the pin's own, or whose declared cumulative area ratio reaches
# solo_tie_area_ratio. An input pin without a gate area stops the flow,
# since its exposure cannot be judged.
proc pins_with_gates_above_pin_layer {lef_file} {
  set file [open $lef_file]
  set lines [split [read $file] "\n"]
  close $file
  set pins {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set input 0
      set gate_layers {}
      set port_layer ""
      set in_port 0
      set area_ratio 0.0
      continue
    }
    if {$pin eq ""} continue
    if {[regexp {^\s*DIRECTION\s+INPUT} $line]} {
      set input 1
    } elseif {[regexp {ANTENNAMAXAREACAR\s+(\S+)\s+LAYER} $line -> ratio]} {
      if {![string is double -strict $ratio]} {
        error "$lef_file: pin $pin: ANTENNAMAXAREACAR $ratio not understood"
      }
      set area_ratio [expr {max($area_ratio, $ratio)}]
    } elseif {[regexp {ANTENNAGATEAREA\s+\S+\s+LAYER\s+(\S+)} $line -> layer]} {
      lappend gate_layers $layer
    } elseif {[regexp {^\s*PORT} $line]} {
      set in_port 1
    } elseif {$in_port && $port_layer eq "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set port_layer $layer
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin} {
      if {$input} {
        if {[llength $gate_layers] == 0} {
          error "$lef_file: input pin $pin has no ANTENNAGATEAREA"
        }
        if {$port_layer ni $gate_layers || $area_ratio >= $::solo_tie_area_ratio} {
          lappend pins $pin
        }
      }
      set pin ""
    }
  }
  return $pins
}

proc tie_sram_pins {srams halo_x} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set made 0
  set moved 0
  set removed 0
  set taken [dict create]
  set row_orient [dict create]
  set row_x ""
  foreach row [$block getRows] {
    lassign [$row getOrigin] origin_x origin_y
    dict set row_orient $origin_y [$row getOrient]
    if {$row_x eq "" || $origin_y < $row_y} {
      set row_x $origin_x
      set row_y $origin_y
      set site_width [[$row getSite] getWidth]
      set row_height [[$row getSite] getHeight]
    }
  }
  set solo_pins [dict create]
  set solo 0
  foreach inst $srams {
    set edge [$inst getBBox]
    set macro [[$inst getMaster] getName]
    if {![dict exists $solo_pins $macro]} {
      dict set solo_pins $macro [pins_with_gates_above_pin_layer [macro_view $macro lef]]
    }
    set pins [dict create]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set kind [[[$driver getInst] getMaster] getName]
      if {$kind ni {sg13g2_tielo sg13g2_tiehi}} continue
      set box [$iterm getBBox]
      set share [expr {[[$iterm getMTerm] getName] ni [dict get $solo_pins $macro]}]
      if {!$share} {
        incr solo
      }
      dict lappend pins [list $kind $share] [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dict for {key list} $pins {
      lassign $key kind share
      set group [expr {$share ? 8 : 1}]
      set master [$db findMaster $kind]
      set output [expr {$kind eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]
      set list [lsort -integer -index 2 $list]
      for {set first 0} {$first < [llength $list]} {incr first $group} {
        set chunk [lrange $list $first [expr {$first + $group - 1}]]
        set x 0
        set y 0
        foreach pin $chunk {
          set x [expr {$x + [lindex $pin 1]}]
          set y [expr {$y + [lindex $pin 2]}]
        }
        set x [expr {$x / [llength $chunk]}]
        set y [expr {$y / [llength $chunk]}]
        set name "[$inst getName]_tie_[incr made]"
        set tie [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType SIGNAL
        [$tie findITerm $output] connect $net
        foreach pin $chunk {
          set iterm [lindex $pin 0]
          set old [$iterm getNet]
          $iterm disconnect
          $iterm connect $net
          incr moved
          set loads 0
          foreach other [$old getITerms] {
            if {[$other isInputSignal]} {
              incr loads
            }
          }
          if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            set driver [$old getFirstOutput]
            odb::dbNet_destroy $old
            if {$driver ne "NULL"} {
              odb::dbInst_destroy [$driver getInst]
              incr removed
            }
          }
        }
        # Beside the pin edge, outside the keep-out, on a free site of a row.
        set gap [ord::microns_to_dbu [expr {$halo_x + 1.0}]]
        if {abs($x - [$edge xMax]) < abs($x - [$edge xMin])} {
          set tx [expr {$row_x + int(ceil(double([$edge xMax] + $gap - $row_x) / $site_width)) * $site_width}]
        } else {
          set tx [expr {$row_x + int(floor(double([$edge xMin] - $gap - [$master getWidth] - $row_x) / $site_width)) * $site_width}]
        }
        set row [expr {int(round(($y - $row_y) / double($row_height)))}]
        while {[dict exists $taken $tx,$row]} {
          incr row
        }
        dict set taken $tx,$row 1
        set ty [expr {$row_y + $row * $row_height}]
        $tie setOrient [dict get $row_orient $ty]
        $tie setLocation $tx $ty
        # Locked, because the global placer took every tie cell to the free
        # south-east corner of the partition, hundreds of um from its pins,
        # where their wires made a routing hot spot (run 019).
        $tie setPlacementStatus LOCKED
      }
    }
  }
  puts "SRAM TIES $made tie cells for $moved pins ($solo with a cell of their own), $removed single-pin tie cells removed"
}

# SRAM READ CAPTURE
# Every read data pin drives exactly one register, which must stand beside
# the pin: the global placer left some up to 350 um away, and the wire broke
# the pin's 64 fF load limit (run 019). Each register goes to the nearest free
# row just outside the column of tie cells, facing its pin, and is locked.
proc place_sram_captures {srams halo_x} {
  set block [ord::get_db_block]
  set placed 0
  set taken [dict create]
  set row_orient [dict create]
  set row_x ""
  foreach row [$block getRows] {
    lassign [$row getOrigin] origin_x origin_y
    dict set row_orient $origin_y [$row getOrient]
    if {$row_x eq "" || $origin_y < $row_y} {
      set row_x $origin_x
      set row_y $origin_y
      set site_width [[$row getSite] getWidth]
      set row_height [[$row getSite] getHeight]
    }
  }
  set rows [dict size $row_orient]
  set tie_width [[[ord::get_db] findMaster sg13g2_tielo] getWidth]
  foreach inst $srams {
    set edge [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        error "[$inst getName]/[[$iterm getMTerm] getName] drives [llength $loads] pins, not one register"
      }
      set register [[lindex $loads 0] getInst]
      if {![[$register getMaster] isSequential]} {
        error "[$inst getName]/[[$iterm getMTerm] getName] drives [$register getName], which is no register"
      }
      set width [[$register getMaster] getWidth]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gap [expr {[ord::microns_to_dbu [expr {$halo_x + 1.0}]] + $tie_width + $site_width}]
      set east [expr {abs($x - [$edge xMax]) < abs($x - [$edge xMin])}]
      if {$east} {
        set column [expr {int(ceil(double([$edge xMax] + $gap - $row_x) / $site_width))}]
      } else {
        set column [expr {int(floor(double([$edge xMin] - $gap - $width - $row_x) / $site_width))}]
      }
      set tx [expr {$row_x + $column * $site_width}]
      set row [expr {int(round(($y - $row_y) / double($row_height)))}]
      set step 0
      while {[dict exists $taken $tx,$row] && $step < $rows} {
        incr step
        set row [expr {$step % 2 ? $row + $step : $row - $step}]
      }
      dict set taken $tx,$row 1
      set ty [expr {$row_y + $row * $row_height}]
      $register setOrient [dict get $row_orient $ty]
      $register setLocation $tx $ty
      $register setPlacementStatus LOCKED
      incr placed
    }
  }
  puts "SRAM CAPTURE $placed registers placed beside their read data pins"
}

# SRAM SUPPLY VIAS
# The macro grid drops a via stack from every TopMetal1 strap onto every
# supply bar of its net that it crosses. Over an SRAM, Metal5 is the only
# routing layer, and those landings leave it few tracks across: the first
# routed partition had 461 Metal5 shorts over bank 0 (run 016). Only every
# keep-th bar of each net keeps its stacks here, spread evenly along the
# macro; the others are reached through the SRAM's own bars.
proc thin_sram_vias {srams keep} {
  set block [ord::get_db_block]
  set removed 0
  set kept 0
  foreach inst $srams {
    set box [$inst getBBox]
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      set stacks [dict create]
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} continue
          if {[$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax] || [$sbox yMin] < [$box yMin] || [$sbox yMax] > [$box yMax]} continue
          dict lappend stacks [expr {([$sbox yMin] + [$sbox yMax]) / 2}] $sbox
        }
      }
      set index 0
      foreach y [lsort -integer [dict keys $stacks]] {
        if {$index % $keep == 0} {
          incr kept [llength [dict get $stacks $y]]
        } else {
          foreach sbox [dict get $stacks $y] {
            odb::dbSBox_destroy $sbox
            incr removed
          }
        }
        incr index
      }
    }
  }
  puts "SRAM VIAS kept $kept, removed $removed"
}
