# Writes the die and every placed instance's box, in microns, for the placement picture.
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match *tap* [$master getName]]} {
    continue
  }
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set box [$inst getBBox]
  puts $out "$kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $out
