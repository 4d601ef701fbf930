source scripts/flat_session.tcl

if {!$with_parasitics} {
  give_up "clock gate SDF: no parasitics, so the delays would leave the wires out"
}
if {$failures} {
  give_up "clock gate SDF: the session above failed"
}

# SDF
# Written with the constraints' derating, so the slow file's maximum and the
# fast file's minimum are the delays that sign-off times against.
set sdf [setting SDF]
file mkdir [file dirname $sdf]
write_sdf -divider / -digits 4 -no_timestamp -no_version $sdf
if {![file exists $sdf] || [file size $sdf] == 0} {
  give_up "clock gate SDF: $sdf not written"
}
puts "PASS SDF $mode $corner: $sdf, [file size $sdf] bytes"
