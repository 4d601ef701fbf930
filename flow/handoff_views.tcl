set level $::env(LEVEL)
set out $::env(OUT)
source flow/$level/setup.tcl

# The top's timing models are written against the partition's hand-off
# models, which carry the parasitics of their own corner.
if {[info exists ::env(PARTITION_VIEWS)]} {
  foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} {
    set block_views(bhs_channel,lib$name) $::env(PARTITION_VIEWS)/bhs_channel_$corner.lib
  }
}
source flow/lib/setup.tcl

read_db $build/6_final.odb
source $platform/setRC.tcl

switch $::env(VIEW) {
  lef {
    write_abstract_lef -bloat_occupied_layers $out
  }

  netlist {
    # PHYSICAL-ONLY CELLS
    # Fill, decap, taps and antenna diodes. The diodes have a signal pin but
    # no function, so they are picked by their class.
    set physical {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
      set signals 0
      foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
      }
      if {$signals == 0 || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
        lappend physical [$master getName]
      }
    }
    puts "Physical-only masters: [lsort $physical]"

    write_verilog -remove_cells $physical $out/$design.v
    write_verilog -include_pwr_gnd $out/$design.physical.v
  }

  lib {
    # Sign-off's functional constraints with the parasitics that it extracted
    # for this corner, and this corner alone in the session.
    set corner $::env(CORNERS)
    if {[llength $corner] != 1} {
      error "a timing model needs a session with one corner, not $corner"
    }
    set ::clock_tree_built 1
    read_sdc $sdc_func
    read_spef $::env(SPEF)

    # The chip drives the clock ports, so the model takes them with sharp edges.
    set_input_transition 0.0 [get_ports -quiet {ch_clk* fab_clk}]
    write_timing_model -library_name ${design}_$corner -cell_name $design $out

    # SUPPLY PINS
    set supplies {}
    foreach type {POWER GROUND} {
      set names [lmap bterm [[ord::get_db_block] getBTerms] {
        expr {[$bterm getSigType] eq $type ? [$bterm getName] : [continue]}
      }]
      if {[llength $names] != 1} {
        error "a timing model takes one $type port, not [llength $names] ($names)"
      }
      lappend supplies {*}$names
    }
    source flow/liberty_supplies.tcl
    puts "Supply pins [join $supplies { and }], related to [add_supply_pins $out {*}$supplies] signal pins"
  }

  default {
    error "unknown view $::env(VIEW)"
  }
}
