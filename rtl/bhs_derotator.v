// Complex multiply of each sample by exp(-j theta) from the sine table.
module bhs_derotator #(
  parameter TAG_WIDTH = 3
) (
  input                      clk,
  input                      rst_n,

  input                      in_valid,
  input      [7:0]           in_i,
  input      [7:0]           in_q,
  input      [TAG_WIDTH-1:0] in_tag,
  input      [7:0]           in_theta,

  output reg                 out_valid,
  output reg [8:0]           out_i,
  output reg [8:0]           out_q,
  output reg [TAG_WIDTH-1:0] out_tag
);

  // TABLE LOOKUP
  wire [7:0] table_cosine;
  wire [7:0] table_sine;

  bhs_sine_table u_table (
    .theta  (in_theta),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  reg                 lookup_valid;
  reg [7:0]           lookup_i;
  reg [7:0]           lookup_q;
  reg [TAG_WIDTH-1:0] lookup_tag;
  reg [7:0]           lookup_cosine;
  reg [7:0]           lookup_sine;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid  <= 1'b0;
      lookup_i      <= 8'd0;
      lookup_q      <= 8'd0;
      lookup_tag    <= {TAG_WIDTH{1'b0}};
      lookup_cosine <= 8'd0;
      lookup_sine   <= 8'd0;
    end else begin
      lookup_valid  <= in_valid;
      lookup_i      <= in_i;
      lookup_q      <= in_q;
      lookup_tag    <= in_tag;
      lookup_cosine <= table_cosine;
      lookup_sine   <= table_sine;
    end
  end

  // PRODUCTS
  wire signed [15:0] i_cosine;
  wire signed [15:0] q_sine;
  wire signed [15:0] q_cosine;
  wire signed [15:0] i_sine;

  assign i_cosine = $signed(lookup_i) * $signed(lookup_cosine);
  assign q_sine   = $signed(lookup_q) * $signed(lookup_sine);
  assign q_cosine = $signed(lookup_q) * $signed(lookup_cosine);
  assign i_sine   = $signed(lookup_i) * $signed(lookup_sine);

  reg                 product_valid;
  reg [TAG_WIDTH-1:0] product_tag;
  reg signed [15:0]   product_i_cosine;
  reg signed [15:0]   product_q_sine;
  reg signed [15:0]   product_q_cosine;
  reg signed [15:0]   product_i_sine;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid    <= 1'b0;
      product_tag      <= {TAG_WIDTH{1'b0}};
      product_i_cosine <= 16'sd0;
      product_q_sine   <= 16'sd0;
      product_q_cosine <= 16'sd0;
      product_i_sine   <= 16'sd0;
    end else begin
      product_valid    <= lookup_valid;
      product_tag      <= lookup_tag;
      product_i_cosine <= i_cosine;
      product_q_sine   <= q_sine;
      product_q_cosine <= q_cosine;
      product_i_sine   <= i_sine;
    end
  end

  // ROUNDING
  // The sums stay within 23,000 in magnitude, so the 9-bit results after the
  // shift never overflow.
  wire signed [15:0] sum_i;
  wire signed [15:0] sum_q;

  assign sum_i = product_i_cosine + product_q_sine + 16'sd64;
  assign sum_q = product_q_cosine - product_i_sine + 16'sd64;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i     <= 9'd0;
      out_q     <= 9'd0;
      out_tag   <= {TAG_WIDTH{1'b0}};
    end else begin
      out_valid <= product_valid;
      out_i     <= sum_i[15:7];
      out_q     <= sum_q[15:7];
      out_tag   <= product_tag;
    end
  end

endmodule
