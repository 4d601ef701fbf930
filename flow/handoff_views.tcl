# The block's own abstract and timing models for chip integration.
source flow/bhs_top/setup.tcl
source flow/lib/setup.tcl

read_db $build/6_final.odb
source $platform/setRC.tcl

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
} else {
  # Sign-off's functional constraints with the parasitics that it extracted
  # for this corner, one corner in the session.
  set ::clock_tree_built 1
  read_sdc $sdc_func
  read_spef $::env(SPEF)

  # The chip drives the clock ports, so the model takes them with sharp edges.
  set_input_transition 0.0 [get_ports {ch_clk* fab_clk}]
  write_timing_model -library_name bhs_top_$::env(CORNERS) -cell_name bhs_top $::env(OUT)
}
