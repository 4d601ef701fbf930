// Lag correlators against the segment reference, with staggered dumps.
module bhs_lag_correlators #(
  parameter LAGS = 16
) (
  input             clk,
  input             rst_n,

  input             in_valid,
  input      [8:0]  in_i,
  input      [8:0]  in_q,
  input             in_chip,
  input             in_start,
  input             in_end,

  input      [4:0]  segment_beam,
  input             segment_overwrite,
  input             segment_last,
  input      [2:0]  segment_scale,

  output reg        select_valid,
  output reg [3:0]  select_lag,
  output reg [4:0]  select_beam,
  output reg        select_overwrite,
  output reg        select_last,
  output reg [2:0]  select_scale,

  output reg        dump_valid,
  output reg [14:0] dump_i,
  output reg [14:0] dump_q
);

  // CHIP DELAY LINE
  // Lag k sees the chip, start and end flags of the sample k positions
  // earlier, so its window runs from segment sample k to 63 + k.
  reg  [LAGS-1:1] chip_line;
  reg  [LAGS-1:1] start_line;
  reg  [LAGS-1:1] end_line;
  wire [LAGS-1:0] chip_tap;
  wire [LAGS-1:0] start_tap;
  wire [LAGS-1:0] end_tap;

  assign chip_tap  = {chip_line, in_chip};
  assign start_tap = {start_line, in_start};
  assign end_tap   = {end_line, in_end};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_line  <= {(LAGS-1){1'b0}};
      start_line <= {(LAGS-1){1'b0}};
      end_line   <= {(LAGS-1){1'b0}};
    end else if (in_valid) begin
      chip_line  <= chip_tap[LAGS-2:0];
      start_line <= start_tap[LAGS-2:0];
      end_line   <= end_tap[LAGS-2:0];
    end
  end

  // ACCUMULATORS
  // The negated sample is formed once and shared by every lag. An
  // accumulator runs freely between windows and is cleared by its start.
  wire [14:0] plus_i;
  wire [14:0] plus_q;
  wire [14:0] minus_i;
  wire [14:0] minus_q;

  assign plus_i  = {{6{in_i[8]}}, in_i};
  assign plus_q  = {{6{in_q[8]}}, in_q};
  assign minus_i = 15'd0 - plus_i;
  assign minus_q = 15'd0 - plus_q;

  reg [15*LAGS-1:0] total_i;
  reg [15*LAGS-1:0] total_q;

  genvar lag;
  generate
    for (lag = 0; lag < LAGS; lag = lag + 1) begin : g_lag
      wire [14:0] base_i;
      wire [14:0] base_q;
      wire [14:0] term_i;
      wire [14:0] term_q;

      assign base_i = start_tap[lag] ? 15'd0 : total_i[15*lag +: 15];
      assign base_q = start_tap[lag] ? 15'd0 : total_q[15*lag +: 15];
      assign term_i = chip_tap[lag] ? minus_i : plus_i;
      assign term_q = chip_tap[lag] ? minus_q : plus_q;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          total_i[15*lag +: 15] <= 15'd0;
          total_q[15*lag +: 15] <= 15'd0;
        end else if (in_valid) begin
          total_i[15*lag +: 15] <= base_i + term_i;
          total_q[15*lag +: 15] <= base_q + term_q;
        end
      end
    end
  endgenerate

  // DUMP SELECT
  // Exactly one lag can end on a sample, so the lag number is an OR of the
  // end flags. Attributes are taken at lag 0's end and serve the LAGS dumps
  // that follow, all of which come before the next segment's lag 0 ends.
  reg [3:0] ended_lag;
  integer   index;

  always @(*) begin
    ended_lag = 4'd0;
    for (index = 0; index < LAGS; index = index + 1) begin
      if (end_tap[index]) begin
        ended_lag = ended_lag | index[3:0];
      end
    end
  end

  reg [4:0] window_beam;
  reg       window_overwrite;
  reg       window_last;
  reg [2:0] window_scale;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_beam      <= 5'd0;
      window_overwrite <= 1'b0;
      window_last      <= 1'b0;
      window_scale     <= 3'd0;
    end else if (in_valid && in_start) begin
      window_beam      <= segment_beam;
      window_overwrite <= segment_overwrite;
      window_last      <= segment_last;
      window_scale     <= segment_scale;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid     <= 1'b0;
      select_lag       <= 4'd0;
      select_beam      <= 5'd0;
      select_overwrite <= 1'b0;
      select_last      <= 1'b0;
      select_scale     <= 3'd0;
    end else begin
      select_valid <= in_valid && (|end_tap);
      select_lag   <= ended_lag;
      if (in_valid && in_end) begin
        select_beam      <= window_beam;
        select_overwrite <= window_overwrite;
        select_last      <= window_last;
        select_scale     <= window_scale;
      end
    end
  end

  // The ended lag's total is final after the edge that raised select_valid
  // and is read here before its next sample can restart it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_i     <= 15'd0;
      dump_q     <= 15'd0;
    end else begin
      dump_valid <= select_valid;
      dump_i     <= total_i[15*select_lag +: 15];
      dump_q     <= total_q[15*select_lag +: 15];
    end
  end

endmodule
