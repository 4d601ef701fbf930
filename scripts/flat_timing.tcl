source scripts/flat_session.tcl

if {!$with_parasitics} {
  puts "NOTE clocks are ideal, as before the clock tree"
}

# CONSTRAINTS
# A warning fails the run, since an exception that matches nothing in the
# flat netlist leaves its paths timed as ordinary ones.
verdict [expr {[llength $sdc_warnings] == 0}] "constraints $sdc_files: [llength $sdc_warnings] warnings"
foreach warning [lrange $sdc_warnings 0 4] {
  puts "  $warning"
}

# SLACK BY CHECK
# One path to every endpoint, sorted by the kind of check that ends it.
set groups {
  setup {setup {output setup} {gating setup} max}
  hold {hold {output hold} {gating hold} min}
  recovery {recovery}
  removal {removal}
}
foreach kind [dict keys $groups] {
  set worst($kind) ""
  set failing($kind) {}
}
set other {}
foreach path_end [find_timing_paths -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set role [$path_end check_role]
  set kind ""
  dict for {name roles} $groups {
    if {$role in $roles} {
      set kind $name
    }
  }
  if {$kind eq ""} {
    lappend other $role
    continue
  }
  set slack [expr {[$path_end slack] * 1e9}]
  if {$worst($kind) eq "" || $slack < $worst($kind)} {
    set worst($kind) $slack
  }
  if {$slack < 0} {
    lappend failing($kind) [list $slack [get_full_name [$path_end pin]]]
  }
}
verdict [expr {[llength $other] == 0}] "checks of other kinds: [lsort -unique $other]"

foreach kind [dict keys $groups] {
  if {$worst($kind) eq ""} {
    verdict 0 "$kind $mode $corner: no paths found"
    continue
  }
  set count [llength $failing($kind)]
  verdict [expr {$count == 0}] [format "%s %s %s: worst slack %.3f ns, %d failing endpoints" \
    $kind $mode $corner $worst($kind) $count]
  foreach item [lrange [lsort -real -index 0 $failing($kind)] 0 9] {
    puts [format "  %8.3f  %s" {*}$item]
  }
}

puts [expr {$failures ? "FLAT TIMING FAILED ($failures)" : "FLAT TIMING PASSED"}]
exit [expr {$failures ? 1 : 0}]
