// Peak search over a dwell's final totals, threshold and beam estimate update.
module bhs_detector #(
  parameter LAGS = 16
) (
  input             clk,
  input             rst_n,

  input             last_segment_start,
  input      [19:0] dwell_start_sample,
  input      [4:0]  dwell_beam,
  input      [16:0] dwell_threshold,
  input      [3:0]  dwell_gain,
  input      [31:0] working_frequency,
  input      [15:0] working_rate,
  input      [6:0]  working_phase,
  input      [3:0]  working_generation,

  input             update_valid,
  input      [3:0]  update_lag,
  input             update_last,
  input      [31:0] update_total,

  output reg        report_valid,
  output     [19:0] report_start_sample,
  output     [4:0]  report_beam,
  output     [4:0]  report_lag,
  output     [16:0] report_magnitude,
  input             report_accept,

  output reg        write_request,
  output     [63:0] write_word,
  input             write_grant,

  output reg        fresh_set,
  output reg        active,
  output     [4:0]  beam,
  output            next_active,
  output     [4:0]  next_beam
);

  localparam [3:0] LAST_LAG = LAGS[3:0] - 4'd1;

  // DWELL COPIES
  // A dwell's copy is taken when its last segment starts. A dwell that
  // follows back to back can reach that point while this one is still being
  // decided, so its copy waits in the second set until this dwell's report
  // has been accepted and its state write granted.
  reg [19:0] start_sample;
  reg [4:0]  dwell;
  reg [16:0] threshold;
  reg [3:0]  gain;
  reg [31:0] frequency;
  reg [15:0] rate;
  reg [6:0]  phase;
  reg [3:0]  generation;
  reg        next_valid;
  reg [19:0] next_start_sample;
  reg [4:0]  next_dwell;
  reg [16:0] next_threshold;
  reg [3:0]  next_gain;
  reg [31:0] next_frequency;
  reg [15:0] next_rate;
  reg [6:0]  next_phase;
  reg [3:0]  next_generation;
  reg        deciding;
  reg        detected;
  reg        shifted_valid;
  reg        done;
  wire       copy_free;
  wire       copy_from_next;
  wire       copy_from_dwell;
  wire       hold_next;

  assign copy_free       = !active || done;
  assign copy_from_next  = copy_free && next_valid;
  assign copy_from_dwell = copy_free && !next_valid && last_segment_start;
  assign hold_next       = last_segment_start && !copy_from_dwell;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid        <= 1'b0;
      next_start_sample <= 20'd0;
      next_dwell        <= 5'd0;
      next_threshold    <= 17'd0;
      next_gain         <= 4'd0;
      next_frequency    <= 32'd0;
      next_rate         <= 16'd0;
      next_phase        <= 7'd0;
      next_generation   <= 4'd0;
    end else if (hold_next) begin
      next_valid        <= 1'b1;
      next_start_sample <= dwell_start_sample;
      next_dwell        <= dwell_beam;
      next_threshold    <= dwell_threshold;
      next_gain         <= dwell_gain;
      next_frequency    <= working_frequency;
      next_rate         <= working_rate;
      next_phase        <= working_phase;
      next_generation   <= working_generation;
    end else if (copy_from_next) begin
      next_valid        <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_sample <= 20'd0;
      dwell        <= 5'd0;
      threshold    <= 17'd0;
      gain         <= 4'd0;
      frequency    <= 32'd0;
      rate         <= 16'd0;
      phase        <= 7'd0;
      generation   <= 4'd0;
    end else if (copy_from_next) begin
      start_sample <= next_start_sample;
      dwell        <= next_dwell;
      threshold    <= next_threshold;
      gain         <= next_gain;
      frequency    <= next_frequency;
      rate         <= next_rate;
      phase        <= next_phase;
      generation   <= next_generation;
    end else if (copy_from_dwell) begin
      start_sample <= dwell_start_sample;
      dwell        <= dwell_beam;
      threshold    <= dwell_threshold;
      gain         <= dwell_gain;
      frequency    <= working_frequency;
      rate         <= working_rate;
      phase        <= working_phase;
      generation   <= working_generation;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (copy_from_next || copy_from_dwell) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  assign beam        = dwell;
  assign next_active = next_valid;
  assign next_beam   = next_dwell;

  // MAGNITUDE
  wire [15:0] total_i;
  wire [15:0] total_q;
  wire [16:0] absolute_i;
  wire [16:0] absolute_q;

  assign total_i    = update_total[15:0];
  assign total_q    = update_total[31:16];
  assign absolute_i = total_i[15] ? 17'd0 - {1'b1, total_i} : {1'b0, total_i};
  assign absolute_q = total_q[15] ? 17'd0 - {1'b1, total_q} : {1'b0, total_q};

  reg        magnitude_valid;
  reg [16:0] magnitude;
  reg [3:0]  magnitude_lag;
  reg        magnitude_negative_i;
  reg [15:0] magnitude_q;
  wire       magnitude_load;

  assign magnitude_load = update_valid && update_last && active;

  // The pipeline registers below load only when the stage's valid flag
  // will be set, since nothing reads them otherwise.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= magnitude_load;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude            <= 17'd0;
      magnitude_lag        <= 4'd0;
      magnitude_negative_i <= 1'b0;
      magnitude_q          <= 16'd0;
    end else if (magnitude_load) begin
      magnitude            <= absolute_i + absolute_q;
      magnitude_lag        <= update_lag;
      magnitude_negative_i <= total_i[15];
      magnitude_q          <= total_q;
    end
  end

  // PEAK
  // Lags arrive in increasing order and a later lag must be strictly larger,
  // so the lowest lag wins a tie.
  reg [16:0] peak;
  reg [3:0]  peak_lag;
  reg        peak_negative_i;
  reg [15:0] peak_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak            <= 17'd0;
      peak_lag        <= 4'd0;
      peak_negative_i <= 1'b0;
      peak_q          <= 16'd0;
      deciding        <= 1'b0;
    end else begin
      deciding <= magnitude_valid && (magnitude_lag == LAST_LAG);
      if (magnitude_valid && (magnitude_lag == 4'd0 || magnitude > peak)) begin
        peak            <= magnitude;
        peak_lag        <= magnitude_lag;
        peak_negative_i <= magnitude_negative_i;
        peak_q          <= magnitude_q;
      end
    end
  end

  // ESTIMATE
  // The sign of TI is applied to TQ before the shift, so the frequency
  // update is a single add.
  reg [16:0] signed_q;
  reg [31:0] correction;
  reg        correction_valid;
  reg [31:0] new_frequency;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detected         <= 1'b0;
      shifted_valid    <= 1'b0;
      correction_valid <= 1'b0;
    end else begin
      detected         <= deciding && (peak >= threshold);
      shifted_valid    <= detected;
      correction_valid <= shifted_valid;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signed_q <= 17'd0;
    end else if (detected) begin
      signed_q <= peak_negative_i ? 17'd0 - {peak_q[15], peak_q} : {peak_q[15], peak_q};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction <= 32'd0;
    end else if (shifted_valid) begin
      correction <= {{15{signed_q[16]}}, signed_q} << gain;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_frequency <= 32'd0;
      fresh_set     <= 1'b0;
    end else begin
      fresh_set <= detected;
      if (correction_valid) begin
        new_frequency <= frequency + correction;
      end
    end
  end

  // REPORT AND STATE WRITE
  // The pending word waits here, the one-word buffer, until the state port
  // has a free cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid  <= 1'b0;
      write_request <= 1'b0;
    end else begin
      if (correction_valid) begin
        report_valid <= 1'b1;
      end else if (report_accept) begin
        report_valid <= 1'b0;
      end
      if (correction_valid) begin
        write_request <= 1'b1;
      end else if (write_grant) begin
        write_request <= 1'b0;
      end
    end
  end

  // A detection is done once its report has been accepted and its state
  // write granted, in either order.
  always @(*) begin
    done = (deciding && !(peak >= threshold))
           || ((report_valid || write_request)
               && (!report_valid || report_accept) && (!write_request || write_grant));
  end

  assign report_start_sample = start_sample;
  assign report_beam         = dwell;
  assign report_lag          = {1'b0, peak_lag};
  assign report_magnitude    = peak;
  assign write_word          = {generation + 4'd1, phase, 1'b0, peak_lag, rate, new_frequency};

  always @(posedge clk) begin
    if (correction_valid) begin
      assert (!rst_n || !report_valid);
    end
    if (hold_next) begin
      assert (!rst_n || !next_valid || copy_from_next);
    end
    if (magnitude_load) begin
      assert (!rst_n || !(report_valid || write_request));
    end
  end

endmodule
