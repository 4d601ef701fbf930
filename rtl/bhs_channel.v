// Channel partition: derotation, lag correlation, cross-dwell accumulation and detection.
module bhs_channel #(
  parameter LAGS = 16
) (
  input         ch_clk,
  input         rst_n,
  input  [15:0] axis_tdata,
  input         axis_tvalid,
  input         clk_en,
  input         hold,
  input         stop,
  output        idle,
  input         msg_in_req,
  input  [2:0]  msg_in_type,
  input  [15:0] msg_in_data,
  output        msg_in_ack,
  output        msg_out_req,
  output [2:0]  msg_out_type,
  output [15:0] msg_out_data,
  input         msg_out_ack,
  input         sf_mark,
  input         scan_en,
  input         test_mode,
  input  [3:0]  scan_in,
  output [3:0]  scan_out
);

  // CLOCK AND RESETS
  wire clk;
  wire datapath_hold;
  wire datapath_rst_n;

  bhs_clock_gate u_root_gate (
    .clk         (ch_clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gclk        (clk)
  );

  // The stop hold clears the datapath only. Shift mode gates it off so that
  // the hold flop, itself on a chain, cannot reset the channel while shifting.
  assign datapath_hold  = hold && !test_mode;
  assign datapath_rst_n = rst_n && !datapath_hold;

  // Chains are stitched by the flow.
  assign scan_out = 4'd0;

  // MESSAGE ENDPOINTS
  wire        recv_valid;
  wire [2:0]  recv_type;
  wire [15:0] recv_data;
  wire        recv_ready;
  wire        send_valid;
  wire [2:0]  send_type;
  wire [15:0] send_data;
  wire        send_ready;

  bhs_msg_recv u_msg_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (msg_in_req),
    .msg_type   (msg_in_type),
    .msg_data   (msg_in_data),
    .ack        (msg_in_ack),
    .recv_valid (recv_valid),
    .recv_type  (recv_type),
    .recv_data  (recv_data),
    .recv_ready (recv_ready)
  );

  bhs_msg_send u_msg_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .send_valid (send_valid),
    .send_type  (send_type),
    .send_data  (send_data),
    .send_ready (send_ready),
    .req        (msg_out_req),
    .msg_type   (msg_out_type),
    .msg_data   (msg_out_data),
    .ack        (msg_out_ack)
  );

  wire mark;

  bhs_sync u_mark_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sf_mark),
    .q     (mark)
  );

  // COMMANDS
  wire        enable;
  wire        enable_clear;
  wire        track;
  wire [19:0] superframe_length;
  wire [16:0] threshold;
  wire [2:0]  scale;
  wire [3:0]  gain;
  wire [63:0] sof_reference;
  wire [63:0] header_reference;
  wire        descriptor_write;
  wire [4:0]  descriptor_beam;
  wire [4:0]  descriptor_segments;
  wire [19:0] descriptor_start;
  wire [1:0]  descriptor_epoch;
  wire        descriptor_drop;
  wire [31:0] fresh_flags;
  wire [31:0] initialized_flags;
  wire        init_request;
  wire [4:0]  init_beam;
  wire [63:0] init_word;
  wire        init_grant;
  wire        init_allowed;
  wire        accumulator_request;
  wire        accumulator_bank;
  wire [7:0]  accumulator_address;
  wire        accumulator_grant;
  wire        accumulator_valid;
  wire [31:0] accumulator_data;
  wire        state_request;
  wire [5:0]  state_address;
  wire        state_grant;
  wire        state_valid;
  wire [63:0] state_data;
  wire        report_valid;
  wire [19:0] report_start_sample;
  wire [4:0]  report_beam;
  wire [4:0]  report_lag;
  wire [16:0] report_magnitude;
  wire        report_accept;
  wire        commands_busy;

  wire        start_now;
  wire [4:0]  start_beam;
  wire [1:0]  start_epoch;
  wire        fresh_return;
  wire        fresh_set;
  wire [4:0]  detector_beam;
  wire [4:0]  dwell_beam;
  wire        derotated;
  wire        update_valid;
  wire        segment_done;
  wire [19:0] timebase;
  wire        aligned;
  wire        measure_sample;
  wire [7:0]  measure_error;
  wire        measure_ignored;
  wire        correction_applied;

  bhs_channel_commands #(
    .LAGS (LAGS)
  ) u_commands (
    .clk                 (clk),
    .rst_n               (rst_n),
    .stop                (stop),
    .hold                (datapath_hold),
    .recv_valid          (recv_valid),
    .recv_type           (recv_type),
    .recv_data           (recv_data),
    .recv_ready          (recv_ready),
    .send_valid          (send_valid),
    .send_type           (send_type),
    .send_data           (send_data),
    .send_ready          (send_ready),
    .enable              (enable),
    .enable_clear        (enable_clear),
    .track               (track),
    .superframe_length   (superframe_length),
    .threshold           (threshold),
    .scale               (scale),
    .gain                (gain),
    .sof_reference       (sof_reference),
    .header_reference    (header_reference),
    .descriptor_write    (descriptor_write),
    .descriptor_beam     (descriptor_beam),
    .descriptor_segments (descriptor_segments),
    .descriptor_start    (descriptor_start),
    .descriptor_epoch    (descriptor_epoch),
    .descriptor_drop     (descriptor_drop),
    .start_now           (start_now),
    .start_beam          (start_beam),
    .start_epoch         (start_epoch),
    .fresh_flags         (fresh_flags),
    .initialized_flags   (initialized_flags),
    .fresh_set           (fresh_set),
    .fresh_beam          (detector_beam),
    .fresh_return        (fresh_return),
    .fresh_return_beam   (dwell_beam),
    .init_request        (init_request),
    .init_beam           (init_beam),
    .init_word           (init_word),
    .init_grant          (init_grant),
    .accumulator_request (accumulator_request),
    .accumulator_bank    (accumulator_bank),
    .accumulator_address (accumulator_address),
    .accumulator_grant   (accumulator_grant),
    .accumulator_valid   (accumulator_valid),
    .accumulator_data    (accumulator_data),
    .state_request       (state_request),
    .state_address       (state_address),
    .state_grant         (state_grant),
    .state_valid         (state_valid),
    .state_data          (state_data),
    .report_valid        (report_valid),
    .report_start_sample (report_start_sample),
    .report_beam         (report_beam),
    .report_lag          (report_lag),
    .report_magnitude    (report_magnitude),
    .report_accept       (report_accept),
    .derotated           (derotated),
    .accumulator_update  (update_valid),
    .segment_done        (segment_done),
    .timebase            (timebase),
    .aligned             (aligned),
    .measure_sample      (measure_sample),
    .measure_error       (measure_error),
    .measure_ignored     (measure_ignored),
    .correction_applied  (correction_applied),
    .busy                (commands_busy)
  );

  // DWELL CONTROL
  wire        dwell_strobe;
  wire [19:0] dwell_start_sample;
  wire        dwell_initialized;
  wire [16:0] dwell_threshold;
  wire [3:0]  dwell_gain;
  wire        running;
  wire        sample_valid;
  wire [7:0]  sample_i;
  wire [7:0]  sample_q;
  wire        chip;
  wire        segment_start;
  wire        segment_end;
  wire        nco_load;
  wire        last_segment_start;
  wire [4:0]  segment_beam;
  wire        segment_overwrite;
  wire        segment_last;
  wire [2:0]  segment_scale;
  wire        stopping;

  bhs_dwell_control u_dwell (
    .clk                 (clk),
    .rst_n               (datapath_rst_n),
    .axis_tdata          (axis_tdata),
    .axis_tvalid         (axis_tvalid),
    .mark                (mark),
    .stop                (stop),
    .enable              (enable),
    .enable_clear        (enable_clear),
    .track               (track),
    .superframe_length   (superframe_length),
    .threshold           (threshold),
    .scale               (scale),
    .gain                (gain),
    .sof_reference       (sof_reference),
    .header_reference    (header_reference),
    .descriptor_write    (descriptor_write),
    .descriptor_beam     (descriptor_beam),
    .descriptor_segments (descriptor_segments),
    .descriptor_start    (descriptor_start),
    .descriptor_epoch    (descriptor_epoch),
    .descriptor_drop     (descriptor_drop),
    .fresh_flags         (fresh_flags),
    .initialized_flags   (initialized_flags),
    .start_now           (start_now),
    .start_beam          (start_beam),
    .start_epoch         (start_epoch),
    .fresh_return        (fresh_return),
    .dwell_strobe        (dwell_strobe),
    .dwell_beam          (dwell_beam),
    .dwell_start_sample  (dwell_start_sample),
    .dwell_initialized   (dwell_initialized),
    .dwell_threshold     (dwell_threshold),
    .dwell_gain          (dwell_gain),
    .running             (running),
    .sample_valid        (sample_valid),
    .sample_i            (sample_i),
    .sample_q            (sample_q),
    .chip                (chip),
    .segment_start       (segment_start),
    .segment_end         (segment_end),
    .nco_load            (nco_load),
    .last_segment_start  (last_segment_start),
    .segment_beam        (segment_beam),
    .segment_overwrite   (segment_overwrite),
    .segment_last        (segment_last),
    .segment_scale       (segment_scale),
    .timebase            (timebase),
    .aligned             (aligned),
    .stopping            (stopping),
    .measure_sample      (measure_sample),
    .measure_error       (measure_error),
    .measure_ignored     (measure_ignored),
    .correction_applied  (correction_applied)
  );

  // PREDICTION AND BEAM STATE
  wire [31:0] working_frequency;
  wire [15:0] working_rate;
  wire [6:0]  working_phase;
  wire [3:0]  working_generation;
  wire        load_ready;
  wire [6:0]  load_phase;
  wire [31:0] load_next_phase;
  wire [31:0] load_next_frequency;
  wire [15:0] load_rate;
  wire        load_taken;
  wire        detector_request;
  wire [63:0] detector_word;
  wire        detector_grant;
  wire        detector_active;
  wire        detector_next_active;
  wire [4:0]  detector_next_beam;
  wire        state_enable;
  wire        state_write_enable;
  wire [5:0]  state_macro_address;
  wire [63:0] state_write_data;
  wire [63:0] state_read_data;
  wire        prediction_busy;

  // An initialization waits for any dwell of its beam that is starting,
  // running or still being decided.
  assign init_allowed = !start_now
                        && !(running && dwell_beam == init_beam)
                        && !(detector_active && detector_beam == init_beam)
                        && !(detector_next_active && detector_next_beam == init_beam);

  bhs_prediction u_prediction (
    .clk                 (clk),
    .rst_n               (datapath_rst_n),
    .strobe              (dwell_strobe),
    .strobe_beam         (dwell_beam),
    .strobe_sample       (dwell_start_sample),
    .strobe_initialized  (dwell_initialized),
    .working_frequency   (working_frequency),
    .working_rate        (working_rate),
    .working_phase       (working_phase),
    .working_generation  (working_generation),
    .load_ready          (load_ready),
    .load_phase          (load_phase),
    .load_next_phase     (load_next_phase),
    .load_next_frequency (load_next_frequency),
    .load_rate           (load_rate),
    .load_taken          (load_taken),
    .detector_request    (detector_request),
    .detector_beam       (detector_beam),
    .detector_word       (detector_word),
    .detector_grant      (detector_grant),
    .init_request        (init_request),
    .init_allowed        (init_allowed),
    .init_beam           (init_beam),
    .init_word           (init_word),
    .init_grant          (init_grant),
    .window_request      (state_request),
    .window_address      (state_address),
    .window_grant        (state_grant),
    .window_valid        (state_valid),
    .window_data         (state_data),
    .state_enable        (state_enable),
    .state_write_enable  (state_write_enable),
    .state_address       (state_macro_address),
    .state_write_data    (state_write_data),
    .state_read_data     (state_read_data),
    .busy                (prediction_busy)
  );

  bhs_sram_1p_64x64 u_state_sram (
    .clk          (clk),
    .enable       (state_enable),
    .write_enable (state_write_enable),
    .address      (state_macro_address),
    .write_data   (state_write_data),
    .read_data    (state_read_data)
  );

  // NCO AND DEROTATION
  wire       nco_valid;
  wire [7:0] nco_i;
  wire [7:0] nco_q;
  wire [2:0] nco_tag;
  wire [7:0] nco_theta;
  wire [8:0] derotated_i;
  wire [8:0] derotated_q;
  wire [2:0] derotated_tag;

  bhs_nco #(
    .TAG_WIDTH (3)
  ) u_nco (
    .clk                 (clk),
    .rst_n               (datapath_rst_n),
    .in_valid            (sample_valid),
    .in_i                (sample_i),
    .in_q                (sample_q),
    .in_tag              ({chip, segment_start, segment_end}),
    .load                (nco_load),
    .load_ready          (load_ready),
    .load_phase          (load_phase),
    .load_next_phase     (load_next_phase),
    .load_next_frequency (load_next_frequency),
    .load_rate           (load_rate),
    .load_taken          (load_taken),
    .out_valid           (nco_valid),
    .out_i               (nco_i),
    .out_q               (nco_q),
    .out_tag             (nco_tag),
    .out_theta           (nco_theta)
  );

  bhs_derotator #(
    .TAG_WIDTH (3)
  ) u_derotator (
    .clk       (clk),
    .rst_n     (datapath_rst_n),
    .in_valid  (nco_valid),
    .in_i      (nco_i),
    .in_q      (nco_q),
    .in_tag    (nco_tag),
    .in_theta  (nco_theta),
    .out_valid (derotated),
    .out_i     (derotated_i),
    .out_q     (derotated_q),
    .out_tag   (derotated_tag)
  );

  // LAG CORRELATORS
  wire        select_valid;
  wire [3:0]  select_lag;
  wire [4:0]  select_beam;
  wire        select_overwrite;
  wire        select_last;
  wire [2:0]  select_scale;
  wire        dump_valid;
  wire [14:0] dump_i;
  wire [14:0] dump_q;

  bhs_lag_correlators #(
    .LAGS (LAGS)
  ) u_correlators (
    .clk               (clk),
    .rst_n             (datapath_rst_n),
    .in_valid          (derotated),
    .in_i              (derotated_i),
    .in_q              (derotated_q),
    .in_chip           (derotated_tag[2]),
    .in_start          (derotated_tag[1]),
    .in_end            (derotated_tag[0]),
    .segment_beam      (segment_beam),
    .segment_overwrite (segment_overwrite),
    .segment_last      (segment_last),
    .segment_scale     (segment_scale),
    .select_valid      (select_valid),
    .select_lag        (select_lag),
    .select_beam       (select_beam),
    .select_overwrite  (select_overwrite),
    .select_last       (select_last),
    .select_scale      (select_scale),
    .dump_valid        (dump_valid),
    .dump_i            (dump_i),
    .dump_q            (dump_q)
  );

  // ACCUMULATOR
  wire        bank0_read_enable;
  wire        bank1_read_enable;
  wire [7:0]  bank_read_address;
  wire [31:0] bank0_read_data;
  wire [31:0] bank1_read_data;
  wire        bank0_write_enable;
  wire        bank1_write_enable;
  wire [7:0]  bank_write_address;
  wire [31:0] bank_write_data;
  wire [3:0]  update_lag;
  wire        update_last;
  wire        accumulator_busy;

  bhs_accumulator #(
    .LAGS (LAGS)
  ) u_accumulator (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .select_valid       (select_valid),
    .select_lag         (select_lag),
    .select_beam        (select_beam),
    .select_overwrite   (select_overwrite),
    .select_last        (select_last),
    .select_scale       (select_scale),
    .dump_valid         (dump_valid),
    .dump_i             (dump_i),
    .dump_q             (dump_q),
    .window_request     (accumulator_request),
    .window_bank        (accumulator_bank),
    .window_address     (accumulator_address),
    .window_grant       (accumulator_grant),
    .window_valid       (accumulator_valid),
    .window_data        (accumulator_data),
    .bank0_read_enable  (bank0_read_enable),
    .bank1_read_enable  (bank1_read_enable),
    .read_address       (bank_read_address),
    .bank0_read_data    (bank0_read_data),
    .bank1_read_data    (bank1_read_data),
    .bank0_write_enable (bank0_write_enable),
    .bank1_write_enable (bank1_write_enable),
    .write_address      (bank_write_address),
    .write_data         (bank_write_data),
    .update_valid       (update_valid),
    .update_lag         (update_lag),
    .update_last        (update_last),
    .segment_done       (segment_done),
    .busy               (accumulator_busy)
  );

  bhs_sram_2p_256x32 u_bank0 (
    .clk           (clk),
    .read_enable   (bank0_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank0_read_data),
    .write_enable  (bank0_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data)
  );

  bhs_sram_2p_256x32 u_bank1 (
    .clk           (clk),
    .read_enable   (bank1_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank1_read_data),
    .write_enable  (bank1_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data)
  );

  // DETECTOR
  bhs_detector #(
    .LAGS (LAGS)
  ) u_detector (
    .clk                 (clk),
    .rst_n               (datapath_rst_n),
    .last_segment_start  (last_segment_start),
    .dwell_start_sample  (dwell_start_sample),
    .dwell_beam          (dwell_beam),
    .dwell_threshold     (dwell_threshold),
    .dwell_gain          (dwell_gain),
    .working_frequency   (working_frequency),
    .working_rate        (working_rate),
    .working_phase       (working_phase),
    .working_generation  (working_generation),
    .update_valid        (update_valid),
    .update_lag          (update_lag),
    .update_last         (update_last),
    .update_total        (bank_write_data),
    .report_valid        (report_valid),
    .report_start_sample (report_start_sample),
    .report_beam         (report_beam),
    .report_lag          (report_lag),
    .report_magnitude    (report_magnitude),
    .report_accept       (report_accept),
    .write_request       (detector_request),
    .write_word          (detector_word),
    .write_grant         (detector_grant),
    .fresh_set           (fresh_set),
    .active              (detector_active),
    .beam                (detector_beam),
    .next_active         (detector_next_active),
    .next_beam           (detector_next_beam)
  );

  // IDLE
  // Segments are counted from their first sample to their last lag's write,
  // which covers the chip line and the accumulator pipeline between them.
  reg  [1:0] open_segments;
  reg        idle_flag;
  wire       quiet;

  always @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      open_segments <= 2'd0;
    end else begin
      open_segments <= open_segments + {1'b0, segment_start} - {1'b0, segment_done};
    end
  end

  assign quiet = !running && (open_segments == 2'd0) && !accumulator_busy && !detector_active
                 && !report_valid && !prediction_busy && !commands_busy;

  // Idle resets high, so it stays high through the hold and falls only when
  // the first derotated sample after the restart leaves the NCO.
  always @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      idle_flag <= 1'b1;
    end else if (stopping) begin
      idle_flag <= idle_flag || quiet;
    end else if (derotated) begin
      idle_flag <= 1'b0;
    end
  end

  assign idle = idle_flag;

endmodule
