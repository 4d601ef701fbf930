# write_timing_model gives a block's supply ports as plain inputs. They are
# made pg_pin groups at the model's nom_voltage, and every signal pin is
# related to them. A model laid out otherwise is an error, so that a changed
# writer cannot pass unchanged.
proc add_supply_pins {path power ground} {
  set file [open $path]
  set text [read $file]
  close $file

  # VOLTAGES
  if {![regexp {\n( *)nom_voltage *: *([0-9.]+) *;\n} $text line indent voltage]} {
    error "$path: no nom_voltage"
  }
  set maps "${indent}voltage_map ($power, $voltage);\n${indent}voltage_map ($ground, 0.0);\n"
  set text [string map [list $line "$line$maps"] $text]

  # SUPPLY PINS
  foreach {name type} [list $power primary_power $ground primary_ground] {
    set pattern "\n( *)pin\\(\"$name\"\\) \{\n *direction : input;\n *capacitance : \[0.\]+;\n *\}\n"
    if {[regsub -all $pattern $text "\n\\1pg_pin(\"$name\") \{\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1\}\n" text] != 1} {
      error "$path: no plain input pin $name to make a supply pin"
    }
  }

  # SIGNAL PINS
  set count [regsub -all {\n( *)(pin\("[^"]+"\) \{)\n} $text \
    "\n\\1\\2\n\\1  related_power_pin : $power;\n\\1  related_ground_pin : $ground;\n" text]
  if {$count == 0} {
    error "$path: no signal pins"
  }

  set file [open $path w]
  puts -nonewline $file $text
  close $file
  return $count
}
