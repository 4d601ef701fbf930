// Dwell table macro for the enable proofs, with its contents left free.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  // The read word and the power-up DOUT are left undriven here. The proof
  // script joins them between the two copies and then makes them free, so
  // that both copies see one macro whose contents are unknown.
  wire [31:0] read_word;
  wire [31:0] power_up;
  reg  [31:0] dout;
  reg         started = 1'b0;

  always @(posedge A_CLK) begin
    started <= 1'b1;
    if (A_MEN && A_REN) begin
      dout <= read_word;
    end else if (!started) begin
      dout <= power_up;
    end
  end

  assign A_DOUT = started ? dout : power_up;

endmodule
