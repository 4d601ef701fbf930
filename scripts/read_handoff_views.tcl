set handoff $::env(HANDOFF)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures 0
proc verdict {ok message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $message"
  if {!$ok} {
    incr ::failures
  }
}
proc absent {names others} {
  lmap name $names {expr {$name in $others ? [continue] : $name}}
}

# ABSTRACTS
read_lef $platform/lef/sg13g2_tech.lef
foreach level {bhs_channel bhs_top} {
  read_lef $handoff/lef/$level.lef
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    verdict 0 "LEF $level.lef: no macro $level"
    continue
  }
  set pins($level) {}
  set supplies($level) {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies($level) [$mterm getName] [string tolower [$mterm getSigType]]
    } else {
      lappend pins($level) [$mterm getName]
    }
  }
  set types [lsort [dict values $supplies($level)]]
  set size [format "%.2f x %.2f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  verdict [expr {[$master getType] eq "BLOCK" && $types eq {ground power}}] \
    "LEF $level.lef: [$master getType] $size, [llength $pins($level)] signal pins, supplies $supplies($level)"
}

# TIMING MODELS
# Every model must hold its level as a cell with exactly the abstract's signal
# pins, and the abstract's supplies as pg_pin groups of the same type.
set voltages {slow 1.08 typ 1.20 fast 1.32}
foreach level {bhs_channel bhs_top} {
  foreach corner {slow typ fast} {
    set path $handoff/lib/${level}_$corner.lib
    read_liberty $path
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
      verdict 0 "Liberty ${level}_$corner.lib: no cell $level"
      continue
    }
    set ports {}
    foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
      set port [get_property $pin name]
      if {![string match {*\[*} $port] && [llength [get_lib_pins -quiet ${level}_$corner/$level/$port\[*\]]]} {
        continue
      }
      lappend ports $port
    }
    set missing [absent $pins($level) $ports]
    set extra [absent $ports $pins($level)]
    set message "Liberty ${level}_$corner.lib: [llength $ports] pins"
    if {[llength $missing]} {
      append message ", [llength $missing] of the abstract's not in the model ([lrange $missing 0 4])"
    }
    if {[llength $extra]} {
      append message ", [llength $extra] not in the abstract ([lrange $extra 0 4])"
    }
    verdict [expr {[llength $missing] == 0 && [llength $extra] == 0}] $message

    # SUPPLY PINS
    set wrong {}
    dict for {supply type} $supplies($level) {
      set port [$cell find_liberty_port $supply]
      if {$port eq "NULL"} {
        lappend wrong "$supply missing"
      } elseif {![$port is_pwr_gnd] || [sta::liberty_port_direction $port] ne $type} {
        lappend wrong "$supply [sta::liberty_port_direction $port]"
      }
    }
    verdict [expr {[llength $wrong] == 0}] \
      "Liberty ${level}_$corner.lib: supplies [expr {[llength $wrong] ? $wrong : [dict keys $supplies($level)]}] as pg_pin groups"

    # OpenSTA keeps neither voltage_map nor the related pins, so these are
    # read from the text, group by group.
    set file [open $path]
    set text [read $file]
    close $file
    set wrong {}
    dict for {supply type} $supplies($level) {
      set expected 0.0
      if {$type eq "power"} {
        set expected [dict get $voltages $corner]
      }
      set found [lmap {match voltage} [regexp -all -inline "voltage_map *\\( *\"?$supply\"? *, *(\[-0-9.eE\]+) *\\)" $text] {set voltage}]
      if {[llength $found] != 1 || $found != $expected} {
        lappend wrong "voltage_map $supply [expr {[llength $found] ? $found : {missing}}] against $expected V"
      }
    }
    set groups {}
    set related {}
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group name]} {
        lappend groups [list $group $name]
        if {$group eq "pin"} {
          dict set related $name {}
        }
      } elseif {[regexp {^\s*related_(power|ground)_pin\s*:\s*"?(\w+)"?\s*;} $line -> kind rail]} {
        lassign [lindex $groups end] group name
        if {$group eq "pin"} {
          dict set related $name $kind $rail
        }
      }
      if {[regexp {^\s*\}} $line]} {
        set groups [lrange $groups 0 end-1]
      }
    }
    set unrelated {}
    dict for {name supplied} $related {
      if {$name in [dict keys $supplies($level)]} {
        lappend wrong "signal pin $name"
      }
      dict for {supply type} $supplies($level) {
        if {![dict exists $supplied $type] || [dict get $supplied $type] ne $supply} {
          lappend unrelated $name
          break
        }
      }
    }
    if {[llength $unrelated]} {
      lappend wrong "[llength $unrelated] of [dict size $related] signal pins without the related supplies ([lrange $unrelated 0 4])"
    }
    verdict [expr {[llength $wrong] == 0}] \
      "Liberty ${level}_$corner.lib: [expr {[llength $wrong] ? [join $wrong {, }] : "voltage_map at [dict get $voltages $corner] V, [dict size $related] signal pins related to their supplies"}]"
  }
}

puts "[expr {$failures ? "FAIL" : "PASS"}] read-back LEF and Liberty"
exit [expr {$failures ? 1 : 0}]
