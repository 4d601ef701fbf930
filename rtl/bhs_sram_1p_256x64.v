// Single-port 256x64 SRAM wrapper holding the detection log.
module bhs_sram_1p_256x64 (
  input         clk,
  input         read_enable,
  input         write_enable,
  input  [7:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data
);

  // BIST port and write mask tied off, A_DLY tied to 1 as the kit asks
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable | write_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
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
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
