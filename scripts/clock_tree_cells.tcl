# Clock tree cells of a stage, by clock port: cells by master and depth,
# buffers that drive a single buffer (chains), sinks, and the clock cells'
# power at typical with placement parasitics.
# usage: LEVEL=bhs_top BUILD=build/bhs_top STAGE=4_cts CORNERS=typ \
#          openroad -no_init -threads 4 -exit scripts/clock_tree_cells.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/setup.tcl

load_stage $::env(STAGE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tree_cell {inst} {
  string match {sg13g2_buf*} [[$inst getMaster] getName]
}
proc gate_cell {inst} {
  string match {sg13g2_*lgcp*} [[$inst getMaster] getName]
}

set block [ord::get_db_block]
set ports {}
foreach port [get_ports -quiet {*clk*}] {
  lappend ports [get_full_name $port]
}
foreach port [lsort $ports] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set masters [dict create]
  set depths [dict create]
  set chains 0
  set sinks 0
  set macros 0
  set cells {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        incr macros
        continue
      }
      if {[tree_cell $inst] || ([gate_cell $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
        dict incr masters [$master getName]
        dict incr depths [expr {$depth + 1}]
        lappend cells [$inst getName]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set next [$out getNet]
            set loads 0
            set buffers 0
            foreach load [$next getITerms] {
              if {[$load isInputSignal]} {
                incr loads
                if {[tree_cell [$load getInst]]} { incr buffers }
              }
            }
            if {$loads == 1 && $buffers == 1} { incr chains }
            lappend queue [list $next [expr {$depth + 1}]]
          }
        }
      } elseif {[$master isSequential] || [string match {*CLK*} [[$iterm getMTerm] getName]]} {
        incr sinks
      }
    }
  }
  puts "CLOCK $port: [llength $cells] cells, $sinks register sinks, $macros macro sinks, $chains buffers driving one buffer"
  puts "  masters [lsort -stride 2 -index 0 $masters]"
  puts "  cells by depth [lsort -stride 2 -integer -index 0 $depths]"
  if {[llength $cells]} {
    # The report's body is evaluated out of this scope, so the cells go in
    # a global.
    set ::tree_cells {}
    foreach name $cells {
      lappend ::tree_cells [get_cells [string map {[ \\[ ] \\]} $name]]
    }
    with_output_to_variable text {report_power -instances $::tree_cells -corner typ}
    set total 0.0
    foreach line [split $text "\n"] {
      if {[regexp {^\s*([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\S+} $line -> internal switching leakage sum]} {
        set total [expr {$total + $sum}]
      }
    }
    puts [format "  power %.3f mW" [expr {$total * 1e3}]]
  }
}
