# LONG WIRES ON SMALL DRIVERS
# The kit has one size only of several gates (nand3, nand4, nor4, a22oi,
# a221oi and others), so repair_timing cannot size them up, and with
# extracted parasitics it cannot buffer (RSZ-0075). On each failing path, a
# net longer than the limit whose driver is such a cell, or any cell of size
# 1, gets a buffer beside the driver. A path counts as failing below the
# given margin.
proc buffer_long_wires {length_um buffer_cell {margin 0.0} {paths 400}} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $length_um]
  set done [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -slack_max $margin] {
    foreach point [[$path_end path] pins] {
      if {[$point is_top_level_port]} continue
      set pin [sta::sta_to_db_pin $point]
      if {$pin eq "NULL" || ![$pin isOutputSignal]} continue
      set net [$pin getNet]
      if {$net eq "NULL" || [dict exists $done [$net getName]]} continue
      set master [[$pin getInst] getMaster]
      if {![string match *_1 [$master getName]] || [$master isSequential]} continue
      set box [$net getTermBBox]
      if {[$box dx] + [$box dy] < $limit} continue
      dict set done [$net getName] 1
      lassign [[$pin getInst] getLocation] x y
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name long_wire_buffer -net_name long_wire_net
    }
  }
  puts "Long wires: [dict size $done] buffered"
}

# OVERLOADED NETS
# The same holds for slew and load: repair_design found them on the routed
# wires and could not buffer them (a report receiver's register on 340 fF,
# an SRAM read pin on 65 fF against 64, run 020). Each net that breaks a
# limit, tightened here by the given fraction, gets a buffer, which then
# drives every load. Every pin has the same 300 fF limit, so where a length
# is given, on a longer net the buffer goes halfway to its loads and splits
# the wire; otherwise it stands beside the driver. The limits stay tightened
# for the rest of the session.
proc load_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set box [$bterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  return [list $count [expr {$count ? $sum_x / $count : 0}] [expr {$count ? $sum_y / $count : 0}]]
}

# Nets on a port or on a hardened block's pin, which each ECO round routes
# again.
proc rerouted_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc buffer_overloaded_nets {margin buffer_cell {split_length_um 0} {rerouted_only 0}} {
  set block [ord::get_db_block]
  set_max_transition [expr {(1.0 - $margin) * 2.5074}] [current_design]
  set_max_capacitance [expr {(1.0 - $margin) * 0.3}] [current_design]
  with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}

  # Every net is taken from this one report before any buffer goes in, and
  # a net that this session has already buffered, or made for a buffer's
  # input, is left to the next round. The parasitics stay those extracted
  # before the round, so a buffered net still reads its old wire and load,
  # and buffering it again only chains a second buffer onto the first (184
  # of 309 buffers in run 023). The next round extracts the new wires.
  if {![info exists ::overload_round_nets]} {
    set ::overload_round_nets [dict create]
  }
  set overloaded {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    # The report prints bus bits without escapes. A bus port of a cell or
    # block is found so, but get_pins reads the brackets in an instance's
    # name (a register of a bus) as a pattern, which needs them escaped.
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pins] == 0} {
      puts "Overloaded nets: no pin $name"
      continue
    }
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
    set net_name [$net getName]
    if {[dict exists $::overload_round_nets $net_name] || $net_name in $overloaded} continue
    if {$rerouted_only && ![rerouted_net $net]} continue
    if {[$net getFirstOutput] eq "NULL"} continue
    lappend overloaded $net_name
  }

  # Buffer insertion
  foreach net_name $overloaded {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set span [$net getTermBBox]
    lassign [load_centre $net] count load_x load_y
    if {$split_length_um > 0 && $count > 0 && [$span dx] + [$span dy] > [ord::microns_to_dbu $split_length_um]} {
      set x [expr {int(($x + $load_x) / 2)}]
      set y [expr {int(($y + $load_y) / 2)}]
    }
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    insert_buffer -net [get_nets $net_name] -buffer_cell $buffer_cell -location [list $x $y] \
      -buffer_name overload_buffer -net_name overload_net
    # Both sides of the new buffer: the driver's net and the loads' net.
    dict set ::overload_round_nets $net_name 1
    dict set ::overload_round_nets [[$driver getNet] getName] 1
    foreach iterm $loads {
      dict set ::overload_round_nets [[$iterm getNet] getName] 1
    }
  }
  puts "Overloaded nets: [llength $overloaded] buffered"
}
