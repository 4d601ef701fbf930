# Register and SRAM clock pins with their late arrival at the slow corner.
proc clock_sink_arrivals {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend sinks [list [get_property $pin arrival_max_rise] $pin]
  }
  return [lsort -real -index 0 $sinks]
}

# Cells on the clock path from the port to a pin, nearest the pin first.
proc clock_path_cells {pin} {
  set cells {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    lappend cells [get_full_name $cell]
    set next ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[lindex [split [get_full_name $input] /] end] in {A CLK}} {
        set next $input
      }
    }
    if {$next eq ""} break
    set pin $next
  }
  return $cells
}

# Lowest arrival among the sinks below each cell of the clock tree.
proc lowest_sinks_below {sinks} {
  set lowest [dict create]
  foreach entry $sinks {
    lassign $entry arrival pin
    foreach cell [clock_path_cells $pin] {
      if {![dict exists $lowest $cell] || $arrival < [dict get $lowest $cell]} {
        dict set lowest $cell $arrival
      }
    }
  }
  return $lowest
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Delay of a clock buffer with its wire, from its input to its output.
proc clock_cell_delay {cell} {
  set input [get_pins $cell/A]
  set output [get_pins $cell/X]
  expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}
}

# The tree builder balances each gated subtree against the others with
# chains of delay buffers, sized from its own estimate of each subtree's
# latency. Where that estimate runs long, the chains make the small subtrees
# the latest sinks, and where a leaf clusters gate cells of deep and shallow
# subtrees, the deep ones arrive last. Each round takes the latest sink and
# either removes the delay buffer nearest it, or moves the highest branch
# above it that may move up one stage, onto the input net of the buffer that
# drives it, where that net has room under the fanout limit. Neither may
# bring a sink below the earliest one.
proc trim_delay_buffers {target {limit 8}} {
  set removed 0
  set lifted 0
  set skipped [dict create]
  set block [ord::get_db_block]
  while {1} {
    set sinks [clock_sink_arrivals]
    set earliest [lindex $sinks 0 0]
    set latest [lindex $sinks end 0]
    if {$latest - $earliest <= $target} break
    set lowest [lowest_sinks_below $sinks]
    set path [clock_path_cells [lindex $sinks end 1]]
    set done 0

    # Delay buffer
    foreach cell $path {
      if {![string match delaybuf_* $cell] || [dict exists $skipped $cell]} continue
      if {[dict get $lowest $cell] - [clock_cell_delay $cell] < $earliest} {
        dict set skipped $cell 1
        continue
      }
      remove_buffers $cell
      incr removed
      set done 1
      break
    }

    # Branch, from the root down
    set path [lreverse $path]
    for {set index 1} {!$done && $index < [llength $path]} {incr index} {
      set driver [lindex $path [expr {$index - 1}]]
      set branch [lindex $path $index]
      set driver_inst [$block findInst $driver]
      set branch_inst [$block findInst $branch]
      if {$driver_inst eq "NULL" || $branch_inst eq "NULL"} continue
      if {![string match sg13g2_buf* [[$driver_inst getMaster] getName]]} continue
      if {[net_loads [[$driver_inst findITerm X] getNet]] < 2} continue
      set input_net [[$driver_inst findITerm A] getNet]
      if {[net_loads $input_net] >= $limit} continue
      if {[dict get $lowest $branch] - [clock_cell_delay $driver] < $earliest} continue
      set clock_input [$branch_inst findITerm A]
      if {$clock_input eq "NULL"} {
        set clock_input [$branch_inst findITerm CLK]
      }
      $clock_input disconnect
      $clock_input connect $input_net
      incr lifted
      set done 1
    }
    if {!$done} break
    estimate_parasitics -placement
  }
  set sinks [clock_sink_arrivals]
  puts [format "Clock balance: %d delay buffers removed, %d branches moved up, sinks at %.3f to %.3f ns" $removed $lifted [lindex $sinks 0 0] [lindex $sinks end 0]]
}

# Where the segments of an H-tree are short, the tree builder leaves out the
# buffers of its upper levels, and one root then drove 16 buffers against the
# library's fanout limit of 8 (the top in run 022, the roots of three gated
# subtrees of the partition in run 024). The loads of such a net are split
# by position into groups of at most the limit, each behind one buffer of the
# driver's size at the group's centre.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
    if {[llength $loads] <= $limit} continue
    set loads [lsort -real -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        lassign $load x y inst pin
        lappend pins [get_pins [$inst getName]/$pin]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $group]
      insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {int($sum_x / $count)}]] [ord::dbu_to_microns [expr {int($sum_y / $count)}]]] \
        -buffer_name clock_fanout_buffer -net_name clock_fanout_net
      incr split
    }
  }
  puts "Clock fanout: $split buffers"
}

# A clock buffer over the fanout limit is cloned instead where its input net
# has room: each further group of at most the limit gets a copy of the buffer
# at the group's centre, driven from the same net, so that no sink gets a
# stage more. A buffer added below the driver made its subtree the latest by
# 0.2 ns, beyond what the delay buffers of the others could take back.
proc clone_clock_drivers {limit} {
  set block [ord::get_db_block]
  set cloned 0
  set made 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf* [$master getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $limit} continue
    set input_net [[$inst findITerm A] getNet]
    set input_loads 0
    foreach iterm [$input_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr input_loads
      }
    }
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    if {$input_loads + $groups - 1 > $limit} continue
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -real -index 0 $loads]
    for {set first $size} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set name "clock_clone_[incr made]"
      set clone [odb::dbInst_create $block $master $name]
      set clone_net [odb::dbNet_create $block "${name}_net"]
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect $input_net
      [$clone findITerm X] connect $clone_net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
      $clone setPlacementStatus PLACED
    }
    incr cloned
  }
  puts "Clock fanout: $cloned buffers cloned, $made copies"
}
