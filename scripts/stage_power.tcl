# Power of a stage's database at typical, with placement parasitics, by group,
# and the cells of the clock network. ACTIVITY may name the activity file of
# an earlier sign-off run (build/signoff/NAME/activity/activity.tcl): pins
# that kept their names take the workload's activity and the rest is
# propagated from them. A guide for comparing trees before routing; sign-off's
# power comes from the final layout on its own workload.
# usage: LEVEL=bhs_channel BUILD=build/bhs_channel STAGE=4_cts CORNERS=typ \
#          [ACTIVITY=...] openroad -no_init -threads 4 -exit scripts/stage_power.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/setup.tcl

load_stage $::env(STAGE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(ACTIVITY)]} {
  namespace eval ::so {}
  source $::env(ACTIVITY)
}

# GROUPS
report_power -corner typ

# CLOCK NETWORK CELLS
set counts [dict create]
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master] && ![string match sg13g2_slgcp* $master]} continue
  set clocked 0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} { set clocked 1 }
  }
  if {$clocked} { dict incr counts $master }
}
puts "CLOCK CELLS $counts"
puts "REGISTERS [llength [all_registers]]"

# CLOCK SLEW AT REGISTERS
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "WORST CLOCK PIN SLEW %.3f ns at %s" $worst $worst_pin]
