# CLOCKS
foreach index {0 1 2 3} {
  create_clock -name ch_clk$index -period 40.0 [get_ports ch_clk$index]
  set_clock_uncertainty -setup 0.22 [get_clocks ch_clk$index]
  set_clock_uncertainty -hold 0.05 [get_clocks ch_clk$index]
}
create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift selects the scan data input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode gates the stop hold off. The root clock gates open on scan_en.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fab_clk]

# CHANNEL INTERFACES
foreach index {0 1 2 3} {
  set channel [at_mean_arrival ch_clk$index]
  set first [expr {4 * $index}]
  set inputs "ch${index}_axis_tdata\[*\] ch${index}_axis_tvalid ch${index}_stop_req ch${index}_rst_n"
  set outputs "ch${index}_stop_ack"
  foreach bit [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}]] {
    append inputs " scan_in\[$bit\]"
    append outputs " scan_out\[$bit\]"
  }
  set_input_delay {*}$channel -max 20.0 [get_ports $inputs]
  set_input_delay {*}$channel -min 0.0 [get_ports $inputs]
  set_output_delay {*}$channel -max 20.0 [get_ports $outputs]
  set_output_delay {*}$channel -min 0.0 [get_ports $outputs]
}

# FABRIC PORTS
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
  superframe_pulse fab_rst_n scan_en test_mode scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$fabric -max 20.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 20.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# CROSSINGS
set to_channels [get_pins {u_channel*/msg_in_req u_channel*/msg_in_type[*] u_channel*/msg_in_data[*] u_channel*/msg_out_ack u_channel*/sf_mark}]
set from_channels [get_pins {u_channel*/msg_out_req u_channel*/msg_out_type[*] u_channel*/msg_out_data[*] u_channel*/msg_in_ack}]

# Commands, report acknowledges and the superframe mark leave fab_clk
# registers for the channels' synchronizers. The bounds keep their functional
# values, because the wires are the same in shift.
set_max_delay 5.0 -ignore_clock_latency -through $to_channels
# The same paths have no hold relation to the channel clocks.
set_false_path -hold -through $to_channels

# Reports and command acknowledges leave the partitions for fab_clk
# synchronizers, bounded to the whole functional ch_clk period.
set_max_delay 7.2727 -ignore_clock_latency -through $from_channels -to [get_clocks fab_clk]
# The same paths have no hold relation to fab_clk.
set_false_path -hold -through $from_channels -to [get_clocks fab_clk]

# Each stop controller's run state register feeds the first stage of a
# two-stage synchronizer in the fabric, bounded to one functional ch_clk
# period.
set run_state_sources [get_cells {u_stop_control*.running_reg*}]
set run_state_captures [get_pins {u_run_sync.stage1*/D}]
set_max_delay 7.2727 -ignore_clock_latency -from $run_state_sources -to $run_state_captures
# The same path has no hold relation to fab_clk.
set_false_path -hold -from $run_state_sources -to $run_state_captures
