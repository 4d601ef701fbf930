set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build $::env(BUILD)
source flow/lib/checks.tcl

# Kit SRAM views come from the PDK. The flow platform's copies of the 64-bit
# SRAM Liberty give DOUT a max_capacitance of 6.4e-14 pF, which stops repair.
proc macro_view {macro kind {corner ""}} {
  if {[info exists ::block_views($macro,$kind$corner)]} {
    return $::block_views($macro,$kind$corner)
  }
  set name [expr {$kind eq "lef" ? "$macro.lef" : "${macro}_$corner.lib"}]
  if {![file exists $::sram_views/$kind/$name]} {
    error "no $kind view for $macro $corner"
  }
  return $::sram_views/$kind/$name
}

# TECHNOLOGY
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef [macro_view $macro lef]
}

# CORNERS
# The SRAMs are characterized at -55 C for the fast corner, against -40 C
# for the standard cells. A session may load one corner alone (CORNERS).
# The flow and sign-off read the flow platform's copy of the standard-cell
# Liberty; slow_kit is the slow corner with the kit's own copy, a later
# revision that the flat timing check reads, which a session adds where it
# sets extra_corners. Its parasitics are the slow corner's.
set corner_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C] \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C] \
  slow_kit [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C]]
set corner_parasitics {slow_kit slow}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
if {[info exists extra_corners]} {
  lappend corners {*}$extra_corners
}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_libs $corner] stdcell_lib macro_corner
  if {![file readable $stdcell_lib]} {
    error "no standard-cell Liberty $stdcell_lib for corner $corner"
  }
  read_liberty -corner $corner $stdcell_lib
  foreach macro $macros {
    read_liberty -corner $corner [macro_view $macro lib $macro_corner]
  }
}

set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

proc load_stage {stage} {
  read_db $::build/$stage.odb
  read_flow_sdc
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_routing_layer-$::max_routing_layer
}

proc link_netlist {netlist} {
  read_verilog $netlist
  link_design $::design
  read_flow_sdc
}

# The flow times both modes at once from the functional constraints, with the
# scan controls left free, so that repair also sees the shift paths. Sign-off
# holds both controls constant in each mode, so here their own paths are cut
# and their fanout is left to electrical repair.
proc read_flow_sdc {} {
  source $::platform/setRC.tcl
  check_constraints_match [list $::sdc_func]
  foreach control {scan_en test_mode} {
    unset_case_analysis [get_ports $control]
  }
  set_false_path -from [get_ports {scan_en test_mode}]
  set_dont_use $::dont_use
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_verilog $::build/$stage.v
}

# Setup repair can leave long strings of single-fanout buffers on a path and
# then fail on it. Every buffer that repair added and that only drives
# another such buffer is removed, and the next pass repairs without buffering.
# remove_buffers strips every buffer when given no names, so it is called only
# with a list that is not empty.
proc remove_buffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [[$load getInst] getName]
        }
      }
      if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
        lappend names [$inst getName]
      }
    }
  }
  puts "Removing [llength $names] chained repair buffers"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}
