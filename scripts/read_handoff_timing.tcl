set level $::env(LEVEL)
set netlist $::env(NETLIST)
set mode $::env(MODE)
set handoff $::env(HANDOFF)
set failures 0
proc verdict {ok message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $message"
  if {!$ok} {
    incr ::failures
  }
}

# The warnings of a command. An error ends the session.
proc quietly {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set messages [sta::redirect_string_end]
  if {$failed} {
    puts "FAIL $script: $error"
    exit 1
  }
  return [regexp -all -inline -line {^Warning.*$} $messages]
}

# LIBRARIES
# Only the kit's views and the partition's hand-off models, at the three
# corners. The SRAMs are characterized at -55 C for the fast corner.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set corners [dict keys $corner_libs]
define_corners {*}$corners
set warnings {}
foreach corner $corners {
  lassign [dict get $corner_libs $corner] stdcell_lib sram_corner
  lappend warnings {*}[quietly {read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$stdcell_lib.lib}]
  foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
                RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    lappend warnings {*}[quietly {read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib}]
  }
  if {$level eq "bhs_top"} {
    lappend warnings {*}[quietly {read_liberty -corner $corner $handoff/lib/bhs_channel_$corner.lib}]
  }
}
verdict [expr {[llength $warnings] == 0}] "Liberty of the kit and the partition: [llength $warnings] warnings [lrange $warnings 0 2]"

# NETLIST
# OpenSTA keeps no supply pins, so the netlist with physical-only cells
# warns once for each supply connection. Those warnings are counted apart.
set supplies {VDD VSS VDD! VSS! VDDARRAY!}
set warnings {}
set supply_pins 0
set messages [quietly {read_verilog $netlist}]
lappend messages {*}[quietly {
  if {![link_design $level]} {
    error "$level does not link"
  }
}]
foreach warning $messages {
  if {[regexp {port (\S+) not found} $warning -> port] && $port in $supplies} {
    incr supply_pins
  } else {
    lappend warnings $warning
  }
}
verdict [expr {[llength $warnings] == 0}] "netlist [file tail $netlist]: [llength $warnings] warnings, $supply_pins supply pins left out [lrange $warnings 0 2]"

# CONSTRAINTS
set warnings [quietly {read_sdc $handoff/sdc/$level.$mode.sdc}]
verdict [expr {[llength $warnings] == 0}] "constraints $level.$mode.sdc: [llength $warnings] warnings [lrange $warnings 0 2]"

# PHYSICAL-ONLY CELLS
# Instances of the masters that only the netlist with physical-only cells
# uses. The parasitics are of the whole layout, so against the other netlist
# they name the antenna diodes' pins, which are then the only ones missing.
set physical_only {}
if {$::env(PHYSICAL_NETLIST) ne $netlist} {
  set used [lsort -unique [lmap cell [get_cells *] {get_property $cell ref_name}]]
  set file [open $::env(PHYSICAL_NETLIST)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\w+)\s+(\S+)\s+\(} $line -> master name] && $master ni $used && $master ne "module"} {
      dict set physical_only $name $master
    }
  }
  close $file
  set masters [lsort -unique [dict values $physical_only]]
  puts "NOTE [dict size $physical_only] physical-only instances left out: $masters"
}

# PARASITICS
foreach corner $corners {
  set warnings {}
  set skipped 0
  foreach warning [quietly {read_spef -corner $corner $handoff/spef/${level}_$corner.spef}] {
    if {[regexp {(?:instance|net) ([^: ]+)(?::\S+)? not found} $warning -> name] && [dict exists $physical_only $name]} {
      incr skipped
    } else {
      lappend warnings $warning
    }
  }
  verdict [expr {[llength $warnings] == 0}] "parasitics ${level}_$corner.spef: [llength $warnings] warnings, $skipped references to physical-only cells skipped [lrange $warnings 0 2]"
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+} $line]} {
    puts "NOTE $line"
  }
}

# TIMING
foreach corner $corners {
  set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
  set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
  puts [format "NOTE worst slack at %s: setup %.3f ns, hold %.3f ns" $corner [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
}
sta::redirect_string_begin
report_checks -path_delay min_max -digits 3
set paths [sta::redirect_string_end]
verdict [regexp {slack \((MET|VIOLATED)\)} $paths] "report_checks ran: [llength [regexp -all -inline {slack \((?:MET|VIOLATED)\)} $paths]] paths"

# SETUP CHECK
# Every object that check_setup lists must be a supply port of the netlist
# with physical-only cells, which carries no timing.
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
set unexplained {}
foreach line [split $setup_report "\n"] {
  set item [string trim $line]
  if {[regexp {^Warning: (.*)$} $item -> heading]} {
    puts "NOTE check_setup: $heading"
  } elseif {$item ne "" && $item ni $supplies} {
    lappend unexplained $item
  }
}
verdict [expr {[llength $unexplained] == 0}] "check_setup: [llength $unexplained] objects other than supply ports [lrange $unexplained 0 4]"

puts "[expr {$failures ? "FAIL" : "PASS"}] read-back $level [file tail $netlist] $mode"
exit [expr {$failures ? 1 : 0}]
