source scripts/flat_session.tcl

# LIMITS
set skew_limit [setting SKEW_LIMIT 0.6]
set insertion_limit [setting INSERTION_LIMIT 4.6]
if {!$with_parasitics} {
  puts "NOTE clocks propagated over the netlist as it stands, without wires"
}
if {[llength $sdc_warnings]} {
  puts "NOTE [llength $sdc_warnings] warnings from $sdc_files, judged by the flat timing run"
}
set_propagated_clock [all_clocks]

# LATENCY AND SKEW
# The late rising arrival at every flop and SRAM clock pin, counted from the
# clock port. Skew compares arrivals of one derate, so the OCV margin between
# early and late is not counted twice. Clock gates are not sinks.
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend sinks [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  if {[llength $sinks] == 0} {
    verdict 0 "$name $mode $corner: no flop or SRAM clock pins found"
    continue
  }
  set sinks [lsort -real -index 0 $sinks]
  lassign [lindex $sinks 0] earliest first_pin
  lassign [lindex $sinks end] latest last_pin
  set skew [expr {$latest - $earliest}]
  verdict [expr {$latest <= $insertion_limit}] [format "insertion %s %s %s: %.3f ns at most %.1f (%d sinks, latest %s)" \
    $name $mode $corner $latest $insertion_limit [llength $sinks] $last_pin]
  verdict [expr {$skew <= $skew_limit}] [format "skew %s %s %s: %.3f ns at most %.1f (latency %.3f to %.3f ns, earliest %s)" \
    $name $mode $corner $skew $skew_limit $earliest $latest $first_pin]
}

# CLOCK PIN SLEW
# Measured only where the constraints limit the slew on clock paths. The
# limit is read from the constraint text, since the timer keeps no query for it.
set slew_limits {}
foreach sdc $sdc_files {
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match "*-clock_path*" $line]} {
      if {![regexp {\s(\d+(?:\.\d+)?)\s} $line -> value] || ![regexp {\[(.*)\]} $line -> target]} {
        verdict 0 "clock slew limit not understood: $line"
        continue
      }
      foreach clock [eval $target] {
        lappend slew_limits [get_full_name $clock] $value
      }
    }
  }
  close $file
}
if {[llength $slew_limits] == 0} {
  puts "NOTE clock slew: $sdc_files set no clock-path transition limit, so no clock pin slew is checked"
} else {
  set over {}
  set checked 0
  set worst 0.0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
      set name [get_full_name $clock]
      if {![dict exists $slew_limits $name]} continue
      incr checked
      if {$slew > $worst} {
        set worst $slew
      }
      if {$slew > [dict get $slew_limits $name]} {
        lappend over [list $slew [get_full_name $pin] $name]
      }
    }
  }
  verdict [expr {$checked > 0 && [llength $over] == 0}] [format "clock slew %s %s: %d of %d clock pins over their limit, worst %.3f ns (limits %s)" \
    $mode $corner [llength $over] $checked $worst $slew_limits]
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "  %8.3f  %s (%s)" {*}$item]
  }
}

puts [expr {$failures ? "CLOCK TREE CHECK FAILED ($failures)" : "CLOCK TREE CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
