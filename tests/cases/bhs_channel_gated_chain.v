// Channel netlist with four short chains, in which chain 1 runs through a clock gate whose test enable is tied low, so a flush must stall there.
module bhs_channel (ch_clk, rst_n, hold, clk_en, scan_en, test_mode, scan_in, scan_out);
  input ch_clk;
  input rst_n;
  input hold;
  input clk_en;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire zero;
  wire gated_clk;
  wire [7:0] link;

  sg13g2_tielo u_zero (.L_LO(zero));
  sg13g2_slgcp_1 u_gate (.GATE(clk_en), .SCE(zero), .CLK(ch_clk), .GCLK(gated_clk));

  sg13g2_sdfrbpq_1 u_chain0_0 (.CLK(ch_clk), .D(zero), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(link[0]));
  sg13g2_sdfrbpq_1 u_chain0_1 (.CLK(ch_clk), .D(zero), .RESET_B(rst_n), .SCD(link[0]), .SCE(scan_en), .Q(link[1]));
  sg13g2_sdfrbpq_1 u_chain0_2 (.CLK(ch_clk), .D(zero), .RESET_B(rst_n), .SCD(link[1]), .SCE(scan_en), .Q(scan_out[0]));

  sg13g2_sdfrbpq_1 u_chain1_0 (.CLK(ch_clk), .D(zero), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(link[2]));
  sg13g2_sdfrbpq_1 u_chain1_1 (.CLK(gated_clk), .D(zero), .RESET_B(rst_n), .SCD(link[2]), .SCE(scan_en), .Q(link[3]));
  sg13g2_sdfrbpq_1 u_chain1_2 (.CLK(ch_clk), .D(zero), .RESET_B(rst_n), .SCD(link[3]), .SCE(scan_en), .Q(scan_out[1]));

  sg13g2_sdfrbpq_1 u_chain2_0 (.CLK(ch_clk), .D(zero), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(link[4]));
  sg13g2_sdfrbpq_1 u_chain2_1 (.CLK(ch_clk), .D(zero), .RESET_B(rst_n), .SCD(link[4]), .SCE(scan_en), .Q(link[5]));
  sg13g2_sdfrbpq_1 u_chain2_2 (.CLK(ch_clk), .D(zero), .RESET_B(rst_n), .SCD(link[5]), .SCE(scan_en), .Q(scan_out[2]));

  sg13g2_sdfrbpq_1 u_chain3_0 (.CLK(ch_clk), .D(zero), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(link[6]));
  sg13g2_sdfrbpq_1 u_chain3_1 (.CLK(ch_clk), .D(zero), .RESET_B(rst_n), .SCD(link[6]), .SCE(scan_en), .Q(link[7]));
  sg13g2_buf_1 u_out3 (.A(link[7]), .X(scan_out[3]));
endmodule
