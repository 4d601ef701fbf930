# CLOCKS
create_clock -name ch_clk -period 40.0 [get_ports ch_clk]
set_clock_uncertainty -setup 0.22 [get_clocks ch_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ch_clk]

# The fabric clock stays outside the partition and serves only the budgets of
# the crossing ports, so it is virtual.
create_clock -name fab_clk -period 40.0
set_clock_uncertainty -setup 0.30 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks ch_clk]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift selects the scan data input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode gates the stop hold off. The root clock gate opens on scan_en.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set channel [at_mean_arrival ch_clk]

# CHANNEL CLOCK PORTS
set inputs [get_ports {axis_tdata[*] axis_tvalid clk_en hold stop rst_n scan_en test_mode scan_in[*]}]
set outputs [get_ports {idle scan_out[*]}]
set_input_delay {*}$channel -max 22.0 $inputs
set_input_delay {*}$channel -min 0.0 $inputs
set_output_delay {*}$channel -max 22.0 $outputs
set_output_delay {*}$channel -min 0.0 $outputs

# FABRIC CROSSINGS
set from_fabric [get_ports {msg_in_req msg_in_type[*] msg_in_data[*] msg_out_ack sf_mark}]
set to_fabric [get_ports {msg_in_ack msg_out_req msg_out_type[*] msg_out_data[*]}]
set_input_delay -clock fab_clk -max 5.0 $from_fabric
set_input_delay -clock fab_clk -min 0.0 $from_fabric
set_output_delay -clock fab_clk -max 5.0 $to_fabric
set_output_delay -clock fab_clk -min 0.0 $to_fabric

# Command requests, held payloads, report acknowledges and the superframe mark
# come from fab_clk registers and are taken through synchronizers. The bound
# stays at the functional ch_clk period, because the wires are the same.
set_max_delay 7.2727 -ignore_clock_latency -from $from_fabric
# The same inputs have no hold relation to ch_clk.
set_false_path -hold -from $from_fabric

# Report requests, held payloads and command acknowledges are captured by
# fab_clk synchronizers in the top, so they are bounded the same way.
set_max_delay 7.2727 -ignore_clock_latency -to $to_fabric
# The same outputs have no hold relation to fab_clk.
set_false_path -hold -to $to_fabric
