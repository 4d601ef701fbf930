// Sample capture, timebase, held descriptor and dwell sequencing of a channel.
module bhs_dwell_control (
  input             clk,
  input             rst_n,
  input      [15:0] axis_tdata,
  input             axis_tvalid,
  input             mark,
  input             stop,

  input             enable,
  input             enable_clear,
  input             track,
  input      [19:0] superframe_length,
  input      [16:0] threshold,
  input      [2:0]  scale,
  input      [3:0]  gain,
  input      [63:0] sof_reference,
  input      [63:0] header_reference,

  input             descriptor_write,
  input      [4:0]  descriptor_beam,
  input      [4:0]  descriptor_segments,
  input      [19:0] descriptor_start,
  input      [1:0]  descriptor_epoch,
  input             descriptor_drop,

  input      [31:0] fresh_flags,
  input      [31:0] initialized_flags,

  output            start_now,
  output     [4:0]  start_beam,
  output     [1:0]  start_epoch,
  output            fresh_return,
  output reg        dwell_strobe,
  output reg [4:0]  dwell_beam,
  output reg [19:0] dwell_start_sample,
  output reg        dwell_initialized,
  output reg [16:0] dwell_threshold,
  output reg [3:0]  dwell_gain,
  output reg        running,

  output reg        sample_valid,
  output reg [7:0]  sample_i,
  output reg [7:0]  sample_q,
  output reg        chip,
  output reg        segment_start,
  output reg        segment_end,
  output reg        nco_load,
  output reg        last_segment_start,

  output reg [4:0]  segment_beam,
  output reg        segment_overwrite,
  output reg        segment_last,
  output reg [2:0]  segment_scale,

  output reg [19:0] timebase,
  output reg        aligned,
  output reg        stopping,

  output reg        measure_sample,
  output     [7:0]  measure_error,
  output            measure_ignored,
  output            correction_applied
);

  // CAPTURE
  reg       capture_valid;
  reg [7:0] capture_i;
  reg [7:0] capture_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_i     <= 8'd0;
      capture_q     <= 8'd0;
    end else begin
      capture_valid <= axis_tvalid;
      capture_i     <= axis_tdata[7:0];
      capture_q     <= axis_tdata[15:8];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopping <= 1'b0;
    end else begin
      stopping <= stop;
    end
  end

  // SUPERFRAME MARK
  // The previous level resets high and edges are ignored for three cycles,
  // so a mark already high when the hold is released, or a stale level left
  // in the synchronizer by a stop, is never taken for a new mark.
  reg       mark_previous;
  reg [1:0] mark_settle;
  reg       align_pending;
  wire      mark_edge;

  assign mark_edge = mark && !mark_previous && (mark_settle == 2'd3);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_previous <= 1'b1;
      mark_settle   <= 2'd0;
    end else begin
      mark_previous <= mark;
      if (mark_settle != 2'd3) begin
        mark_settle <= mark_settle + 2'd1;
      end
    end
  end

  // TIMEBASE
  // The sample entering the timebase stage takes the next count, or zero
  // when it is the first valid sample after an armed mark. The count
  // advances by one, by two for a skip, or not at all for a repeat.
  reg         timebase_held;
  wire [20:0] length;
  wire [18:0] timebase_upper;
  reg  [19:0] upper_match;
  wire        upper_at_end;
  wire        lower_at_end;
  wire        timebase_last;
  wire        double_step;
  wire        take_upper;
  wire        advanced_low;
  wire        advanced_at_end;
  wire [19:0] timebase_next;
  wire        step_repeat;
  wire        step_skip;
  integer     bit_index;

  // t + 1 and t + 2 share the increment of t[19:1], and each is compared
  // with L (2^20 when SF_LEN is 0) through the upper bits.
  assign length            = {superframe_length == 20'd0, superframe_length};
  assign timebase_upper    = timebase[19:1] + 19'd1;
  assign upper_at_end      = &upper_match;
  assign lower_at_end      = ({1'b0, timebase[19:1]} == length[20:1]);

  // t[19:1] + 1 == L[20:1] is tested without the increment's carry chain,
  // to keep the end test short. Each bit checks that the carry from the bit
  // below equals the carry that the sum needs at that bit.
  always @(*) begin
    upper_match[0] = (timebase[1] != length[1]);
    upper_match[1] = (timebase[1] == (timebase[2] ^ length[2]));
    for (bit_index = 2; bit_index < 19; bit_index = bit_index + 1) begin
      upper_match[bit_index] = ((timebase[bit_index] && !length[bit_index]) == (timebase[bit_index + 1] ^ length[bit_index + 1]));
    end
    upper_match[19] = ((timebase[19] && !length[19]) == length[20]);
  end
  assign timebase_last     = timebase[0] ? (upper_at_end && !length[0]) : (lower_at_end && length[0]);

  // One or two ahead. A skip from L - 1 passes 0 and lands on 1.
  assign double_step       = step_skip && capture_valid;
  assign take_upper        = double_step || timebase[0];
  assign advanced_low      = (timebase[0] == double_step);
  assign advanced_at_end   = (take_upper ? upper_at_end : lower_at_end) && (advanced_low == length[0]);
  assign timebase_next     = advanced_at_end ? 20'd0
                             : (double_step && timebase_last) ? 20'd1
                             : {take_upper ? timebase_upper : timebase[19:1], advanced_low};

  // A repeat with no successor yet keeps the count for it. A skip with no
  // successor yet advances by one, and the successor advances again.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_pending <= 1'b0;
      aligned       <= 1'b0;
      timebase      <= 20'd0;
      timebase_held <= 1'b0;
    end else if (enable_clear) begin
      align_pending <= 1'b0;
      aligned       <= 1'b0;
      timebase      <= 20'd0;
      timebase_held <= 1'b0;
    end else begin
      if (capture_valid && align_pending) begin
        align_pending <= 1'b0;
        aligned       <= 1'b1;
        timebase      <= 20'd0;
      end else begin
        if (mark_edge && enable && !aligned) begin
          align_pending <= 1'b1;
        end
        if (step_repeat) begin
          timebase_held <= !capture_valid;
        end else if (step_skip) begin
          timebase <= timebase_next;
        end else if (capture_valid && aligned) begin
          if (timebase_held) begin
            timebase_held <= 1'b0;
          end else begin
            timebase <= timebase_next;
          end
        end
      end
    end
  end

  reg       stage_valid;
  reg [7:0] stage_i;
  reg [7:0] stage_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_i     <= 8'd0;
      stage_q     <= 8'd0;
    end else begin
      stage_valid <= capture_valid;
      stage_i     <= capture_i;
      stage_q     <= capture_q;
    end
  end

  // HELD DESCRIPTOR
  reg        held_valid;
  reg [4:0]  held_beam;
  reg [4:0]  held_segments;
  reg [19:0] held_start;
  reg [19:0] held_previous;    // S - 1, all ones for S = 0
  reg        held_start_zero;
  reg [1:0]  held_epoch;

  assign start_now = stage_valid && !running && aligned && enable && held_valid
                     && (timebase == held_start) && !stopping;
  assign start_beam  = held_beam;
  assign start_epoch = held_epoch;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid      <= 1'b0;
      held_beam       <= 5'd0;
      held_segments   <= 5'd0;
      held_start      <= 20'd0;
      held_previous   <= 20'hFFFFF;
      held_start_zero <= 1'b1;
      held_epoch      <= 2'd0;
    end else if (descriptor_write) begin
      held_valid      <= 1'b1;
      held_beam       <= descriptor_beam;
      held_segments   <= descriptor_segments;
      held_start      <= descriptor_start;
      held_previous   <= descriptor_start - 20'd1;
      held_start_zero <= (descriptor_start == 20'd0);
      held_epoch      <= descriptor_epoch;
    end else if (enable_clear || descriptor_drop || start_now) begin
      held_valid      <= 1'b0;
    end
  end

  // MARK MEASUREMENT
  // Each later mark is measured on the sample that alignment would give
  // timebase 0, while that sample is at the timebase stage (measure_taken).
  // Its outcome is registered and reaches the pending correction and the
  // counters one cycle later (measure_sample).
  reg measure_armed;
  reg measure_taken;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_armed <= 1'b0;
      measure_taken <= 1'b0;
    end else if (enable_clear) begin
      measure_armed <= 1'b0;
      measure_taken <= 1'b0;
    end else begin
      measure_taken <= capture_valid && measure_armed;
      if (capture_valid && measure_armed) begin
        measure_armed <= 1'b0;
      end else if (mark_edge && enable && aligned && track) begin
        measure_armed <= 1'b1;
      end
    end
  end

  // The error is clamped to one byte, and the outcome follows from that
  // byte. Only the low byte of t - L is subtracted, and the upper bits only
  // tell whether it is the whole difference.
  wire        first_half;
  wire [8:0]  low_difference;
  reg  [12:0] high_carry;
  wire        near_end;
  wire [7:0]  error;
  wire        error_in_step;
  wire        error_in_range;

  assign first_half     = (timebase < length[20:1]);
  assign low_difference = {1'b0, timebase[7:0]} - {1'b0, length[7:0]};

  // Carries of t[19:8] plus the low byte's carry
  always @(*) begin
    high_carry[0] = !low_difference[8];
    for (bit_index = 1; bit_index < 13; bit_index = bit_index + 1) begin
      high_carry[bit_index] = high_carry[bit_index - 1] && timebase[bit_index + 7];
    end
  end

  assign near_end = low_difference[7] && (length[20:8] == ({1'b0, timebase[19:8]} ^ high_carry));

  assign error = first_half ? ((timebase[19:7] == 13'd0) ? timebase[7:0] : 8'd127)
                 : near_end ? low_difference[7:0]
                 : 8'd128;

  assign error_in_step  = error[7] ? (error[6:1] == 6'h3F) : (error[6:2] == 5'd0 && error[1:0] != 2'd3);
  assign error_in_range = error[7] ? (error[6:4] == 3'h7) : (error[6:5] == 2'd0 && (!error[4] || error[3:0] == 4'd0));

  // MEASUREMENT OUTCOME
  // The outcome is registered as in step when a clear or TRACK low meets the
  // measured sample, so the correction stays cleared as the clear left it.
  reg [7:0] outcome_error;
  reg       outcome_in_step;
  reg       outcome_in_range;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_sample <= 1'b0;
    end else begin
      measure_sample <= measure_taken;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outcome_error    <= 8'd0;
      outcome_in_step  <= 1'b0;
      outcome_in_range <= 1'b0;
    end else if (measure_taken) begin
      outcome_error    <= error;
      outcome_in_step  <= error_in_step || enable_clear || !track;
      outcome_in_range <= error_in_range;
    end
  end

  assign measure_error   = outcome_error;
  assign measure_ignored = measure_sample && !outcome_in_range;

  // PENDING CORRECTION
  // Kept as a direction and the steps left less one. TRACK low holds it
  // cleared, so a channel that does not track behaves as before.
  reg        correction_pending;
  reg        correction_ahead;
  reg  [3:0] correction_left;
  wire       eligible;
  wire       start_at_previous;
  wire       start_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_pending <= 1'b0;
      correction_ahead   <= 1'b0;
      correction_left    <= 4'd0;
    end else if (enable_clear || !track) begin
      correction_pending <= 1'b0;
    end else if (measure_sample) begin
      if (outcome_in_step) begin
        correction_pending <= 1'b0;
      end else if (outcome_in_range) begin
        correction_pending <= 1'b1;
        correction_ahead   <= !outcome_error[7];
        correction_left    <= outcome_error[7] ? ~outcome_error[3:0] : outcome_error[3:0] - 4'd1;
      end
    end else if (correction_applied) begin
      correction_pending <= (correction_left != 4'd0);
      correction_left    <= correction_left - 4'd1;
    end
  end

  // CORRECTION STEP
  // One value per sample between dwells, never on the measured sample or
  // while its outcome is registered. A skip that would pass the held start
  // advances normally instead, so the dwell starts on it.
  assign eligible    = stage_valid && correction_pending && !running && !start_now && !measure_taken && !measure_sample && !enable_clear;
  assign step_repeat = eligible && correction_ahead;

  // The next count is S when t is the held predecessor (S - 1 mod 2^20) and
  // not L - 1, or when S is 0 and t is L - 1. Testing timebase_last here
  // follows a change of SF_LEN at once.
  assign start_at_previous = (timebase == held_previous);
  assign start_next  = held_valid && (held_start_zero ? (timebase_last || start_at_previous) : (start_at_previous && !timebase_last));
  assign step_skip   = eligible && !correction_ahead && !start_next;

  assign correction_applied = step_repeat || step_skip;

  // DWELL SNAPSHOT
  reg [63:0] dwell_sof;
  reg [63:0] dwell_header;
  reg [2:0]  dwell_scale;
  reg [4:0]  dwell_segments;
  reg        dwell_segments_zero;
  reg        dwell_fresh;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_beam          <= 5'd0;
      dwell_start_sample  <= 20'd0;
      dwell_initialized   <= 1'b0;
      dwell_segments_zero <= 1'b0;
      dwell_segments      <= 5'd0;
      dwell_fresh         <= 1'b0;
      dwell_threshold     <= 17'd0;
      dwell_gain          <= 4'd0;
      dwell_scale         <= 3'd0;
      dwell_sof           <= 64'd0;
      dwell_header        <= 64'd0;
    end else if (start_now) begin
      dwell_beam          <= held_beam;
      dwell_start_sample  <= timebase;
      dwell_initialized   <= initialized_flags[held_beam];
      dwell_segments_zero <= (held_segments == 5'd0);
      dwell_segments      <= held_segments;
      dwell_fresh         <= fresh_flags[held_beam] || !initialized_flags[held_beam];
      dwell_threshold     <= threshold;
      dwell_gain          <= gain;
      dwell_scale         <= scale;
      dwell_sof           <= sof_reference;
      dwell_header        <= header_reference;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_strobe <= 1'b0;
    end else begin
      dwell_strobe <= start_now;
    end
  end

  // DWELL POSITION
  // The counters give the position of the next sample: guard sample 0 to 15,
  // then segment_index and position 0 to 63 within the segment.
  reg       in_guard;
  reg [5:0] position;
  reg [4:0] segment_index;
  wire      cut;
  wire      in_segment;
  wire      first_segment;
  wire      final_segment;
  wire      reference_bit;

  assign cut           = stage_valid && running && stopping && (in_guard || position == 6'd0);
  assign in_segment    = stage_valid && running && !in_guard && !cut;
  assign first_segment = (segment_index == 5'd0);
  assign final_segment = (segment_index == dwell_segments - 5'd1);
  assign reference_bit = first_segment ? dwell_sof[position] : dwell_header[position];

  // A cut before the first segment starts has overwritten no total, so the
  // beam gets back the fresh flag that the dwell took at its start.
  assign fresh_return = cut && first_segment && dwell_fresh;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      in_guard      <= 1'b0;
      position      <= 6'd0;
      segment_index <= 5'd0;
    end else if (start_now) begin
      running       <= 1'b1;
      in_guard      <= 1'b1;
      position      <= 6'd1;
      segment_index <= 5'd0;
    end else if (cut) begin
      running       <= 1'b0;
    end else if (stage_valid && running) begin
      if (in_guard) begin
        if (position == 6'd15) begin
          running  <= !dwell_segments_zero;
          in_guard <= 1'b0;
          position <= 6'd0;
        end else begin
          position <= position + 6'd1;
        end
      end else begin
        position <= position + 6'd1;
        if (position == 6'd63) begin
          if (final_segment) begin
            running <= 1'b0;
          end
          segment_index <= segment_index + 5'd1;
        end
      end
    end
  end

  // SAMPLE STREAM
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid       <= 1'b0;
      sample_i           <= 8'd0;
      sample_q           <= 8'd0;
      chip               <= 1'b0;
      segment_start      <= 1'b0;
      segment_end        <= 1'b0;
      nco_load           <= 1'b0;
      last_segment_start <= 1'b0;
    end else begin
      sample_valid       <= stage_valid;
      sample_i           <= stage_i;
      sample_q           <= stage_q;
      chip               <= reference_bit;
      segment_start      <= in_segment && (position == 6'd0);
      segment_end        <= in_segment && (position == 6'd63);
      nco_load           <= in_segment && (position == 6'd0) && first_segment;
      last_segment_start <= in_segment && (position == 6'd0) && final_segment;
    end
  end

  // SEGMENT ATTRIBUTES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_beam      <= 5'd0;
      segment_overwrite <= 1'b0;
      segment_last      <= 1'b0;
      segment_scale     <= 3'd0;
    end else if (in_segment && position == 6'd0) begin
      segment_beam      <= dwell_beam;
      segment_overwrite <= dwell_fresh && first_segment;
      segment_last      <= final_segment;
      segment_scale     <= dwell_scale;
    end
  end

endmodule
