# The clock port behind a register, through clock gates and buffers.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input [expr {[[$cell getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return ""
}

proc scan_flops {clock} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    if {[clock_port $inst] ne $clock} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return $flops
}

# Rows of scan_row_pitch, taken north or south, each row in the opposite
# direction to the one before.
proc serpentine {flops northward} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / $::scan_row_pitch)}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$northward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach flop $row {
      lappend order [lindex $flop 0]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# A chain ends on a flop with a live reset, so that scan_out is known after
# reset in functional mode, and never on a synchronizer's first stage. The
# nearest such flop moves to the end.
proc safe_end {order} {
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    set inst [lindex $order $last]
    if {![string match *stage1* [$inst getName]] && [has_live_reset $inst]} break
  }
  return [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

proc shift_through {order net} {
  foreach inst $order {
    set shift_input [$inst findITerm SCD]
    $shift_input disconnect
    $shift_input connect $net
    set net [[$inst findITerm Q] getNet]
  }
  return $net
}

proc buffer_at_pin {name port} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Tie cells and buffers left without a load, from a tied-off output.
proc sweep_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} return
    set upstream "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set upstream [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# The fabric chains. Flops are split into vertical bands of equal count, west
# to east. Each chain runs north through the west half of its band and back
# south through the east half, so both ends lie near the south pins.
proc stitch_fabric_chains {chains} {
  set block [ord::get_db_block]
  set flops [lsort -real -index 1 [scan_flops fab_clk]]
  set total [llength $flops]
  set count [llength $chains]
  foreach chain $chains k [lsearch -all $chains *] {
    set band [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set middle [expr {[llength $band] / 2}]
    set order [safe_end [concat [serpentine [lrange $band 0 $middle-1] 1] [serpentine [lrange $band $middle end] 0]]]

    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set input_net [$input_port getNet]
    if {$input_net eq "NULL"} {
      set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input_port connect $input_net
    }
    set buffer [buffer_at_pin scan_input_buffer$chain $input_port]
    [$buffer findITerm A] connect $input_net
    set shift_net [odb::dbNet_create $block scan_input$chain]
    [$buffer findITerm X] connect $shift_net
    set last [shift_through $order $shift_net]

    # The output port keeps its buffer, whose input moves from the tie cell
    # to the end of the chain.
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set driver [[$output_port getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      error "scan_out\[$chain\] has no output buffer"
    }
    set tied [[[$driver getInst] findITerm A] getNet]
    [[$driver getInst] findITerm A] disconnect
    [[$driver getInst] findITerm A] connect $last
    sweep_dangling $tied
    puts "Scan chain $chain: [llength $order] fab_clk flops, last [[lindex $order end] getName]"
  }
}

# A channel's own ch_clkN flops in the top (its stop controller) follow the
# partition's chain 0, between its scan_out[0] and the port's output buffer,
# so the partition's inputs stay as synthesis left them. They are taken
# nearest first from the partition pin.
proc extend_channel_chain {index} {
  set block [ord::get_db_block]
  set partition_output [[$block findInst u_channel$index] findITerm "scan_out\[0\]"]
  set chain_net [$partition_output getNet]
  set output_buffer ""
  foreach iterm [$chain_net getITerms] {
    if {[$iterm isInputSignal]} {
      set output_buffer [$iterm getInst]
    }
  }
  if {$output_buffer eq "" || ![string match sg13g2_buf_* [[$output_buffer getMaster] getName]]} {
    error "u_channel$index/scan_out\[0\] does not reach an output buffer"
  }
  lassign [$partition_output getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set remaining [scan_flops ch_clk$index]
  set order {}
  while {[llength $remaining]} {
    set best 0
    set best_distance 1e9
    foreach flop $remaining position [lsearch -all $remaining *] {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
    }
    lassign [lindex $remaining $best] inst x y
    lappend order $inst
    set remaining [lreplace $remaining $best $best]
  }
  set buffer_input [$output_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect [shift_through $order $chain_net]
  puts "Scan chain [expr {4 * $index}]: [llength $order] ch_clk$index flops after u_channel$index chain 0"
}
