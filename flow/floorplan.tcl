set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/setup.tcl
source flow/lib/floorplan.tcl

link_netlist $build/1_synth.v

source flow/$level/floorplan.tcl

save_stage 2_floorplan
