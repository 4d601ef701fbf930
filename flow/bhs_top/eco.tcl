# SRAM READ PINS
# Sign-off read 64.61 fF on a read pin of the dwell table, against the
# SRAM's limit of 64 fF, where the flow's extraction had it just under
# (run 022). The SRAMs' output pins are held a tenth below their limit
# when the ECO looks for overloaded nets.
set sram_output_limit 0.0576
rename buffer_overloaded_nets buffer_overloaded_nets_all
proc buffer_overloaded_nets {args} {
  # Clock leaves and stop request budgets first, once a round
  if {![info exists ::top_repair_prepared]} {
    buffer_slow_clock_leaves $::clock_leaf_slew_limit
    widen_stop_request_hold $::stop_request_hold_budget
    set ::top_repair_prepared 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set_max_capacitance $::sram_output_limit [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  buffer_overloaded_nets_all {*}$args
}

# CLOCK LEAVES FAR FROM THEIR SINKS
# The tree builder can leave a gated subtree's leaf buffer far from its
# registers. In run 027 clkbuf_2_0_0__05181_ (sg13g2_buf_8) stood about
# 250 um from its four registers, and sign-off read 151.48 ps of clock slew
# at typical against its 150 ps limit (211.6 ps at slow). A register clock
# pin over clock_leaf_slew_limit at slow gets a buffer of its driver's cell
# halfway between the driver and its net's sinks, which halves the wire
# that each stage drives. The step runs once a round, ahead of the first
# search for overloaded nets, so that setup and hold repair time the new
# stage.
set clock_leaf_slew_limit 0.19
proc buffer_slow_clock_leaves {limit} {
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} continue
    set db_net [[sta::sta_to_db_pin $pin] getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} continue
    dict set nets [$db_net getName] $db_net
  }
  set made 0
  dict for {name db_net} $nets {
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$db_net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    set x [expr {int(($driver_x + $sum_x / $count) / 2)}]
    set y [expr {int(($driver_y + $sum_y / $count) / 2)}]
    insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -net [get_nets $name] -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_leaf_buffer -net_name clock_leaf_net
    puts "Clock leaf buffered: $name, $count sinks, driver at [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]"
    incr made
  }
  puts "Clock leaves buffered: $made"
}

# STOP REQUEST HOLD
# Each chN_stop_req budget counts from the register nearest ch_clkN's mean
# arrival. At the top that is a stop controller register, but in the flat
# netlist, with the partition's own registers counted, it is one inside the
# partition that fast clocks about 0.23 ns earlier. Run 027's first layout
# met hold at the top and missed it flat by 0.027 ns at
# u_stop_control1.state[5] (run 025 by 0.065 ns at the same controller).
# The ECO repairs hold on these inputs as if they were launched
# stop_request_hold_budget earlier; sign-off and the later stages read the
# constraints unchanged.
set stop_request_hold_budget 0.25
proc widen_stop_request_hold {budget} {
  foreach index {0 1 2 3} {
    set port [get_ports ch${index}_stop_req]
    set_input_delay {*}[at_mean_arrival ch_clk$index] -min [expr {-$budget}] $port
    report_checks -from $port -path_delay min_max -format end
  }
}
