module bhs_model #(
  parameter LAGS         = 16,
  parameter SAMPLE_DEPTH = 262144,
  parameter QUEUE_DEPTH  = 512
) ();

  // SINE TABLE
  reg signed [7:0] cos_table [0:255];

  integer table_index;
  real    table_value;

  initial begin
    for (table_index = 0; table_index < 256; table_index = table_index + 1) begin
      table_value = 127.0 * $cos(2.0 * 3.14159265358979323846 * table_index / 256.0);
      if (table_value >= 0.0) begin
        cos_table[table_index] = $rtoi(table_value + 0.5);
      end else begin
        cos_table[table_index] = -$rtoi(-table_value + 0.5);
      end
    end
  end

  function signed [7:0] cos_value;
    input [7:0] theta;
    begin
      cos_value = cos_table[theta];
    end
  endfunction

  function signed [7:0] sin_value;
    input [7:0] theta;
    begin
      sin_value = cos_table[theta - 8'd64];
    end
  endfunction

  // SAMPLES SINCE ALIGNMENT
  reg [15:0] sample_mem [0:4*SAMPLE_DEPTH-1];
  integer    sample_count [0:3];

  task put_sample;
    input integer channel;
    input integer index;
    input [15:0]  data;
    begin
      if (index >= SAMPLE_DEPTH) begin
        $error("model: sample index %0d of channel %0d beyond the buffer", index, channel);
      end else begin
        sample_mem[channel*SAMPLE_DEPTH + index] = data;
        sample_count[channel] = index + 1;
      end
    end
  endtask

  // CHANNEL STATE
  reg [31:0] total       [0:4*512-1];   // {TQ, TI}, index {channel, lag, beam}
  reg        total_known [0:4*512-1];
  reg [63:0] state_word  [0:4*64-1];    // index {channel, beam, pending}
  reg        state_known [0:4*64-1];
  reg [31:0] fresh       [0:3];
  reg [31:0] initialized [0:3];
  reg [31:0] flags_known [0:3];

  reg [31:0] count_updates  [0:3];
  reg [31:0] count_segments [0:3];
  reg [31:0] count_dwells   [0:3];
  reg [31:0] count_reports  [0:3];
  integer    report_slack   [0:3];      // reports that may or may not have been made

  // Configuration in force at the next dwell start
  reg [16:0] cfg_threshold [0:3];
  reg [2:0]  cfg_scale     [0:3];
  reg [3:0]  cfg_gain      [0:3];
  reg [63:0] cfg_sof       [0:3];
  reg [63:0] cfg_hdr       [0:3];

  // Detection not yet written back, index {channel, beam}
  reg        deferred_valid [0:127];
  reg [63:0] deferred_word  [0:127];
  integer    deferred_end   [0:127];

  // EXPECTED REPORTS
  // Entry: bit 63 optional, 61:48 superframe count, 46:30 magnitude, 29:25 lag, 24:20 beam, 19:0 start
  reg [63:0] report_queue [0:4*QUEUE_DEPTH-1];
  integer    queue_head   [0:3];
  integer    queue_tail   [0:3];
  reg [13:0] superframe_now;            // set by the testbench, stamped on each expected report

  integer init_index;

  initial begin
    superframe_now = 14'd0;
    for (init_index = 0; init_index < 4*512; init_index = init_index + 1) begin
      total[init_index]       = 32'd0;
      total_known[init_index] = 1'b0;
    end
    for (init_index = 0; init_index < 4*64; init_index = init_index + 1) begin
      state_word[init_index]  = 64'd0;
      state_known[init_index] = 1'b0;
    end
    for (init_index = 0; init_index < 128; init_index = init_index + 1) begin
      deferred_valid[init_index] = 1'b0;
      deferred_word[init_index]  = 64'd0;
      deferred_end[init_index]   = 0;
    end
    for (init_index = 0; init_index < 4; init_index = init_index + 1) begin
      sample_count[init_index]  = 0;
      queue_head[init_index]    = 0;
      queue_tail[init_index]    = 0;
      cfg_threshold[init_index] = 17'd0;
      cfg_scale[init_index]     = 3'd0;
      cfg_gain[init_index]      = 4'd0;
      cfg_sof[init_index]       = 64'd0;
      cfg_hdr[init_index]       = 64'd0;
      channel_reset(init_index);
    end
  end

  // RESET OF ONE CHANNEL
  // Registers clear and SRAM contents stay. A detection still waiting to be
  // written may or may not have reached the SRAM, so its beam's words become unknown.
  task channel_reset;
    input integer channel;
    integer beam;
    begin
      for (beam = 0; beam < 32; beam = beam + 1) begin
        if (deferred_valid[channel*32 + beam]) begin
          deferred_valid[channel*32 + beam] = 1'b0;
          state_known[channel*64 + beam*2 + 1] = 1'b0;
        end
      end
      fresh[channel]          = 32'd0;
      initialized[channel]    = 32'd0;
      flags_known[channel]    = 32'hffff_ffff;
      count_updates[channel]  = 32'd0;
      count_segments[channel] = 32'd0;
      count_dwells[channel]   = 32'd0;
      count_reports[channel]  = 32'd0;
      report_slack[channel]   = 0;
    end
  endtask

  // Totals and state of a beam that a cut write may have left undefined
  task forget_beam;
    input integer channel;
    input integer beam;
    integer lag;
    begin
      for (lag = 0; lag < 16; lag = lag + 1) begin
        total_known[channel*512 + lag*32 + beam] = 1'b0;
      end
      state_known[channel*64 + beam*2]     = 1'b0;
      state_known[channel*64 + beam*2 + 1] = 1'b0;
      flags_known[channel][beam]           = 1'b0;
    end
  endtask

  // A channel reset while running may leave any SRAM word undefined. The
  // fresh and initialized flags are registers, so they stay known.
  task forget_srams;
    input integer channel;
    integer index;
    begin
      for (index = 0; index < 512; index = index + 1) begin
        total_known[channel*512 + index] = 1'b0;
      end
      for (index = 0; index < 64; index = index + 1) begin
        state_known[channel*64 + index] = 1'b0;
      end
    end
  endtask

  // CONFIGURATION
  task set_config;
    input integer channel;
    input [16:0]  threshold;
    input [2:0]   scale;
    input [3:0]   gain;
    input [63:0]  sof;
    input [63:0]  hdr;
    begin
      cfg_threshold[channel] = threshold;
      cfg_scale[channel]     = scale;
      cfg_gain[channel]      = gain;
      cfg_sof[channel]       = sof;
      cfg_hdr[channel]       = hdr;
    end
  endtask

  task set_threshold;
    input integer channel;
    input [16:0]  threshold;
    begin
      cfg_threshold[channel] = threshold;
    end
  endtask

  // BEAM STATE
  function newer_pending;
    input [63:0] committed;
    input [63:0] pending;
    reg   [3:0]  distance;
    begin
      distance      = pending[63:60] - committed[63:60];
      newer_pending = (distance >= 4'd1) && (distance <= 4'd7);
    end
  endfunction

  task apply_deferred;
    input integer channel;
    input integer beam;
    begin
      if (deferred_valid[channel*32 + beam]) begin
        state_word[channel*64 + beam*2 + 1]  = deferred_word[channel*32 + beam];
        state_known[channel*64 + beam*2 + 1] = 1'b1;
        fresh[channel][beam]                 = 1'b1;
        deferred_valid[channel*32 + beam]    = 1'b0;
      end
    end
  endtask

  task settle;
    input integer channel;
    integer beam;
    begin
      for (beam = 0; beam < 32; beam = beam + 1) begin
        apply_deferred(channel, beam);
      end
    end
  endtask

  // The initialization lands after any detector write of a dwell of the same beam.
  task beam_init;
    input integer channel;
    input integer beam;
    input [63:0]  word;
    begin
      apply_deferred(channel, beam);
      state_word[channel*64 + beam*2]      = word;
      state_word[channel*64 + beam*2 + 1]  = word;
      state_known[channel*64 + beam*2]     = 1'b1;
      state_known[channel*64 + beam*2 + 1] = 1'b1;
      fresh[channel][beam]                 = 1'b1;
      initialized[channel][beam]           = 1'b1;
      flags_known[channel][beam]           = 1'b1;
    end
  endtask

  // DWELL
  reg signed [8:0] derotated_i [0:2047];
  reg signed [8:0] derotated_q [0:2047];

  function [17:0] derotate;
    input [15:0] sample;
    input [7:0]  theta;
    reg signed [7:0]  xi;
    reg signed [7:0]  xq;
    reg signed [7:0]  c;
    reg signed [7:0]  s;
    reg signed [17:0] sum_i;
    reg signed [17:0] sum_q;
    reg signed [17:0] yi;
    reg signed [17:0] yq;
    begin
      xi    = sample[7:0];
      xq    = sample[15:8];
      c     = cos_value(theta);
      s     = sin_value(theta);
      sum_i = xi * c + xq * s + 18'sd64;
      sum_q = xq * c - xi * s + 18'sd64;
      yi    = sum_i >>> 7;
      yq    = sum_q >>> 7;
      derotate = {yq[8:0], yi[8:0]};
    end
  endfunction

  function [15:0] saturate16;
    input signed [17:0] value;
    begin
      if (value > 18'sd32767) begin
        saturate16 = 16'h7fff;
      end else if (value < -18'sd32768) begin
        saturate16 = 16'h8000;
      end else begin
        saturate16 = value[15:0];
      end
    end
  endfunction

  function [16:0] magnitude;
    input [15:0] ti;
    input [15:0] tq;
    reg   [16:0] abs_i;
    reg   [16:0] abs_q;
    begin
      abs_i     = ti[15] ? (17'd0 - {ti[15], ti}) : {1'b0, ti};
      abs_q     = tq[15] ? (17'd0 - {tq[15], tq}) : {1'b0, tq};
      magnitude = abs_i + abs_q;
    end
  endfunction

  // One dwell of a channel: start at timebase value start (aligned sample
  // index first_sample), segments planned, segments_done completed. A dwell
  // cut by a stop completes fewer segments and makes no detection.
  task run_dwell;
    input integer channel;
    input integer beam;
    input [19:0]  start;
    input integer first_sample;
    input integer segments;
    input integer segments_done;
    integer key;
    integer state_base;
    integer index;
    integer segment;
    integer lag;
    integer chip;
    integer last_index;
    integer peak_lag;
    reg        late_detection;
    reg        take_fresh;
    reg [63:0] committed;
    reg [63:0] pending;
    reg [63:0] working;
    reg [16:0] threshold;
    reg [2:0]  scale;
    reg [3:0]  gain;
    reg [63:0] reference;
    reg [31:0] phase;
    reg [31:0] frequency;
    reg [31:0] rate;
    reg [20:0] first_segment_sample;
    reg [17:0] rotated;
    reg signed [15:0] sum_i;
    reg signed [15:0] sum_q;
    reg signed [15:0] shifted_i;
    reg signed [15:0] shifted_q;
    reg signed [17:0] wide_i;
    reg signed [17:0] wide_q;
    reg [31:0] old_total;
    reg [31:0] new_total;
    reg        overwrite;
    reg [16:0] peak;
    reg [16:0] level;
    reg [31:0] peak_total;
    reg [31:0] correction;
    reg [63:0] estimate;
    begin
      key        = channel*32 + beam;
      state_base = channel*64 + beam*2;

      // Start: take the working copy and the fresh flag
      late_detection = deferred_valid[key] && (first_sample - deferred_end[key] < 32);
      if (!late_detection) begin
        apply_deferred(channel, beam);
      end
      count_dwells[channel] = count_dwells[channel] + 1;
      if (!initialized[channel][beam]) begin
        state_word[state_base]      = 64'd0;
        state_word[state_base + 1]  = 64'd0;
        state_known[state_base]     = 1'b1;
        state_known[state_base + 1] = 1'b1;
        working                     = 64'd0;
        take_fresh                  = 1'b1;
        initialized[channel][beam]  = 1'b1;
        fresh[channel][beam]        = 1'b0;
      end else begin
        if (!state_known[state_base] || !state_known[state_base + 1]) begin
          $error("model: channel %0d beam %0d starts a dwell from an unknown state word", channel, beam);
        end
        if (!flags_known[channel][beam]) begin
          $error("model: channel %0d beam %0d starts a dwell with an unknown fresh flag", channel, beam);
        end
        committed = state_word[state_base];
        pending   = state_word[state_base + 1];
        if (newer_pending(committed, pending)) begin
          state_word[state_base] = pending;
          working                = pending;
        end else begin
          working = committed;
        end
        take_fresh           = fresh[channel][beam];
        fresh[channel][beam] = 1'b0;
      end
      flags_known[channel][beam] = 1'b1;

      // A dwell cut before its first total is written gives the flag back
      if (segments_done == 0) begin
        fresh[channel][beam] = take_fresh;
      end
      if (late_detection) begin
        apply_deferred(channel, beam);
      end

      threshold = cfg_threshold[channel];
      scale     = cfg_scale[channel];
      gain      = cfg_gain[channel];

      // NCO from the first segment sample
      first_segment_sample = {1'b0, start} + 21'd16;
      rate      = {{16{working[47]}}, working[47:32]};
      frequency = working[31:0] + rate * {11'd0, first_segment_sample};
      phase     = {working[59:53], 25'd0};
      last_index = 64*segments_done + LAGS - 2;
      if (segments_done > 0) begin
        if (first_sample + 16 + last_index >= sample_count[channel]) begin
          $error("model: channel %0d dwell at %0d needs samples not yet driven", channel, first_sample);
        end
        for (index = 0; index <= last_index; index = index + 1) begin
          rotated = derotate(sample_mem[channel*SAMPLE_DEPTH + first_sample + 16 + index], phase[31:24]);
          derotated_i[index] = rotated[8:0];
          derotated_q[index] = rotated[17:9];
          phase     = phase + frequency;
          frequency = frequency + rate;
        end
      end

      // Segments into the totals
      for (segment = 0; segment < segments_done; segment = segment + 1) begin
        reference = (segment == 0) ? cfg_sof[channel] : cfg_hdr[channel];
        overwrite = take_fresh && (segment == 0);
        for (lag = 0; lag < LAGS; lag = lag + 1) begin
          sum_i = 16'sd0;
          sum_q = 16'sd0;
          for (chip = 0; chip < 64; chip = chip + 1) begin
            if (reference[chip]) begin
              sum_i = sum_i - derotated_i[64*segment + chip + lag];
              sum_q = sum_q - derotated_q[64*segment + chip + lag];
            end else begin
              sum_i = sum_i + derotated_i[64*segment + chip + lag];
              sum_q = sum_q + derotated_q[64*segment + chip + lag];
            end
          end
          shifted_i = sum_i >>> scale;
          shifted_q = sum_q >>> scale;
          index     = channel*512 + lag*32 + beam;
          old_total = total[index];
          if (overwrite) begin
            new_total = {shifted_q, shifted_i};
            total_known[index] = 1'b1;
          end else begin
            wide_i    = $signed(old_total[15:0]) + shifted_i;
            wide_q    = $signed(old_total[31:16]) + shifted_q;
            new_total = {saturate16(wide_q), saturate16(wide_i)};
          end
          total[index] = new_total;
        end
        count_segments[channel] = count_segments[channel] + 1;
        count_updates[channel]  = count_updates[channel] + LAGS;
      end

      // Detection on the final totals
      if (segments_done == segments) begin
        peak     = 17'd0;
        peak_lag = 0;
        for (lag = 0; lag < LAGS; lag = lag + 1) begin
          index = channel*512 + lag*32 + beam;
          if (!total_known[index]) begin
            $error("model: channel %0d beam %0d detection over an unknown total", channel, beam);
          end
          level = magnitude(total[index][15:0], total[index][31:16]);
          if (lag == 0 || level > peak) begin
            peak     = level;
            peak_lag = lag;
          end
        end
        if (peak >= threshold) begin
          peak_total = total[channel*512 + peak_lag*32 + beam];
          correction = {{16{peak_total[31]}}, peak_total[31:16]} << gain;
          estimate   = working;
          if (!peak_total[15]) begin
            estimate[31:0] = working[31:0] + correction;
          end else begin
            estimate[31:0] = working[31:0] - correction;
          end
          estimate[52:48] = peak_lag;
          estimate[63:60] = working[63:60] + 4'd1;
          deferred_word[key]  = estimate;
          deferred_end[key]   = first_sample + 16 + 64*segments - 1;
          deferred_valid[key] = 1'b1;
          count_reports[channel] = count_reports[channel] + 1;
          push_report(channel, 1'b0, start, beam, peak_lag, peak);
        end
      end
    end
  endtask

  // REPORT QUEUE
  task push_report;
    input integer channel;
    input         optional;
    input [19:0]  start;
    input integer beam;
    input integer lag;
    input [16:0]  level;
    begin
      if (queue_tail[channel] - queue_head[channel] >= QUEUE_DEPTH) begin
        $error("model: report queue of channel %0d overflows", channel);
      end else begin
        report_queue[channel*QUEUE_DEPTH + (queue_tail[channel] % QUEUE_DEPTH)] =
          {optional, 1'b0, superframe_now, 1'b0, level, lag[4:0], beam[4:0], start};
        queue_tail[channel] = queue_tail[channel] + 1;
      end
    end
  endtask

  // The newest expected report of a channel becomes optional, for a report
  // that a reset may cut.
  task make_last_optional;
    input integer channel;
    integer slot;
    begin
      if (queue_tail[channel] > queue_head[channel]) begin
        slot = channel*QUEUE_DEPTH + ((queue_tail[channel] - 1) % QUEUE_DEPTH);
        if (!report_queue[slot][63]) begin
          report_queue[slot][63] = 1'b1;
          report_slack[channel]  = report_slack[channel] + 1;
        end
      end
    end
  endtask

  task make_all_optional;
    input integer channel;
    integer position;
    integer slot;
    begin
      for (position = queue_head[channel]; position < queue_tail[channel]; position = position + 1) begin
        slot = channel*QUEUE_DEPTH + (position % QUEUE_DEPTH);
        if (!report_queue[slot][63]) begin
          report_queue[slot][63] = 1'b1;
          report_slack[channel]  = report_slack[channel] + 1;
        end
      end
    end
  endtask

  // SF_COUNT restarts from 0 after fab_rst_n
  task clear_stamps;
    input integer channel;
    integer position;
    begin
      for (position = queue_head[channel]; position < queue_tail[channel]; position = position + 1) begin
        report_queue[channel*QUEUE_DEPTH + (position % QUEUE_DEPTH)][61:48] = 14'd0;
      end
    end
  endtask

  function integer queue_length;
    input integer channel;
    begin
      queue_length = queue_tail[channel] - queue_head[channel];
    end
  endfunction

  function [63:0] queue_peek;
    input integer channel;
    input integer position;
    begin
      queue_peek = report_queue[channel*QUEUE_DEPTH + ((queue_head[channel] + position) % QUEUE_DEPTH)];
    end
  endfunction

  task queue_drop;
    input integer channel;
    input integer count;
    begin
      queue_head[channel] = queue_head[channel] + count;
    end
  endtask

  // READ WINDOW
  // Returns {known, word}. Word 640 and 649 depend on cycle counts and 647 on
  // the moment of the read, so they are not predicted.
  function [32:0] window_word;
    input integer channel;
    input integer address;
    integer index;
    begin
      if (address < 512) begin
        if (address[8:5] >= LAGS) begin
          window_word = {1'b1, 32'd0};
        end else begin
          index       = channel*512 + address;
          window_word = {total_known[index], total[index]};
        end
      end else if (address < 640) begin
        index = channel*64 + address[6:1];
        if (address[0]) begin
          window_word = {state_known[index], state_word[index][63:32]};
        end else begin
          window_word = {state_known[index], state_word[index][31:0]};
        end
      end else begin
        case (address)
          641:     window_word = {1'b1, count_updates[channel]};
          642:     window_word = {1'b1, count_segments[channel]};
          643:     window_word = {1'b1, count_dwells[channel]};
          644:     window_word = {report_slack[channel] == 0, count_reports[channel]};
          645:     window_word = {flags_known[channel] == 32'hffff_ffff, fresh[channel]};
          646:     window_word = {flags_known[channel] == 32'hffff_ffff, initialized[channel]};
          648:     window_word = {1'b1, LAGS[31:0]};
          640, 647, 649: window_word = {1'b0, 32'd0};
          default: window_word = {1'b1, 32'd0};
        endcase
      end
    end
  endfunction

  // WORDS LEARNT FROM THE DESIGN
  // A word that nothing has written since power-up holds whatever the SRAM
  // started with. The testbench reads it once and the model keeps it from then on.
  task learn_total;
    input integer channel;
    input integer address;
    input [31:0]  value;
    begin
      if (!total_known[channel*512 + address]) begin
        total[channel*512 + address]       = value;
        total_known[channel*512 + address] = 1'b1;
      end
    end
  endtask

  task learn_state;
    input integer channel;
    input integer index;
    input [63:0]  value;
    begin
      if (!state_known[channel*64 + index]) begin
        state_word[channel*64 + index]  = value;
        state_known[channel*64 + index] = 1'b1;
      end
    end
  endtask

endmodule
