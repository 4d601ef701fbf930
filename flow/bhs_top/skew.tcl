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
