// Root clock gate built on the library's latch-based gating cell.
module bhs_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gclk
);

  sg13g2_slgcp_1 u_gate (
    .GCLK (gclk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
