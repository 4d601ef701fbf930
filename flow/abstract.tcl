set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/setup.tcl

read_db $build/3_place.odb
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
  # Sign-off's functional constraints, as the top will see the partition.
  read_sdc $sdc_func
  estimate_parasitics -placement

  # Before the tree is built, the clock net is one huge fanout whose wire
  # delay would enter the model as insertion. A trial tree, built here and
  # not saved, gives the model a first estimate of the partition's latency.
  clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 -apply_ndr none
  set ::clock_tree_built 1
  read_sdc $sdc_func
  estimate_parasitics -placement
  set corner $::env(CORNERS)
  write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
}
