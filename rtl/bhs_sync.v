// Two-stage synchronizer for signals entering a clock domain.
module bhs_sync #(
  parameter WIDTH = 1,
  parameter RESET_VALUE = 0
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage1;  // may go metastable, read only by stage2
  reg [WIDTH-1:0] stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE[WIDTH-1:0];
      stage2 <= RESET_VALUE[WIDTH-1:0];
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
