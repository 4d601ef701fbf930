# RESET TREES
# repair_design buffers reset nets with the smallest buffer, and no later
# repair sizes them for recovery: chains of sg13g2_buf_1 on 160 fF took
# 0.5 to 1.0 ns each and missed recovery at both levels (run 017). Every
# buffer between a flop's RESET_B and the tree's root is made a buf_4.
set reset_buffers [dict create]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    set kind [[$buffer getMaster] getName]
    if {![string match sg13g2_buf_* $kind] || [dict exists $reset_buffers [$buffer getName]]} break
    dict set reset_buffers [$buffer getName] 1
    if {$kind in {sg13g2_buf_1 sg13g2_buf_2}} {
      replace_cell [$buffer getName] sg13g2_buf_4
      incr resized
    }
    set net [[$buffer findITerm A] getNet]
  }
}
puts "Reset trees: [dict size $reset_buffers] buffers, $resized made sg13g2_buf_4"
