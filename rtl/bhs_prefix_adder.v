// Kogge-Stone parallel-prefix adder for single-cycle loops and long paths.
module bhs_prefix_adder #(
  parameter WIDTH = 32
) (
  input  [WIDTH-1:0] a,
  input  [WIDTH-1:0] b,
  input              carry_in,
  output [WIDTH-1:0] sum
);

  localparam LEVELS = $clog2(WIDTH);

  // Level l holds the group generate and propagate of bits i down to
  // i - 2^l + 1, or down to bit 0 once that span passes it.
  wire [WIDTH-1:0] group_generate  [0:LEVELS];
  wire [WIDTH-1:0] group_propagate [0:LEVELS-1];
  wire [WIDTH-1:0] half_sum;
  wire [WIDTH-1:0] carry;

  genvar level;
  genvar bit_index;

  // BIT GENERATE AND PROPAGATE
  // The carry input joins bit 0's generate, so the tree needs no extra
  // column for it.
  assign half_sum = a ^ b;
  assign group_generate[0][0]  = (a[0] & b[0]) | (half_sum[0] & carry_in);
  assign group_propagate[0][0] = half_sum[0];

  generate
    for (bit_index = 1; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
      assign group_generate[0][bit_index]  = a[bit_index] & b[bit_index];
      assign group_propagate[0][bit_index] = half_sum[bit_index];
    end
  endgenerate

  // PREFIX TREE
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_node
        if (bit_index >= (1 << level)) begin : g_combine
          assign group_generate[level + 1][bit_index] = group_generate[level][bit_index]
                                                        | (group_propagate[level][bit_index]
                                                           & group_generate[level][bit_index - (1 << level)]);
        end else begin : g_pass
          assign group_generate[level + 1][bit_index] = group_generate[level][bit_index];
        end
        if (level + 1 < LEVELS) begin : g_propagate
          if (bit_index >= (1 << level)) begin : g_combine
            assign group_propagate[level + 1][bit_index] = group_propagate[level][bit_index]
                                                           & group_propagate[level][bit_index - (1 << level)];
          end else begin : g_pass
            assign group_propagate[level + 1][bit_index] = group_propagate[level][bit_index];
          end
        end
      end
    end
  endgenerate

  // SUM
  assign carry = {group_generate[LEVELS][WIDTH-2:0], carry_in};
  assign sum   = half_sum ^ carry;

endmodule
