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
# A few of the top's registers sit far apart on one leaf (the superframe
# counter along the south strip, a report receiver's buffer), and their
# sg13g2_buf_4 drivers gave up to 227 ps of clock slew at typical against the
# 150 ps limit (run 024). A driver of register clock pins whose net spans
# more than 250 um becomes an sg13g2_buf_8, over 500 um an sg13g2_buf_16. It
# runs after the leaves are balanced, so the skew buffers are sized too.
proc size_long_clock_leaves {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni {sg13g2_buf_2 sg13g2_buf_4}} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers == 0} continue
    set box [$net getTermBBox]
    set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    if {$span > 500} {
      $inst swapMaster [$db findMaster sg13g2_buf_16]
    } elseif {$span > 250} {
      $inst swapMaster [$db findMaster sg13g2_buf_8]
    } else {
      continue
    }
    incr sized
  }
  puts "Long clock leaves: $sized drivers sized up"
}
