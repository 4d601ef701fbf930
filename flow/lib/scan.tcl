# Scan flops come out of synthesis with their shift input on their own
# output. After global placement they are stitched into chains by location:
# chain k takes the k-th band of flops from the south, runs west along the
# lower half of its band and back east along the upper half, so that both of
# its ends lie near the scan pins at the east end of the south edge.
proc stitch_chains {count column_width} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }

  # Bands hold equal numbers of flops, so that the chains come out equal.
  set flops [lsort -real -index 2 $flops]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set middle [expr {[llength $band] / 2}]
    set lower {}
    set upper {}
    set rank 0
    foreach flop $band {
      lassign $flop inst x y
      set column [expr {int($x / $column_width)}]
      # Columns alternate direction so that each hop stays short.
      set along [expr {$column % 2 ? -$y : $y}]
      if {$rank >= $middle} {
        lappend upper [list $inst $column $along]
      } else {
        lappend lower [list $inst [expr {-$column}] $along]
      }
      incr rank
    }
    set order {}
    foreach half [list $lower $upper] {
      foreach flop [lsort -integer -index 1 [lsort -real -index 2 $half]] {
        lappend order [lindex $flop 0]
      }
    }
    # A chain must end on a flop with a live reset, so that scan_out is known
    # after reset in functional mode, and never on a synchronizer's first
    # stage. The nearest such flop moves to the end.
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      set inst [lindex $order $last]
      if {![string match *stage1* [$inst getName]] && [has_live_reset $inst]} {
        break
      }
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    connect_chain $order scan_in\[$chain\] scan_out\[$chain\]
    puts "Scan chain $chain: [llength $order] flops"
  }
}

proc connect_chain {order input output} {
  set block [ord::get_db_block]
  set previous [port_net $input]
  foreach inst $order {
    set shift_input [$inst findITerm SCD]
    $shift_input disconnect
    $shift_input connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The output port was tied low until now. The tie and any buffers that
  # repair put after it go too, because a net left behind under the port's
  # name would drive the port a second time in the written netlist.
  set port [$block findBTerm $output]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL"} {
    remove_dangling $tied
  }
}

proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    if {[$input getSigType] eq "SIGNAL"} {
      remove_dangling $input
    }
  }
}

proc has_live_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$reset getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      return 0
    }
  }
  return 1
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}
