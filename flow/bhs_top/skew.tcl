# Leaf nets of a clock with the earliest and latest arrival at their sinks,
# a partition's clock pin counted through its model's internal latency.
proc clock_leaves {clock internal_min internal_max} {
  set leaves [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property -object_type pin $pin arrival_max_rise]
    set low $arrival
    set high $arrival
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "bhs_channel"} {
      set low [expr {$arrival + $internal_min}]
      set high [expr {$arrival + $internal_max}]
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $leaves $net]} {
      lassign [dict get $leaves $net] pins earliest latest
      dict set leaves $net [list [concat $pins [list [get_full_name $pin]]] [expr {min($earliest, $low)}] [expr {max($latest, $high)}]]
    } else {
      dict set leaves $net [list [list [get_full_name $pin]] $low $high]
    }
  }
  return $leaves
}

# A leaf whose earliest sink is more than the skew target ahead of the latest
# sink on any other leaf gets one more buffer ahead of its sinks, round by
# round. On a routed database the extracted parasitics stay (estimate 0), and
# the short nets of the new buffers are timed without wire.
proc balance_leaves {target rounds {estimate 1}} {
  lassign [partition_latency slow] internal_min internal_max
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted 0
    foreach clock [all_clocks] {
      set leaves [clock_leaves [get_name $clock] $internal_min $internal_max]
      foreach net [dict keys $leaves] {
        lassign [dict get $leaves $net] pins earliest
        set others -1e9
        foreach other [dict keys $leaves] {
          if {$other ne $net} {
            set others [expr {max($others, [lindex [dict get $leaves $other] 2])}]
          }
        }
        if {$earliest < $others - $target} {
          insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net] -load_pins [get_pins $pins] \
            -buffer_name clock_skew_buffer -net_name clock_skew_net
          incr inserted
        }
      }
    }
    puts "Skew round $round: $inserted buffers"
    if {$inserted == 0} break
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
}

# CLOCK FANOUT
# Where the segments of an H-tree are short, the tree builder leaves out the
# buffers of its upper levels, and one root then drove 16 buffers against the
# library's fanout limit of 8 (run 022). The loads of such a net are split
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
