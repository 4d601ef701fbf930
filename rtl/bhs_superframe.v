// Superframe mark to the channels and the superframe counter.
module bhs_superframe (
  input         clk,
  input         rst_n,
  input         superframe_pulse,
  output        mark,
  output [31:0] count
);

  reg        pulse_reg;
  reg        pulse_last;
  reg        mark_reg;  // source of the mark crossing to every channel
  reg [2:0]  mark_cycles;
  reg [31:0] count_reg;
  wire       pulse_rise;

  // PULSE EDGE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_reg  <= 1'b0;
      pulse_last <= 1'b0;
    end else begin
      pulse_reg  <= superframe_pulse;
      pulse_last <= pulse_reg;
    end
  end

  assign pulse_rise = pulse_reg && !pulse_last;

  // MARK AND COUNT
  // A rising edge while the mark is still high belongs to the same superframe.
  // It neither extends the mark nor counts.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_reg    <= 1'b0;
      mark_cycles <= 3'd0;
      count_reg   <= 32'd0;
    end else if (!mark_reg) begin
      if (pulse_rise) begin
        mark_reg    <= 1'b1;
        mark_cycles <= 3'd7;
        count_reg   <= count_reg + 32'd1;
      end
    end else if (mark_cycles == 3'd0) begin
      mark_reg <= 1'b0;
    end else begin
      mark_cycles <= mark_cycles - 3'd1;
    end
  end

  assign mark  = mark_reg;
  assign count = count_reg;

endmodule
