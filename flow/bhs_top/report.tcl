# Internal clock latency of the partition, min and max, from its model.
proc partition_latency {corner} {
  set file [open $::block_views(bhs_channel,lib[lindex [dict get $::corner_libs $corner] 1])]
  set text [read $file]
  close $file
  set latency {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\"\]*\"(\[0-9.\]+)\"" $text -> value]} {
      error "no ${kind}_clock_tree_path in the partition model"
    }
    lappend latency $value
  }
  return $latency
}

# Insertion and skew of each clock from its port to every register and SRAM,
# with the partitions' registers counted through their model's latency. A
# session with several corners gives the latest arrival of any, so the
# figures are the slow corner's.
proc report_clock_trees {file} {
  set channel [open $file w]
  foreach corner {slow} {
    lassign [partition_latency $corner] internal_min internal_max
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set earliest 1e9
      set latest -1e9
      set top_earliest 1e9
      set top_latest -1e9
      set sinks 0
      foreach pin [all_registers -clock $name -clock_pins] {
        set arrival [get_property -object_type pin $pin arrival_max_rise]
        if {$arrival eq ""} continue
        set low $arrival
        set high $arrival
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "bhs_channel"} {
          set low [expr {$arrival + $internal_min}]
          set high [expr {$arrival + $internal_max}]
        } else {
          set top_earliest [expr {min($top_earliest, $arrival)}]
          set top_latest [expr {max($top_latest, $arrival)}]
        }
        set earliest [expr {min($earliest, $low)}]
        set latest [expr {max($latest, $high)}]
        incr sinks
      }
      if {$sinks == 0} continue
      puts $channel [format "%s %s insertion %.3f skew %.3f top_registers %.3f..%.3f sinks %d" \
        $corner $name $latest [expr {$latest - $earliest}] $top_earliest $top_latest $sinks]
    }
  }
  close $channel
  puts [exec cat $file]
}
