// Single-port 64x64 SRAM wrapper holding the beam state.
module bhs_sram_1p_64x64 (
  input         clk,
  input         enable,
  input         write_enable,
  input  [5:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data
);

  // REN is tied high so that MEN and WEN come straight from their flops. A
  // write then also drives DOUT, which no capture flop samples.
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b1),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
