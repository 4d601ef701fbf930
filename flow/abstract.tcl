set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/setup.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb
source $platform/setRC.tcl

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef

  # The only TopMetal1 shapes are the supply straps, which stand as pins, so
  # the bloated TopMetal1 blockage is dropped to let the top route across.
  set file [open $build/$design.lef]
  set text [read $file]
  close $file
  regsub {\n    LAYER TopMetal1 ;\n( +RECT[^\n]*\n)+} $text "\n" text
  set file [open $build/$design.lef w]
  puts -nonewline $file $text
  close $file
} else {
  # Sign-off's functional constraints on the partition with its own tree,
  # and extracted parasitics once it is routed.
  set ::clock_tree_built 1
  if {[file exists $build/$stage.$::env(CORNERS).spef]} {
    read_spef $build/$stage.$::env(CORNERS).spef
  } else {
    estimate_parasitics -placement
  }
  read_sdc $sdc_func

  # The clock port's driving cell would enter every arc of the model, and the
  # top times its own driver, so the port is given a sharp edge instead.
  set_input_transition 0.0 [get_ports ch_clk]

  set corner $::env(CORNERS)
  write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
}
