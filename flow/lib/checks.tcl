set check_failures {}

proc check_fail {message} {
  lappend ::check_failures $message
  puts "CHECK FAILED: $message"
}

# Each constraint file is read with its messages captured, and a command that
# names no object fails the check.
proc check_constraints_match {files} {
  foreach file $files {
    utl::teeStringBegin
    read_sdc $file
    set log [utl::teeStringEnd]
    set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\].*(not found|no valid objects).*$} $log]
    if {[llength $unmatched]} {
      check_fail "$file: [llength $unmatched] constraints match nothing, first: [lindex $unmatched 0]"
    }
  }
}

proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    check_fail "check_setup reports unconstrained or unclocked paths:\n$log"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      check_fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      check_fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      check_fail "macro $name is off the manufacturing grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        check_fail "macro $name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
}

proc check_supplies {{scope full}} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
        if {$loose <= 5} {
          check_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  foreach net {VDD VSS} {
    set options [expr {$scope eq "grid" ? "-floorplanning" : ""}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      check_fail "$net grid: $message"
    }
  }
}

proc finish_checks {} {
  if {[llength $::check_failures]} {
    puts "CHECKS: [llength $::check_failures] failed"
    exit 1
  }
  puts "CHECKS: passed"
}
