# SRAM READ PINS
# Sign-off read 64.61 fF on a read pin of the dwell table, against the
# SRAM's limit of 64 fF, where the flow's extraction had it just under
# (run 022). The SRAMs' output pins are held a tenth below their limit
# when the ECO looks for overloaded nets.
set sram_output_limit 0.0576
rename buffer_overloaded_nets buffer_overloaded_nets_all
proc buffer_overloaded_nets {args} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set_max_capacitance $::sram_output_limit [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {![info exists ::clock_leaves_sized]} {
    size_long_clock_leaves
    set ::clock_leaves_sized 1
  }
  buffer_overloaded_nets_all {*}$args
}

# LONG CLOCK LEAVES
# A few of the top's gated subtrees end in leaves whose registers lie far
# apart (the superframe counter along 580 um, groups of configuration
# registers), and their drivers gave up to 258 ps of clock slew at typical
# against the 150 ps limit even as sg13g2_buf_16, since the wire's own
# resistance sets it (run 024). The registers of a leaf that spans more than
# 250 um are grouped along its longer side into stretches of at most 150 um,
# each behind an sg13g2_buf_4 at its centre; a leaf that stays one group
# gets an sg13g2_buf_8. It runs after the leaves are balanced.
proc size_long_clock_leaves {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set stretch [ord::microns_to_dbu 150]
  set sized 0
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    set loads {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
    if {$registers == 0} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] <= [ord::microns_to_dbu 250]} continue
    set axis [expr {[$box dy] > [$box dx] ? 1 : 0}]
    set loads [lsort -integer -index $axis $loads]
    set groups {}
    set group {}
    foreach load $loads {
      if {[llength $group] && [lindex $load $axis] - [lindex $group 0 $axis] > $stretch} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    lappend groups $group
    if {[llength $groups] == 1} {
      if {[[$inst getMaster] getName] in {sg13g2_buf_2 sg13g2_buf_4}} {
        $inst swapMaster [$db findMaster sg13g2_buf_8]
        incr sized
      }
      continue
    }
    foreach group $groups {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        lassign $load x y load_inst pin
        lappend pins [get_pins [$load_inst getName]/$pin]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $group]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {int($sum_x / $count)}]] [ord::dbu_to_microns [expr {int($sum_y / $count)}]]] \
        -buffer_name clock_leaf_buffer -net_name clock_leaf_net
      incr split
    }
  }
  puts "Long clock leaves: $sized drivers sized up, $split buffers for stretches"
}
