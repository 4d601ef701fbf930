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
  set supplies {}
  foreach mterm [$master getMTerms] {
    lappend pins($level) [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    }
  }
  set size [format "%.2f x %.2f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  verdict [expr {[$master getType] eq "BLOCK" && [llength $supplies] == 2}] \
    "LEF $level.lef: [$master getType] $size, [llength $pins($level)] pins, supplies [lsort $supplies]"
}

# TIMING MODELS
# Every model must hold its level as a cell with exactly the abstract's pins.
foreach level {bhs_channel bhs_top} {
  foreach corner {slow typ fast} {
    read_liberty $handoff/lib/${level}_$corner.lib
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
  }
}

puts "[expr {$failures ? "FAIL" : "PASS"}] read-back LEF and Liberty"
exit [expr {$failures ? 1 : 0}]
