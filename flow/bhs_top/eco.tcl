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
  buffer_overloaded_nets_all {*}$args
}
