# EXTRACTED PARASITICS
# extract_parasitics leaves the timer without them until the SPEF is read
# back, so timing read straight after it saw pin loads only (run 020).
# The cut resistances are those that sign-off's extraction sets, and like
# sign-off each corner scales the extracted capacitance: 1.12 at slow, 0.88
# at fast. Without the scaling the flow read 0.22 ns less on a path that
# sign-off failed by 0.205 ns (run 021).
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

proc read_extracted_parasitics {name} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  foreach corner [dict keys $::corner_capacitance] {
    set file [open $::build/$name.spef]
    set text [read $file]
    close $file
    regsub -line {^\*C_UNIT .*$} $text "*C_UNIT [dict get $::corner_capacitance $corner] PF" text
    set file [open $::build/$name.$corner.spef w]
    puts -nonewline $file $text
    close $file
  }
  read_corner_parasitics $name
}

proc read_corner_parasitics {name} {
  foreach corner $::corners {
    set extracted [expr {[dict exists $::corner_parasitics $corner] ? [dict get $::corner_parasitics $corner] : $corner}]
    read_spef -corner $corner $::build/$name.$extracted.spef
  }
}
