set block [ord::get_db_block]
set site [core_site]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# MACROS BY ROLE
# Banks are told apart by instance name, so bank 0 is the one that sorts first.
set banks {}
set state_ram ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_2P_256x32_c2_bm_bist { lappend banks $inst }
    RM_IHPSG13_1P_64x64_c2_bm_bist { set state_ram $inst }
  }
}
if {[llength $banks] != 2 || $state_ram eq ""} {
  error "expected two accumulator banks and one state SRAM, found [llength $banks] and '$state_ram'"
}
lassign $banks bank0 bank1

# AREA
lassign [instance_areas] cell_area macro_area

# Hold chains are not in the netlist yet. We allow two delay cells on each
# SRAM input that logic drives and four on each sample input.
set sample_inputs [llength [get_ports {axis_tdata[*] axis_tvalid}]]
set hold_area [expr {[sram_hold_area [concat $banks $state_ram]] + 4 * $sample_inputs * [delay_cell_area]}]

set free_area [expr {$growth * ($cell_area + $hold_area) / $utilization}]

# OUTLINE
set column_height 0.0
set macro_width 0.0
foreach inst [concat $state_ram $banks] {
  lassign [upright_size $inst] width height
  set column_height [expr {max($column_height, $height)}]
  set macro_width [expr {$macro_width + $width}]
}
set rows [expr {int(ceil(($column_height + $channel_north + $channel_south) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil(($free_area + $macro_area) / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]

set strap_origin $die_margin_x
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

# Tracks sit on the cells' own grid: 0.48 um across, 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# COLUMNS
# West to east: state SRAM, the logic column, bank 0, read-add-write, bank 1.
# Bank 1 stands at the east edge. Run 012 found that an east logic column
# made every unit that talks to dwell control, prediction and commands send
# its nets across both banks; the detector and the configuration have about
# 500 such nets. Both banks still face the middle column.
set macro_y [snap [expr {$die_margin_y + $channel_south}] 0.42]
set core_east [expr {$die_margin_x + $core_width}]

set x [place_upright $state_ram [snap $die_margin_x 0.48] $macro_y R90]
set west_x0 [expr {$x + [lindex [upright_size $state_ram] 0]}]
set bank1_x [snap [expr {$core_east - [lindex [upright_size $bank1] 0]}] 0.48]
set bank1_x [place_upright $bank1 $bank1_x $macro_y R270 $core_east]
set bank0_x [snap [expr {$bank1_x - $middle_column - [lindex [upright_size $bank0] 0]}] 0.48]
set bank0_x [place_upright $bank0 $bank0_x $macro_y R90 [expr {$bank1_x - $middle_column}]]
set west_column [list $west_x0 $bank0_x]
set middle_x0 [expr {$bank0_x + [lindex [upright_size $bank0] 0]}]
set middle_column_box [list $middle_x0 $bank1_x]
set east_column [list $bank1_x $core_east]

# UNIT FENCES
# Each unit's cells carry its instance path. The read-add-write goes to the
# middle column and every other unit to the west column; the glue, the
# message endpoints and the buffers that repair adds are left free. The
# fences are inclusive: free cells may enter them.
proc unit_fence {name box prefixes} {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach prefix $prefixes {
      if {[string match "$prefix.*" [$inst getName]]} {
        $group addInst $inst
        incr count
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        break
      }
    }
  }
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts [format "FENCE %s %d cells, %.0f um2 in %.0f um2 (%.1f%%)" $name $count $area $free [expr {100.0 * $area / $free}]]
}
set core_y0 $die_margin_y
set core_y1 [expr {$die_margin_y + $core_height}]
unit_fence middle [list [expr {$middle_x0 + $macro_halo_x}] $core_y0 [expr {$bank1_x - $macro_halo_x}] $core_y1] $middle_units
unit_fence west [list [expr {$west_x0 + $macro_halo_x}] $core_y0 [expr {$bank0_x - $macro_halo_x}] $core_y1] $west_units

# Rows stop at the keep-out around each macro.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# PINS
# Samples and the clock enter above the logic column. Everything else
# leaves at the east end of the south edge, below bank 1, facing the top region.
set north_pins [get_ports {ch_clk axis_tvalid axis_tdata[*]}]
set south_pins {}
foreach port [get_ports *] {
  if {$port ni $north_pins} {
    lappend south_pins $port
  }
}
lassign $west_column west_x0 west_x1
set north_center [expr {($west_x0 + $west_x1) / 2}]
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$north_center - 20}]-[expr {$north_center + 20}]
lassign $east_column east_x0 east_x1
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$east_x0 + 10}]-[expr {$east_x1 - 10}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.96

# TIES
repair_tie_fanout -separation 2.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2.0 sg13g2_tiehi/L_HI
tie_sram_pins [concat $state_ram $banks] $macro_halo_x
place_sram_captures [concat $state_ram $banks] $macro_halo_x

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Followpins run parallel to Metal5, so the rails are joined to TopMetal1 by
# stacked vias. Metal5 then holds the via landings and stays free for routing.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -spacing [expr {$topmetal1_pitch / 2 - $topmetal1_width}] -offset [expr {$topmetal1_pitch / 4}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Rotated, the SRAM supply bars run east-west on Metal4, so every TopMetal1
# strap that crosses a bar of its net drops a via stack onto it.
define_pdn_grid -macro -name sram -cells $macros -halo {0 0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen
thin_sram_vias $banks 4

puts [format "FLOORPLAN die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, hold estimate %.0f um2, macros %.0f um2" \
  $die_width $die_height $core_width $core_height $cell_area $hold_area $macro_area]
foreach inst [concat $state_ram $banks] {
  set box [$inst getBBox]
  puts "MACRO [$inst getName] [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
