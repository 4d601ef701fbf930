// Phase and frequency accumulators that give each sample its derotation angle.
module bhs_nco #(
  parameter TAG_WIDTH = 3
) (
  input                      clk,
  input                      rst_n,

  input                      in_valid,
  input      [7:0]           in_i,
  input      [7:0]           in_q,
  input      [TAG_WIDTH-1:0] in_tag,
  input                      load,

  input                      load_ready,
  input      [6:0]           load_phase,
  input      [31:0]          load_next_phase,
  input      [31:0]          load_next_frequency,
  input      [15:0]          load_rate,
  output                     load_taken,

  output reg                 out_valid,
  output reg [7:0]           out_i,
  output reg [7:0]           out_q,
  output reg [TAG_WIDTH-1:0] out_tag,
  output reg [7:0]           out_theta
);

  reg  [31:0] phase;
  reg  [31:0] frequency;
  reg  [15:0] rate;
  wire [31:0] phase_sum;
  wire [31:0] frequency_sum;

  // LOOP ADDERS
  // Both recurrences close in one cycle, so they use the prefix adder
  // rather than whatever chain synthesis would pick for a plain add.
  bhs_prefix_adder #(
    .WIDTH (32)
  ) u_phase_adder (
    .a        (phase),
    .b        (frequency),
    .carry_in (1'b0),
    .sum      (phase_sum)
  );

  bhs_prefix_adder #(
    .WIDTH (32)
  ) u_frequency_adder (
    .a        (frequency),
    .b        ({{16{rate[15]}}, rate}),
    .carry_in (1'b0),
    .sum      (frequency_sum)
  );

  assign load_taken = in_valid && load;

  // RECURRENCES
  // The load sample takes theta from the loaded phase, and the registers
  // move straight to the values for the sample after it, which the
  // prediction has already summed. The one-cycle loops keep a single
  // adder and a 2:1 select each.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= 32'd0;
      frequency <= 32'd0;
      rate      <= 16'd0;
    end else if (in_valid) begin
      if (load) begin
        phase     <= load_next_phase;
        frequency <= load_next_frequency;
        rate      <= load_rate;
      end else begin
        phase     <= phase_sum;
        frequency <= frequency_sum;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i     <= 8'd0;
      out_q     <= 8'd0;
      out_tag   <= {TAG_WIDTH{1'b0}};
      out_theta <= 8'd0;
    end else begin
      out_valid <= in_valid;
      out_i     <= in_i;
      out_q     <= in_q;
      out_tag   <= in_tag;
      out_theta <= load ? {load_phase, 1'b0} : phase[31:24];
    end
  end

  // PREDICTION DEADLINE
  // The new phase and frequency must be registered by the time the dwell's
  // first segment sample, S + 16, reaches the NCO.
  always @(posedge clk) begin
    if (in_valid && load) begin
      assert (!rst_n || load_ready);
    end
  end

endmodule
