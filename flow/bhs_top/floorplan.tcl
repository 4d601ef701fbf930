set block [ord::get_db_block]
set site [core_site]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# INSTANCES BY ROLE
set channels {}
set dwell_table ""
set detection_log ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    bhs_channel { lappend channels $inst }
    RM_IHPSG13_1P_256x32_c2_bm_bist { set dwell_table $inst }
    RM_IHPSG13_1P_256x64_c2_bm_bist { set detection_log $inst }
  }
}
if {[llength $channels] != 4 || $dwell_table eq "" || $detection_log eq ""} {
  error "expected four channels, the dwell table and the detection log"
}
set partition_master [[lindex $channels 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

# TOP REGION AREA
# The partitions count as macros here, so only the top's own cells and SRAMs
# size the region between channels 1 and 2.
lassign [instance_areas] cell_area macro_area
set sram_area 0.0
foreach inst [list $dwell_table $detection_log] {
  lassign [upright_size $inst] width height
  set sram_area [expr {$sram_area + $width * $height}]
}
set hold_area [sram_hold_area [list $dwell_table $detection_log]]
set region_area [expr {$growth * ($cell_area + $hold_area) / $utilization + $sram_area}]

# SOUTH STRIP
# Every net between channels 0 and 1 and the rest of the top, other than
# channel 0's and 1's own stop controllers, crosses the cut beside the top
# region. They run east-west on Metal3 and Metal5 at the given track use.
set west [lrange $channels 0 1]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET}} continue
  set on_west 0
  set elsewhere 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst in $west || [string match {u_stop_control[01]*} [$inst getName]]} {
      set on_west 1
    } else {
      set elsewhere 1
    }
  }
  if {$on_west && $elsewhere} {
    incr crossing
  }
}
set track_pitch 0.42
set routing_height [expr {$crossing * $track_pitch / (2 * $track_use)}]
set strip_rows [expr {int(ceil($routing_height / $row_height)) + $glue_rows}]
set strip_height [expr {$strip_rows * $row_height}]

# OUTLINE
set north_rows [expr {int(ceil($north_margin / $row_height))}]
set core_rows [expr {$strip_rows + int(ceil($partition_height / $row_height)) + $north_rows}]
set core_height [expr {$core_rows * $row_height}]
set region_width [expr {ceil($region_area / $core_height / $site_width) * $site_width}]

# The die outline was fixed at RTL freeze and is a goal of the level, so the
# top region takes the die width that the four partitions leave. A region
# narrower than its area asks for congested the top's global route (run 021).
set frozen_die_width 5152.32
set frozen_region [expr {$frozen_die_width - 2 * $die_margin_x - 4 * $partition_width - 2 * $partition_gap}]
set frozen_region [expr {floor($frozen_region / $site_width) * $site_width}]
puts [format "FLOORPLAN top region %.2f um wide at the frozen die width, %.2f um by area" $frozen_region $region_width]
set region_width $frozen_region
set core_width [expr {4 * $partition_width + 2 * $partition_gap + $region_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]

set strap_origin $die_margin_x
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITIONS
# West to east: channel 0, channel 1, top region, channel 2, channel 3. The
# east pair is mirrored so that every partition's south pins face the region.
set partition_y [snap [expr {$die_margin_y + $strip_height}] $row_height]
set x $die_margin_x
foreach inst $channels orientation {R0 R0 MY MY} {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu [snap $x 0.48]] [ord::microns_to_dbu $partition_y]
  $inst setPlacementStatus FIRM
  set gap [expr {$inst eq [lindex $channels 1] ? $region_width : $partition_gap}]
  set x [expr {$x + $partition_width + $gap}]
}
set region_x0 [expr {$die_margin_x + 2 * $partition_width + $partition_gap}]
set region_x1 [expr {$region_x0 + $region_width}]

# SRAMS
# Both stand upright at the region's sides with their pins facing inwards:
# the dwell table on the west side beside the sequencer, the detection log on
# the east side beside the merge. They hang from the top of the core, so
# that the region's south part, where the partitions' message pins and the
# register port are, has no SRAM in it. Standing on the south strip, they cut
# the region's logic from the strip below them, and nets between the two
# detoured around the SRAMs (0.6 pF on one command sender net, run 015).
set core_top [expr {$die_margin_y + $core_height}]
lassign [upright_size $dwell_table] table_width table_height
lassign [upright_size $detection_log] log_width log_height
set table_y [snap [expr {$core_top - $macro_halo_y - $table_height}] 0.42]
set log_y [snap [expr {$core_top - $macro_halo_y - $log_height}] 0.42]
if {$table_y + $table_height > $core_top || $log_y + $log_height > $core_top} {
  set table_y [expr {$table_y - 0.42}]
  set log_y [expr {$log_y - 0.42}]
}
place_upright $dwell_table [snap [expr {$region_x0 + $macro_halo_x}] 0.48] $table_y R90
place_upright $detection_log [snap [expr {$region_x1 - $macro_halo_x - $log_width}] 0.48] $log_y R270

cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width 20

# TIES
# Made before the fence, so that the SRAMs' tie cells are held in the top
# region too. Left free, the detection log's BIST ties went under channel 2
# and their nets crossed the partition below TopMetal1.
repair_tie_fanout -separation 2.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2.0 sg13g2_tiehi/L_HI
tie_sram_pins [list $dwell_table $detection_log] $macro_halo_x

# REGION
# The top's own logic, the stop controllers aside, is held between channels 1
# and 2 during global placement. Left free, timing-driven placement put the
# report receivers of channels 2 and 3 in the south strip under channel 2,
# 488 nets crossed the cut beside the detection log, and global routing
# overflowed there. The fence holds through every placement stage.
set core [$block getCoreArea]
set region [odb::dbRegion_create $block fabric]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $region_x0] [$core yMin] [ord::microns_to_dbu $region_x1] [$core yMax]
set group [odb::dbGroup_create $region fabric]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [string match u_stop_control* $name]} continue
  if {[string match u_* $name] || [string match _* $name]} {
    $group addInst $inst
  }
}

# PINS
# Samples and each clock sit above the partition pins they feed. Resets, stop
# handshakes and a channel's scan chains sit below its partition's south pins.
# The register port, the superframe pulse and the fabric's own scan ports are
# below the top region.
proc pin_span {inst pattern} {
  set low 1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set low [expr {min($low, [ord::dbu_to_microns [$box xMin]])}]
    set high [expr {max($high, [ord::dbu_to_microns [$box xMax]])}]
  }
  return [list $low $high]
}

set placed_ports {}
foreach inst $channels index {0 1 2 3} {
  lassign [pin_span $inst axis_*] low high
  set north [get_ports "ch_clk$index ch${index}_axis_tdata\[*\] ch${index}_axis_tvalid"]
  set_io_pin_constraint -pin_names $north -region top:[expr {$low - 10}]-[expr {$high + 10}]
  lassign [pin_span $inst msg_*] low high
  set first [expr {4 * $index}]
  set south [get_ports "ch${index}_rst_n ch${index}_stop_req ch${index}_stop_ack"]
  for {set bit $first} {$bit < $first + 4} {incr bit} {
    lappend south [get_ports "scan_in\[$bit\]"] [get_ports "scan_out\[$bit\]"]
  }
  set_io_pin_constraint -pin_names $south -region bottom:[expr {$low - 20}]-[expr {$high + 20}]
  set placed_ports [concat $placed_ports $north $south]
}
set region_center [expr {($region_x0 + $region_x1) / 2}]
set_io_pin_constraint -pin_names [get_ports fab_clk] -region top:[expr {$region_center - 20}]-[expr {$region_center + 20}]
lappend placed_ports [get_ports fab_clk]
set fabric {}
foreach port [get_ports *] {
  if {$port ni $placed_ports} {
    lappend fabric $port
  }
}
set_io_pin_constraint -pin_names $fabric -region bottom:[expr {$region_x0 + 20}]-[expr {$region_x1 - 20}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.96

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's cells use rails and TopMetal1 straps as in a partition. TopMetal2
# straps across the whole die are the block's supply pins and join the
# partitions' TopMetal1 pins from above.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -spacing [expr {$topmetal1_pitch / 2 - $topmetal1_width}] -offset [expr {$topmetal1_pitch / 4}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch \
  -spacing [expr {$topmetal2_pitch / 2 - $topmetal2_width}] -offset [expr {$topmetal2_pitch / 4}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -macro -name partitions -cells bhs_channel -halo {0 0} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -halo {0 0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

# The top's own TopMetal1 straps stay off the partitions, whose TopMetal1
# carries their supply pins and the top's north-south signals. Blockages hold
# them off while the grid is built and are removed afterwards. The rows above
# and below a partition then reach their straps through the TopMetal2 straps,
# whose pitch leaves one of each net within the margin above the partitions.
set tech [ord::get_db_tech]
set blockages {}
foreach inst $channels {
  set box [$inst getBBox]
  lappend blockages [odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

puts [format "FLOORPLAN die %.2f x %.2f um (%.2f:1), core %.2f x %.2f um, top region %.2f um wide, south strip %.2f um for %d nets, cells %.0f um2, hold estimate %.0f um2" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $region_width $strip_height $crossing $cell_area $hold_area]
foreach inst [concat $channels $dwell_table $detection_log] {
  set box [$inst getBBox]
  puts [format "MACRO %s %s %.2f %.2f %.2f %.2f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
