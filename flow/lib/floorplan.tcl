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

proc place_upright {inst x y orientation} {
  $inst setOrient $orientation
  set spans [supply_spans $inst]
  set best ""
  for {set step 0} {$step * 0.48 < $::topmetal1_pitch / 2} {incr step} {
    foreach candidate [list [expr {$x + $step * 0.48}] [expr {$x - $step * 0.48}]] {
      if {$candidate < $::strap_origin} continue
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

