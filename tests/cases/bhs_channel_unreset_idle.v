// Channel netlist whose idle flop has its reset tied off, so idle stays unknown after reset.
module bhs_channel (ch_clk, rst_n, axis_tdata, axis_tvalid, clk_en, hold, stop, idle, msg_in_req, msg_in_type, msg_in_data,
  msg_in_ack, msg_out_req, msg_out_type, msg_out_data, msg_out_ack, sf_mark, scan_en, test_mode, scan_in, scan_out);
  input ch_clk;
  input rst_n;
  input [15:0] axis_tdata;
  input axis_tvalid;
  input clk_en;
  input hold;
  input stop;
  output idle;
  input msg_in_req;
  input [2:0] msg_in_type;
  input [15:0] msg_in_data;
  output msg_in_ack;
  output msg_out_req;
  output [2:0] msg_out_type;
  output [15:0] msg_out_data;
  input msg_out_ack;
  input sf_mark;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire one;
  wire zero;

  sg13g2_tiehi u_one (.L_HI(one));
  sg13g2_tielo u_zero (.L_LO(zero));
  sg13g2_dfrbpq_1 u_idle (.CLK(ch_clk), .D(idle), .RESET_B(one), .Q(idle));
  sg13g2_dfrbpq_1 u_ack (.CLK(ch_clk), .D(msg_in_req), .RESET_B(rst_n), .Q(msg_in_ack));
  sg13g2_dfrbpq_1 u_req (.CLK(ch_clk), .D(zero), .RESET_B(rst_n), .Q(msg_out_req));
  assign msg_out_type = 3'b000;
  assign msg_out_data = 16'h0000;
  assign scan_out = 4'b0000;
endmodule
