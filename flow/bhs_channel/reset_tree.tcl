# Timing-driven global placement and repair_design leave each reset net as
# chains of small buffers, up to seven deep, which missed recovery at slow.
# The nets are built again as balanced trees and kept from later repair.
set reset_cluster_size 8         ;# the kit's fanout limit
set reset_load_per_drive 0.012   ;# pF for each unit of buffer drive, about 0.25 ns a stage at slow
set reset_buffers {sg13g2_buf_2 2 sg13g2_buf_4 4 sg13g2_buf_8 8 sg13g2_buf_16 16}
set reset_wire_capacitance [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "reset tree: [$inst getName] has no output"
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc reset_loads {net} {
  set loads {}
  foreach iterm [input_loads $net] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc mean {values} {
  return [expr {round([tcl::mathop::+ {*}$values] / double([llength $values]))}]
}

proc pin_capacitance {master pin} {
  set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
  return [get_property $lib_pin capacitance]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every buffer below the net, found through buffers only.
proc buffers_below {net} {
  set found {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found [$inst getName] {*}[buffers_below [output_net $inst]]
    }
  }
  return $found
}

proc strip_buffers {net} {
  set names [buffers_below $net]
  puts "Reset tree: removing [llength $names] buffers below [$net getName]"
  # remove_buffers with no names strips every buffer, the clock tree too.
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}

# Recursive bisection across the longer side, into count groups of at most
# the cluster size. Points are {x y iterm capacitance}.
proc split_by_location {points count} {
  if {$count == 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]

  set low [expr {$count / 2}]
  set high [expr {$count - $low}]
  set total [llength $points]
  set cut [expr {round(double($total) * $low / $count)}]
  set cut [expr {min($cut, $low * $::reset_cluster_size)}]
  set cut [expr {max($cut, $total - $high * $::reset_cluster_size)}]
  return [list {*}[split_by_location [lrange $sorted 0 $cut-1] $low] \
    {*}[split_by_location [lrange $sorted $cut end] $high]]
}

proc buffer_for_load {load} {
  foreach {master drive} $::reset_buffers {
    if {$load <= $drive * $::reset_load_per_drive} {
      return $master
    }
  }
  return $master
}

# A centre that falls on a macro or its halo moves to the nearest free side.
proc place_at {inst x y} {
  set block [ord::get_db_block]
  set halo_x [ord::microns_to_dbu $::macro_halo_x]
  set halo_y [ord::microns_to_dbu $::macro_halo_y]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set y1 [expr {[$box yMax] + $halo_y}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [expr {$x - $x0}] [list $x0 $y] [expr {$x1 - $x}] [list $x1 $y] \
      [expr {$y - $y0}] [list $x $y0] [expr {$y1 - $y}] [list $x $y1]]
    lassign [lindex [lsort -integer -stride 2 -index 0 $moves] 1] x y
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# The registers on the net are clustered, a buffer is placed at each
# cluster's centre, and the buffers are clustered again until one remains,
# which the net's driver then drives. Other loads stay on the driver.
proc build_reset_tree {net label} {
  set block [ord::get_db_block]
  set points {}
  foreach iterm [reset_loads $net] {
    set inst [$iterm getInst]
    lappend points [list {*}[centre $inst] $iterm [pin_capacitance [[$inst getMaster] getName] RESET_B]]
  }
  set sinks [llength $points]
  if {!$sinks} {
    error "reset tree: [$net getName] reaches no register"
  }
  set nets [list $net]

  set level 1
  while {1} {
    set count [expr {([llength $points] + $::reset_cluster_size - 1) / $::reset_cluster_size}]
    set next {}
    set index 0
    foreach group [split_by_location $points $count] {
      set xs [lmap point $group {lindex $point 0}]
      set ys [lmap point $group {lindex $point 1}]
      set x [mean $xs]
      set y [mean $ys]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set load [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 3}]] \
        + [ord::dbu_to_microns $span] * $::reset_wire_capacitance}]
      set master [buffer_for_load $load]

      set name ${label}_level${level}_$index
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm X] connect $output
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $output
      }
      place_at $buffer $x $y
      lappend nets $output
      lappend next [list $x $y [$buffer findITerm A] [pin_capacitance $master A]]
      incr index
    }
    set points $next
    if {[llength $points] == 1} break
    incr level
  }
  [lindex $points 0 2] connect $net

  foreach tree_net $nets {
    $tree_net setDoNotTouch 1
  }
  puts "Reset tree $label: $sinks registers, $level levels, [expr {[llength $nets] - 1}] buffers"
}

# The port keeps its own buffer, which drives the tree's root and any gate
# that derives another reset from the port. Such a gate moves to the centre
# of its registers, beside its own tree's root, so that the port buffer
# drives the one long wire for both trees. With the gate and root beside the
# port instead, the slowest register was 0.14 ns later at slow.
proc build_port_reset_trees {port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  # Timing-driven global placement may have buffered the port net already
  # (two sg13g2_buf_1 in run 020): those go, and one port buffer drives all.
  set loads [input_loads $port_net]
  if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
    strip_buffers $port_net
    set port_net [[$block findBTerm $port] getNet]
    insert_buffer -net [get_nets [$port_net getName]] -buffer_cell sg13g2_buf_16 \
      -buffer_name ${port}_port_buffer -net_name ${port}_buffered
    set loads [input_loads [[$block findBTerm $port] getNet]]
  }
  if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
    error "reset tree: $port must drive exactly one port buffer"
  }
  set port_buffer [[lindex $loads 0] getInst]
  replace_cell [$port_buffer getName] sg13g2_buf_16
  strip_buffers [output_net $port_buffer]

  set gates {}
  foreach iterm [input_loads [output_net $port_buffer]] {
    set gate [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "RESET_B" && $gate ni $gates} {
      lappend gates $gate
    }
  }

  set gate_index 0
  foreach gate $gates {
    strip_buffers [output_net $gate]
    set registers [reset_loads [output_net $gate]]
    if {![llength $registers]} continue
    set xs [lmap register $registers {lindex [centre [$register getInst]] 0}]
    set ys [lmap register $registers {lindex [centre [$register getInst]] 1}]
    place_at $gate [mean $xs] [mean $ys]
    set stronger [regsub {_1$} [[$gate getMaster] getName] _2]
    if {[[ord::get_db] findMaster $stronger] ne "NULL"} {
      replace_cell [$gate getName] $stronger
    }
    build_reset_tree [output_net $gate] ${port}_gate[incr gate_index]
  }
  build_reset_tree [output_net $port_buffer] $port
}

# CHANNEL RESET
# The stop hold gates rst_n into the datapath reset inside the partition.
build_port_reset_trees rst_n
detailed_placement
