# FLAT DESIGN
# The top's netlist with the partition's netlist under each u_channel
# instance, one corner and one mode a session. Without parasitics the clocks
# stay ideal, which suits a netlist from before the clock tree.
set failures 0
proc verdict {ok message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $message"
  if {!$ok} {
    incr ::failures
  }
}
proc give_up {message} {
  puts "FAIL $message"
  exit 1
}
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    give_up "$name is not set"
  }
  return $default
}
proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    give_up "$name: no file $path"
  }
  return $path
}

set mode [setting MODE]
set corner [setting CORNER]
set top_netlist [input_file TOP_NETLIST]
set channel_netlist [input_file CHANNEL_NETLIST]
set sdc_files [list constraints/bhs_top.$mode.sdc]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  lappend sdc_files [input_file EXTRA_SDC]
}
foreach sdc $sdc_files {
  if {![file readable $sdc]} {
    give_up "no constraints file $sdc for mode $mode"
  }
}
set with_parasitics [expr {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""}]
if {$with_parasitics} {
  set top_spef [input_file TOP_SPEF]
  set channel_spef [input_file CHANNEL_SPEF]
}

# LIBRARIES
# The SRAMs are characterized at -55 C for the fast corner.
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_libs $corner]} {
  give_up "unknown corner $corner"
}
lassign [dict get $corner_libs $corner] stdcell_lib sram_corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/$stdcell_lib.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
              RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# NETLISTS
read_verilog $channel_netlist
read_verilog $top_netlist
if {![link_design bhs_top]} {
  give_up "bhs_top does not link from $top_netlist and $channel_netlist"
}
set channels [get_cells u_channel*]
if {[llength $channels] != 4 || [get_property [lindex $channels 0] ref_name] ne "bhs_channel"} {
  give_up "the top does not hold four bhs_channel instances"
}

# PARASITICS
if {$with_parasitics} {
  read_spef $top_spef
  foreach channel $channels {
    read_spef -path [get_full_name $channel] $channel_spef
  }
  # A driver whose net has no load, such as an unused SRAM output, has no
  # parasitics and is left out of the count. A net that crosses into a
  # partition counts as loaded.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  set missing {}
  set found {}
  foreach line $annotation {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
      dict set found $section $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
      set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
      if {$net ne ""} {
        foreach other [get_pins -quiet -of_objects $net] {
          if {[get_property $other is_hierarchical]} {
            lappend loads $other
          }
        }
      }
      if {$section ne "unannotated" || [llength $loads] > 0} {
        lappend missing $name
      }
    }
  }
  if {[dict size $found] != 2} {
    give_up "parasitic annotation report not understood"
  }
  verdict [expr {[llength $missing] == 0}] "parasitics: [llength $missing] loaded drivers without full annotation [lrange $missing 0 4]"
  set ::clock_tree_built 1
} else {
  puts "NOTE no parasitics: wires are not counted"
}

# CONSTRAINTS
sta::redirect_string_begin
set sdc_failed [catch {
  foreach sdc $sdc_files {
    source $sdc
  }
} sdc_error]
set sdc_messages [sta::redirect_string_end]
if {$sdc_failed} {
  give_up "constraints $sdc_files: $sdc_error"
}
set sdc_warnings [regexp -all -inline -line {^Warning.*$} $sdc_messages]
puts "SESSION mode $mode, corner $corner, [llength [get_cells -hierarchical *]] instances"
