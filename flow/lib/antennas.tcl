# ANTENNAS THAT DIODES DO NOT MEND
# The top's last ECO round of run 022 left one net, u_report_receiver0's
# beat_data[8] (530 um from its driver to five of its seven loads), with one
# scan flop's D at a ratio of 208 against 200 on Metal4 after its three
# diode rounds. Three more rounds, tried on that routed database, each added
# a diode and left the same pin at 208 (the diodes never entered that pin's
# Metal4 ratio, whose required ratio stayed at the bare 200). A buffer, tried
# on the same database, cleared it at once. A gate pin that still breaks the
# rule after the diode rounds is given a buffer beside it that drives it
# alone. The long wire then ends on the buffer's input, whose gate area
# (0.73 um2 for sg13g2_buf_8, against 0.23 um2 for a scan flop's D) takes
# the ratio of the same metal to about a third, and the pin's new net is
# short.

# Gate pins that break a rule, from a check_antennas report, in odb's names.
proc antenna_violating_pins {report_file} {
  set pins {}
  set pin ""
  set file [open $report_file]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line]} {
      if {$pin eq ""} {
        error "antenna report $report_file: a violation before any pin"
      }
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Buffers each such pin, legalises the new cells with every other cell
# held, and leaves the changed nets without wires for the caller to route.
# Returns the number of buffers.
proc buffer_antenna_pins {report_file buffer_cell} {
  set block [ord::get_db_block]
  set pins [antenna_violating_pins $report_file]
  if {[llength $pins] == 0} {
    return 0
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set nets {}
  foreach name $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "antenna report $report_file: no pin $name in the database"
    }
    set net [$iterm getNet]
    lappend nets $net
    # The STA reads the brackets of a bus register's name as a pattern, so
    # the name is given to it with the escapes that odb keeps.
    set sta_pin [sta::find_pin [string map {\\[ [ \\] ]} $name]]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
      set sta_pin [sta::find_pin $name]
    }
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
      error "antenna buffer: the timer has no pin $name"
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [get_nets [$net getName]] -load_pins $sta_pin -buffer_cell $buffer_cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name antenna_buffer -net_name antenna_net
    puts "Antenna buffer: $name on [$net getName]"
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  # The old nets and the buffers' new nets lose their wires.
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [llength $pins]
}
