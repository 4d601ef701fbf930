set level $::env(LEVEL)
set mode $::env(MODE)
set handoff $::env(HANDOFF)

# LIBRARIES
# The SRAMs are characterized at -55 C for the fast corner.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners slow fast
foreach corner {slow fast} {
  lassign [dict get $corner_libs $corner] stdcell_lib sram_corner
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$stdcell_lib.lib
  foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
                RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }
  if {$level eq "bhs_top"} {
    read_liberty -corner $corner $handoff/lib/bhs_channel_$corner.lib
  }
}

# FINAL NETLIST
# The netlist without physical-only cells, so that all_inputs and all_outputs
# take no supply port. The parasitics also name the antenna diodes' pins,
# which this netlist lacks, and the read-back checks that nothing else is
# missing.
read_verilog $handoff/netlist/$level.v
if {![link_design $level]} {
  error "$level does not link"
}
suppress_msg 1648 1650
foreach corner {slow fast} {
  read_spef -corner $corner $handoff/spef/${level}_$corner.spef
}

# COMMITTED CONSTRAINTS
# Read on the built tree with parasitics, so that every port budget is
# written against the register nearest the mean clock arrival at both corners.
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
write_sdc -no_timestamp $handoff/sdc/$level.$mode.sdc
