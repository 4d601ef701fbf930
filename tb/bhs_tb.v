`timescale 1ns/1ps
module bhs_tb;

`ifdef BHS_LAGS
  localparam LAGS = `BHS_LAGS;
`else
  localparam LAGS = 16;
`endif
  localparam real CH_PERIOD  = 7.2727;   // 137.5 MHz
  localparam real FAB_PERIOD = 10.0;     // 100 MHz
  localparam real DRIVE      = 1.0;      // inputs change this long after the edge

  // Stall bounds. The longest wait that the specification allows a command
  // is a BEAM_INIT held by a dwell of its beam, at most 16 + 64*31 = 2,000
  // samples, which is 24.2 us with 40% of cycles idle as the bench drives
  // them, behind a configuration replay of 33 beats of about 0.1 us each. A
  // stop waits for its segment (107 cycles at 40% idle), the lags, the
  // pipeline and up to 16 queued message beats of about 15 cycles each.
  localparam real TRANSFER_LIMIT_NS = 30000.0;
  localparam      STOP_LIMIT        = 1000;     // ch_clk cycles

  localparam [15:0] ADDR_ID          = 16'h0000;
  localparam [15:0] ADDR_CTRL        = 16'h0004;
  localparam [15:0] ADDR_TABLE_LEN   = 16'h0008;
  localparam [15:0] ADDR_STATUS      = 16'h000C;
  localparam [15:0] ADDR_LOG_COUNT   = 16'h0010;
  localparam [15:0] ADDR_LOG_DROPPED = 16'h0014;
  localparam [15:0] ADDR_LOG_CLEAR   = 16'h0018;
  localparam [15:0] ADDR_SF_COUNT    = 16'h001C;
  localparam [15:0] ADDR_BEAM_INIT   = 16'h0020;

  localparam REG_CH_CTRL   = 0;
  localparam REG_SF_LEN    = 1;
  localparam REG_THRESHOLD = 2;
  localparam REG_DET_CFG   = 3;
  localparam REG_SOF_LO    = 4;
  localparam REG_SOF_HI    = 5;
  localparam REG_HDR_LO    = 6;
  localparam REG_HDR_HI    = 7;
  localparam REG_INIT_LO   = 8;
  localparam REG_INIT_HI   = 9;

  // DESIGN PORTS
  reg         fab_clk;
  reg         fab_rst_n;
  reg  [3:0]  ch_clk;
  reg  [3:0]  ch_rst_n;
  reg  [15:0] axis_tdata [0:3];
  reg  [3:0]  axis_tvalid;
  reg  [3:0]  stop_req;
  wire [3:0]  stop_ack;
  reg         superframe_pulse;
  reg         ahb_hsel;
  reg  [15:0] ahb_haddr;
  reg  [1:0]  ahb_htrans;
  reg         ahb_hwrite;
  reg  [2:0]  ahb_hsize;
  reg  [31:0] ahb_hwdata;
  wire        ahb_hready;
  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;
  wire [19:0] scan_out;

  assign ahb_hready = ahb_hreadyout;   // the only slave on the bus

  bhs_top dut (
    .ch_clk0          (ch_clk[0]),
    .ch_clk1          (ch_clk[1]),
    .ch_clk2          (ch_clk[2]),
    .ch_clk3          (ch_clk[3]),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .ch0_rst_n        (ch_rst_n[0]),
    .ch1_rst_n        (ch_rst_n[1]),
    .ch2_rst_n        (ch_rst_n[2]),
    .ch3_rst_n        (ch_rst_n[3]),
    .ch0_axis_tdata   (axis_tdata[0]),
    .ch1_axis_tdata   (axis_tdata[1]),
    .ch2_axis_tdata   (axis_tdata[2]),
    .ch3_axis_tdata   (axis_tdata[3]),
    .ch0_axis_tvalid  (axis_tvalid[0]),
    .ch1_axis_tvalid  (axis_tvalid[1]),
    .ch2_axis_tvalid  (axis_tvalid[2]),
    .ch3_axis_tvalid  (axis_tvalid[3]),
    .ch0_stop_req     (stop_req[0]),
    .ch1_stop_req     (stop_req[1]),
    .ch2_stop_req     (stop_req[2]),
    .ch3_stop_req     (stop_req[3]),
    .ch0_stop_ack     (stop_ack[0]),
    .ch1_stop_ack     (stop_ack[1]),
    .ch2_stop_ack     (stop_ack[2]),
    .ch3_stop_ack     (stop_ack[3]),
    .superframe_pulse (superframe_pulse),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (20'd0),
    .scan_out         (scan_out)
  );

`ifdef BHS_LAGS
  // A build at another size sets it in every partition here. The product's
  // top sets no LAGS, so signoff's builds of the bench leave this out.
  defparam dut.u_channel0.LAGS = LAGS;
  defparam dut.u_channel1.LAGS = LAGS;
  defparam dut.u_channel2.LAGS = LAGS;
  defparam dut.u_channel3.LAGS = LAGS;
`endif

  bhs_model #(.LAGS(LAGS)) model ();

  // RUN SELECTION
  reg [8*32-1:0] test_name;
  integer        seed;
  integer        errors;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    errors = 0;
  end

  function integer name_hash;
    input [8*32-1:0] name;
    integer position;
    begin
      name_hash = 17;
      for (position = 0; position < 32; position = position + 1) begin
        name_hash = name_hash * 31 + name[8*position +: 8];
      end
      if (name_hash < 0) begin
        name_hash = -name_hash;
      end
    end
  endfunction

  task fail;
    input [8*96-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= 40) begin
        $display("[%0t] MISMATCH %0s", $time, message);
      end
    end
  endtask

  // A transfer that outlives its bound ends the run at once, because every
  // later step would wait for the same stalled crossing.
  task stall;
    input [8*96-1:0] message;
    begin
      $display("[%0t] MISMATCH %0s", $time, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // BENCH RANDOM
  reg [31:0] bench_random_state;

  function [31:0] mix32;
    input [31:0] value;
    reg   [31:0] x;
    begin
      x = value;
      x = x ^ (x >> 16);
      x = x * 32'h7feb352d;
      x = x ^ (x >> 15);
      x = x * 32'h846ca68b;
      x = x ^ (x >> 16);
      mix32 = x;
    end
  endfunction

  task next_random;
    output [31:0] value;
    begin
      bench_random_state = mix32(bench_random_state + 32'h9e3779b9);
      value = bench_random_state;
    end
  endtask

  // CLOCKS
  // Phases differ per run and seed so that every run meets other edge orders.
  reg [3:0] ch_clock_run;
  real      ch_phase  [0:3];
  real      fab_phase;

  initial begin : clock_phases
    integer index;
    reg [31:0] draw;
    #0;
    for (index = 0; index < 4; index = index + 1) begin
      draw = mix32(name_hash(test_name) + seed * 7 + index);
      ch_phase[index] = (draw % 7000) / 1000.0;
    end
    draw      = mix32(name_hash(test_name) + seed * 7 + 11);
    fab_phase = (draw % 9000) / 1000.0;
  end

  initial begin
    fab_clk = 1'b0;
    #0.001;
    #(fab_phase);
    forever begin
      #(FAB_PERIOD / 2.0) fab_clk = 1'b1;
      #(FAB_PERIOD / 2.0) fab_clk = 1'b0;
    end
  end

  // A channel given its own period places every edge from an absolute time,
  // so the average period is exact although each delay is rounded to 1 ps.
  reg [3:0] ch_offset_on;
  real      ch_period [0:3];

  genvar gc;
  generate
    for (gc = 0; gc < 4; gc = gc + 1) begin : channel_clock
      real edge_time;

      initial begin
        ch_clk[gc] = 1'b0;
        #0.001;
        #(ch_phase[gc]);
        forever begin
          if (!ch_clock_run[gc]) begin
            @(posedge ch_clock_run[gc]);
            edge_time = $realtime;
          end
          if (ch_offset_on[gc]) begin
            edge_time = edge_time + ch_period[gc] / 2.0;
            #(edge_time - $realtime) ch_clk[gc] = 1'b1;
            edge_time = edge_time + ch_period[gc] / 2.0;
            #(edge_time - $realtime) ch_clk[gc] = 1'b0;
          end else begin
            #(CH_PERIOD / 2.0) ch_clk[gc] = 1'b1;
            #(CH_PERIOD / 2.0) ch_clk[gc] = 1'b0;
            edge_time = $realtime;
          end
        end
      end
    end
  endgenerate

  // CHANNEL STIMULUS STATE
  integer    sf_len       [0:3];   // superframe length of the channel's epoch
  reg [63:0] ref_sof      [0:3];
  reg [63:0] ref_hdr      [0:3];
  integer    noise_amp    [0:3];
  integer    gap_percent  [0:3];   // share of cycles with tvalid low
  reg [3:0]  align_hold;           // tvalid held low across a mark
  reg [3:0]  epoch_live;           // samples are indexed from the last alignment
  integer    sample_index [0:3];
  reg [3:0]  armed;                // alignment armed in the channel
  reg [31:0] gap_state    [0:3];
  integer    sample_quota [0:3];   // valid samples still allowed, or -1 for no limit
  integer    driven_valid [0:3];   // valid samples driven in total

  // Signal bursts: a chip sequence at a lag of a dwell, with a Doppler rotation
  localparam MAX_BURSTS = 16;
  integer    burst_count    [0:3];
  integer    burst_tb0      [0:4*MAX_BURSTS-1];  // timebase of the first segment sample
  integer    burst_segments [0:4*MAX_BURSTS-1];
  integer    burst_lag      [0:4*MAX_BURSTS-1];
  integer    burst_amp      [0:4*MAX_BURSTS-1];
  reg [31:0] burst_phase    [0:4*MAX_BURSTS-1];
  reg [31:0] burst_freq     [0:4*MAX_BURSTS-1];
  integer    burst_first_sf [0:4*MAX_BURSTS-1];
  integer    burst_last_sf  [0:4*MAX_BURSTS-1];
  integer    burst_length   [0:4*MAX_BURSTS-1];  // samples
  reg        burst_pattern_on [0:4*MAX_BURSTS-1];
  reg [63:0] burst_pattern  [0:4*MAX_BURSTS-1];  // chips instead of the references
  integer    burst_chip0    [0:4*MAX_BURSTS-1];  // chip of the first sample

  task add_burst;
    input integer channel;
    input integer tb0;
    input integer segments;
    input integer lag;
    input integer amp;
    input [31:0]  phase;
    input [31:0]  freq;
    input integer first_sf;
    input integer last_sf;
    integer slot;
    begin
      slot = channel*MAX_BURSTS + burst_count[channel];
      burst_tb0[slot]      = tb0;
      burst_segments[slot] = segments;
      burst_lag[slot]      = lag;
      burst_amp[slot]      = amp;
      burst_phase[slot]    = phase;
      burst_freq[slot]     = freq;
      burst_first_sf[slot] = first_sf;
      burst_last_sf[slot]  = last_sf;
      burst_length[slot]   = 64*segments;
      burst_pattern_on[slot] = 1'b0;
      burst_count[channel] = burst_count[channel] + 1;
    end
  endtask

  // A burst of length samples from sample first, with its own chips and a
  // phase that runs from sample tb0
  task add_pattern_burst;
    input integer channel;
    input integer first;
    input integer length;
    input integer tb0;
    input integer amp;
    input [31:0]  phase;
    input [31:0]  freq;
    input [63:0]  pattern;
    input integer chip0;
    input integer first_sf;
    input integer last_sf;
    integer slot;
    begin
      slot = channel*MAX_BURSTS + burst_count[channel];
      add_burst(channel, tb0, 1, first - tb0, amp, phase, freq, first_sf, last_sf);
      burst_length[slot]     = length;
      burst_pattern_on[slot] = 1'b1;
      burst_pattern[slot]    = pattern;
      burst_chip0[slot]      = chip0;
    end
  endtask

  function [15:0] noise_pair;
    input integer channel;
    input integer index;
    input integer amp;
    reg [31:0] hash;
    integer    span;
    integer    value_i;
    integer    value_q;
    begin
      hash = mix32(index * 32'h9e3779b1 + channel * 32'h85ebca77 + seed);
      if (amp == 0) begin
        noise_pair = 16'd0;
      end else begin
        span    = 2*amp + 1;
        value_i = (hash[15:0] % span) - amp;
        value_q = (hash[31:16] % span) - amp;
        noise_pair = {value_q[7:0], value_i[7:0]};
      end
    end
  endfunction

  function [15:0] stimulus;
    input integer channel;
    input integer index;
    integer    superframe;
    integer    timebase;
    integer    slot;
    integer    burst;
    integer    offset;
    integer    value_i;
    integer    value_q;
    integer    part_i;
    integer    part_q;
    reg [15:0] noise;
    reg [63:0] reference;
    reg [31:0] phase;
    begin
      superframe = index / sf_len[channel];
      timebase   = index % sf_len[channel];
      noise      = noise_pair(channel, index, noise_amp[channel]);
      value_i    = $signed(noise[7:0]);
      value_q    = $signed(noise[15:8]);
      for (burst = 0; burst < burst_count[channel]; burst = burst + 1) begin
        slot   = channel*MAX_BURSTS + burst;
        offset = timebase - burst_tb0[slot] - burst_lag[slot];
        if (superframe >= burst_first_sf[slot] && superframe <= burst_last_sf[slot] &&
            offset >= 0 && offset < burst_length[slot]) begin
          if (burst_pattern_on[slot]) begin
            reference = burst_pattern[slot];
            offset    = burst_chip0[slot] + offset;
          end else begin
            reference = (offset < 64) ? ref_sof[channel] : ref_hdr[channel];
          end
          phase     = burst_phase[slot] + burst_freq[slot] * (timebase - burst_tb0[slot]);
          part_i    = (burst_amp[slot] * model.cos_value(phase[31:24])) >>> 7;
          part_q    = (burst_amp[slot] * model.sin_value(phase[31:24])) >>> 7;
          if (reference[offset % 64]) begin
            value_i = value_i - part_i;
            value_q = value_q - part_q;
          end else begin
            value_i = value_i + part_i;
            value_q = value_q + part_q;
          end
        end
      end
      if (value_i > 127) value_i = 127;
      if (value_i < -128) value_i = -128;
      if (value_q > 127) value_q = 127;
      if (value_q < -128) value_q = -128;
      stimulus = {value_q[7:0], value_i[7:0]};
    end
  endfunction

  // SHARED BENCH STATE
  // Declared ahead of every task that uses them, since Icarus, which builds
  // the bench at other sizes, takes no name before its declaration.
  integer cfg_sf_len    [0:3];
  reg [16:0] cfg_threshold [0:3];
  reg [2:0]  cfg_scale  [0:3];
  reg [3:0]  cfg_gain   [0:3];
  reg [3:0] drift_on;
  integer held_beam     [0:3];   // the descriptor that the last DROP discarded
  integer held_start    [0:3];
  integer words_compared;
  integer restart_cycles [0:3];
  integer restart_count;
  integer restart_max;
  // A reset of a running channel may leave any word of its SRAMs undefined,
  // and only a stopped channel keeps them.
  integer running_resets;
  integer stopped_resets;
  reg [3:0] channel_reset_go;
  reg       fabric_reset_go;
  reg       fabric_reset_probe;   // ID read in the first cycle after fab_rst_n
  reg     full_window_check;
  integer compared_before;
  integer clock_pauses;

  // DWELL PLAN PER CHANNEL
  // The plan mirrors the dwell table. A dwell is handed to the model once the
  // samples of its last lag window have been driven.
  localparam MAX_PLAN = 32;
  integer plan_len      [0:3];
  integer plan_start    [0:4*MAX_PLAN-1];
  integer plan_beam     [0:4*MAX_PLAN-1];
  integer plan_segments [0:4*MAX_PLAN-1];
  reg [3:0] plan_active;
  integer plan_sf       [0:3];
  integer plan_index    [0:3];
  integer plan_last     [0:3];   // no dwell starts after this sample
  integer stop_sample   [0:3];   // sample at which the channel sees a stop, or -1
  integer stop_at       [0:3];   // the sample driver raises stop_req at this sample
  integer dwells_done   [0:3];
  integer last_end      [0:3];   // last sample of the last dwell handed to the model
  integer last_beam     [0:3];
  integer cut_beam      [0:3];   // beam of the dwell in progress, or -1
  integer init_after_beam [0:3]; // BEAM_INIT that lands after this beam's running dwell
  integer threshold_from  [0:3]; // dwells starting from this sample use next_threshold
  reg [16:0] next_threshold [0:3];
  reg [63:0] init_after_word [0:3];

  task plan_position;
    input  integer channel;
    output integer first_sample;
    output integer beam;
    output integer segments;
    output integer start;
    integer slot;
    begin
      slot         = channel*MAX_PLAN + plan_index[channel];
      start        = plan_start[slot];
      first_sample = plan_sf[channel] * sf_len[channel] + start;
      beam         = plan_beam[slot];
      segments     = plan_segments[slot];
    end
  endtask

  task service_plan;
    input integer channel;
    integer first_sample;
    integer beam;
    integer segments;
    integer start;
    integer done;
    integer due;
    integer segment;
    reg     more;
    begin
      more = 1'b1;
      while (more && plan_active[channel]) begin
        plan_position(channel, first_sample, beam, segments, start);
        if (first_sample > plan_last[channel] ||
            (stop_sample[channel] >= 0 && first_sample > stop_sample[channel])) begin
          plan_active[channel] = 1'b0;
          cut_beam[channel]    = -1;
          more = 1'b0;
        end else begin
          done = segments;
          if (stop_sample[channel] >= 0) begin
            if (stop_sample[channel] < first_sample + 16) begin
              done = 0;
            end else begin
              segment = (stop_sample[channel] - first_sample - 16) / 64;
              if (segment < segments - 1) begin
                done = segment + 1;
              end
            end
          end
          due = first_sample + 16 + 64*done + LAGS + 2;
          if (sample_index[channel] >= first_sample) begin
            cut_beam[channel] = beam;
          end
          if (sample_index[channel] < due) begin
            more = 1'b0;
          end else begin
            if (threshold_from[channel] >= 0 && first_sample >= threshold_from[channel]) begin
              model.set_threshold(channel, next_threshold[channel]);
              threshold_from[channel] = -1;
            end
            model.run_dwell(channel, beam, start[19:0], first_sample, segments, done);
            if (init_after_beam[channel] == beam) begin
              model.beam_init(channel, beam, init_after_word[channel]);
              init_after_beam[channel] = -1;
            end
            dwells_done[channel] = dwells_done[channel] + 1;
            last_end[channel]    = first_sample + 16 + 64*segments - 1;
            last_beam[channel]   = beam;
            cut_beam[channel]    = -1;
            if (done < segments) begin
              plan_active[channel] = 1'b0;
              more = 1'b0;
            end
            plan_index[channel] = plan_index[channel] + 1;
            if (plan_index[channel] >= plan_len[channel]) begin
              plan_index[channel] = 0;
              plan_sf[channel]    = plan_sf[channel] + 1;
            end
          end
        end
      end
    end
  endtask

  // DROP
  // A DROP delivered by now discards the held descriptor, which is the first
  // plan position that has not started, so the plan ends just before it.
  task drop_held;
    input integer channel;
    integer sf;
    integer index;
    integer first_sample;
    begin
      if (plan_active[channel]) begin
        sf           = plan_sf[channel];
        index        = plan_index[channel];
        first_sample = sf*sf_len[channel] + plan_start[channel*MAX_PLAN + index];
        while (first_sample <= sample_index[channel]) begin
          index = index + 1;
          if (index >= plan_len[channel]) begin
            index = 0;
            sf    = sf + 1;
          end
          first_sample = sf*sf_len[channel] + plan_start[channel*MAX_PLAN + index];
        end
        if (first_sample - 1 < plan_last[channel]) begin
          plan_last[channel]    = first_sample - 1;
          held_beam[channel]    = plan_beam[channel*MAX_PLAN + index];
          held_start[channel]   = plan_start[channel*MAX_PLAN + index];
        end
      end
    end
  endtask

  integer dropped_beam  [0:3];   // a discarded descriptor that no later report may name, or -1
  integer dropped_start [0:3];

  // Once every dwell started before the DROP is logged, a report of the
  // discarded descriptor's beam and start means that it started.
  task forbid_dropped;
    input integer channel;
    begin
      dropped_beam[channel]  = held_beam[channel];
      dropped_start[channel] = held_start[channel];
    end
  endtask

  // Next plan, written to the table while the current one still runs
  integer next_len      [0:3];
  integer next_start    [0:4*MAX_PLAN-1];
  integer next_beam     [0:4*MAX_PLAN-1];
  integer next_segments [0:4*MAX_PLAN-1];

  task set_next_plan;
    input integer channel;
    input integer index;
    input integer start;
    input integer beam;
    input integer segments;
    begin
      next_start[channel*MAX_PLAN + index]    = start;
      next_beam[channel*MAX_PLAN + index]     = beam;
      next_segments[channel*MAX_PLAN + index] = segments;
      if (next_len[channel] < index + 1) begin
        next_len[channel] = index + 1;
      end
    end
  endtask

  // The next plan takes over from entry 0 of superframe first_sf of the epoch
  task install_next_plan;
    input integer channel;
    input integer first_sf;
    integer index;
    begin
      if (plan_active[channel]) begin
        fail("bench: plan replaced while it runs");
      end
      for (index = 0; index < MAX_PLAN; index = index + 1) begin
        plan_start[channel*MAX_PLAN + index]    = next_start[channel*MAX_PLAN + index];
        plan_beam[channel*MAX_PLAN + index]     = next_beam[channel*MAX_PLAN + index];
        plan_segments[channel*MAX_PLAN + index] = next_segments[channel*MAX_PLAN + index];
      end
      plan_len[channel]    = next_len[channel];
      plan_sf[channel]     = first_sf;
      plan_index[channel]  = 0;
      plan_last[channel]   = 32'h7fff_ffff;
      stop_sample[channel] = -1;
      plan_active[channel] = epoch_live[channel] && (plan_len[channel] > 0);
    end
  endtask

  // SAMPLE DRIVERS
  // Test code waits for channel edges through two shared events and edge
  // counts. An edge of an indexed clock written in every task would become
  // one more trigger for the simulator to evaluate at every step.
  event   channel_rise;
  event   channel_fall;
  integer rise_count [0:3];
  real    rise_time  [0:3];
  integer fall_count [0:3];

  genvar gs;
  generate
    for (gs = 0; gs < 4; gs = gs + 1) begin : sample_driver
      always @(posedge ch_clk[gs]) begin
        rise_count[gs] = rise_count[gs] + 1;
        rise_time[gs]  = $realtime;
        -> channel_rise;
        #(DRIVE);
        drive_sample(gs);
      end

      always @(negedge ch_clk[gs]) begin
        fall_count[gs] = fall_count[gs] + 1;
        -> channel_fall;
      end
    end
  endgenerate

  task wait_rise;
    input integer channel;
    integer start;
    begin
      start = rise_count[channel];
      while (rise_count[channel] == start) begin
        @(channel_rise);
      end
    end
  endtask

  task wait_fall;
    input integer channel;
    integer start;
    begin
      start = fall_count[channel];
      while (fall_count[channel] == start) begin
        @(channel_fall);
      end
    end
  endtask

  task drive_sample;
    input integer channel;
    reg        valid;
    reg [15:0] data;
    begin
      if (stop_at[channel] >= 0 && epoch_live[channel] && sample_index[channel] >= stop_at[channel]) begin
        stop_req[channel]    = 1'b1;
        stop_sample[channel] = sample_index[channel] + 2;
        stop_at[channel]     = -1;
        check_stop_placement(channel, stop_sample[channel]);
      end
      if (align_hold[channel] || sample_quota[channel] == 0) begin
        axis_tvalid[channel] = 1'b0;
      end else begin
        gap_state[channel] = mix32(gap_state[channel] + 32'h6d2b79f5);
        valid = (gap_percent[channel] == 0) || ((gap_state[channel] % 100) >= gap_percent[channel]);
        axis_tvalid[channel] = valid;
        if (valid) begin
          driven_valid[channel] = driven_valid[channel] + 1;
          if (sample_quota[channel] > 0) begin
            sample_quota[channel] = sample_quota[channel] - 1;
          end
          if (drift_on[channel]) begin
            data = drift_sample(channel);
          end else if (epoch_live[channel]) begin
            data = stimulus(channel, sample_index[channel]);
            model.put_sample(channel, sample_index[channel], data);
            sample_index[channel] = sample_index[channel] + 1;
            service_plan(channel);
          end else begin
            data = noise_pair(channel, driven_valid[channel] + 32'h4000_0000, 40);
          end
          axis_tdata[channel] = data;
        end
      end
    end
  endtask

  // Wait for a sample of the epoch
  task wait_sample;
    input integer channel;
    input integer index;
    begin
      while (!epoch_live[channel] || sample_index[channel] < index) begin
        wait_rise(channel);
      end
    end
  endtask

  // AHB-LITE MASTER
  integer ahb_wait_states;

  // One process owns the bus, so its code exists once. A request made
  // just after a rising edge with start_now set has its address phase in that cycle.
  // A paired request adds a write whose address phase is in the first data phase.
  integer    ahb_request_count;
  integer    ahb_done_count;
  reg        ahb_request_write;
  reg        ahb_request_now;
  reg [15:0] ahb_request_address;
  reg [31:0] ahb_request_wdata;
  reg [2:0]  ahb_request_size;
  reg        ahb_request_pair;
  reg [15:0] ahb_pair_address;
  reg [31:0] ahb_pair_wdata;
  reg [31:0] ahb_result_data  [0:3];   // by request number modulo 4
  reg        ahb_result_error [0:3];

  event ahb_request_event;
  event ahb_done_event;

  initial begin
    ahb_request_count = 0;
    ahb_done_count    = 0;
    ahb_request_pair  = 1'b0;
  end

  always begin : ahb_master
    reg     previous_ready;
    reg     previous_resp;
    reg     finished;
    integer transfer;
    while (ahb_request_count == ahb_done_count) begin
      @(ahb_request_event);
    end
    if (!ahb_request_now) begin
      @(posedge fab_clk);
      #(DRIVE);
    end
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = ahb_request_address;
    ahb_hwrite = ahb_request_write;
    ahb_hsize  = ahb_request_size;
    for (transfer = 0; transfer <= ahb_request_pair; transfer = transfer + 1) begin
      @(posedge fab_clk);
      #(DRIVE);
      if (ahb_request_pair && transfer == 0) begin
        ahb_haddr  = ahb_pair_address;
        ahb_hwrite = 1'b1;
        ahb_hsize  = 3'd2;
      end else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
      end
      ahb_hwdata = transfer ? ahb_pair_wdata : ahb_request_wdata;
      ahb_wait_states = 0;
      previous_ready  = 1'b1;
      previous_resp   = 1'b0;
      finished        = 1'b0;
      while (!finished) begin
        @(negedge fab_clk);
        if (ahb_hreadyout) begin
          if (ahb_hresp && !(!previous_ready && previous_resp)) begin
            fail("AHB-Lite ERROR without its first cycle");
          end
          ahb_result_data[(ahb_done_count + 1) % 4]  = ahb_hrdata;
          ahb_result_error[(ahb_done_count + 1) % 4] = ahb_hresp;
          finished = 1'b1;
        end else if (ahb_wait_states > TRANSFER_LIMIT_NS / FAB_PERIOD) begin
          $display("[%0t] %0s of 0x%04h", $time, (ahb_request_write || transfer) ? "write" : "read",
                   transfer ? ahb_pair_address : ahb_request_address);
          stall("AHB-Lite transfer never completes");
        end
        previous_ready  = ahb_hreadyout;
        previous_resp   = ahb_hresp;
        ahb_wait_states = ahb_wait_states + 1;
      end
      ahb_wait_states = ahb_wait_states - 1;
      ahb_done_count  = ahb_done_count + 1;
      -> ahb_done_event;
    end
  end

  task ahb_start;
    input         write;
    input  [15:0] address;
    input  [31:0] wdata;
    input  [2:0]  size;
    input         start_now;
    begin
      if (ahb_request_count != ahb_done_count) begin
        fail("bench: two AHB-Lite requests at once");
      end
      ahb_request_write   = write;
      ahb_request_address = address;
      ahb_request_wdata   = wdata;
      ahb_request_size    = size;
      ahb_request_now     = start_now;
      ahb_request_count   = ahb_request_count + 1;
      -> ahb_request_event;
    end
  endtask

  task ahb_finish;
    input  integer number;
    output [31:0]  rdata;
    output         error;
    begin
      while (ahb_done_count < number) begin
        @(ahb_done_event);
      end
      rdata = ahb_result_data[number % 4];
      error = ahb_result_error[number % 4];
    end
  endtask

  task ahb_request;
    input         write;
    input  [15:0] address;
    input  [31:0] wdata;
    input  [2:0]  size;
    input         start_now;
    output [31:0] rdata;
    output        error;
    begin
      ahb_start(write, address, wdata, size, start_now);
      ahb_finish(ahb_request_count, rdata, error);
    end
  endtask

  // A write queued in the data phase of a CTRL access
  task ahb_pair;
    input         first_write;
    input  [31:0] first_wdata;      // HWDATA in the first data phase, for a read too
    input  [15:0] second_address;
    input  [31:0] second_wdata;
    output        second_error;
    reg    [31:0] data;
    reg           first_error;
    begin
      ahb_request_pair = 1'b1;
      ahb_pair_address = second_address;
      ahb_pair_wdata   = second_wdata;
      ahb_start(first_write, ADDR_CTRL, first_wdata, 3'd2, 1'b0);
      ahb_request_count = ahb_request_count + 1;
      ahb_finish(ahb_request_count - 1, data, first_error);
      ahb_finish(ahb_request_count, data, second_error);
      ahb_request_pair = 1'b0;
      if (first_error) begin
        fail("unexpected ERROR on a CTRL access");
      end
    end
  endtask

  task ahb_transfer;
    input         write;
    input  [15:0] address;
    input  [31:0] wdata;
    input  [2:0]  size;
    output [31:0] rdata;
    output        error;
    begin
      ahb_request(write, address, wdata, size, 1'b0, rdata, error);
    end
  endtask

  task ahb_write;
    input [15:0] address;
    input [31:0] data;
    reg   [31:0] unused;
    reg          error;
    begin
      ahb_transfer(1'b1, address, data, 3'd2, unused, error);
      if (error) begin
        $display("[%0t] write of 0x%08h to 0x%04h", $time, data, address);
        fail("unexpected ERROR on a write");
      end
    end
  endtask

  task ahb_read;
    input  [15:0] address;
    output [31:0] data;
    reg           error;
    begin
      ahb_transfer(1'b0, address, 32'd0, 3'd2, data, error);
      if (error) begin
        $display("[%0t] read of 0x%04h", $time, address);
        fail("unexpected ERROR on a read");
      end
    end
  endtask

  task ahb_expect_error;
    input        write;
    input [15:0] address;
    input [31:0] data;
    input [2:0]  size;
    reg   [31:0] unused;
    reg          error;
    begin
      ahb_transfer(write, address, data, size, unused, error);
      if (!error) begin
        $display("[%0t] %0s of 0x%04h size %0d", $time, write ? "write" : "read", address, size);
        fail("access answered OKAY, ERROR expected");
      end
    end
  endtask

  task expect_read;
    input [15:0] address;
    input [31:0] expected;
    reg   [31:0] data;
    begin
      ahb_read(address, data);
      if (data !== expected) begin
        $display("[%0t] read 0x%04h = 0x%08h, expected 0x%08h", $time, address, data, expected);
        fail("register read-back");
      end
    end
  endtask

  function [15:0] config_address;
    input integer channel;
    input integer register;
    begin
      config_address = 16'h0100 + 16'h0040*channel + 4*register;
    end
  endfunction

  function [15:0] window_address;
    input integer channel;
    input integer word;
    begin
      window_address = 16'h4000 + 16'h1000*channel + 4*word;
    end
  endfunction

  // A threshold written now applies from the first dwell that starts after
  // it arrives. The caller places the write so that no dwell starts within
  // 1 us (140 samples) after it.
  task write_threshold;
    input integer channel;
    input [16:0]  value;
    begin
      write_config(channel, REG_THRESHOLD, value);
      cfg_threshold[channel]  = value;
      next_threshold[channel] = value;
      threshold_from[channel] = sample_index[channel] + 140;
    end
  endtask

  // Just after a dwell start
  task wait_dwell_start;
    input integer channel;
    integer first_sample;
    integer beam;
    integer segments;
    integer start;
    reg     found;
    begin
      found = 1'b0;
      while (!found) begin
        plan_position(channel, first_sample, beam, segments, start);
        if (sample_index[channel] >= first_sample + 4 && sample_index[channel] <= first_sample + 24) begin
          found = 1'b1;
        end else begin
          wait_rise(channel);
        end
      end
    end
  endtask

  task write_config;
    input integer channel;
    input integer register;
    input [31:0]  value;
    begin
      ahb_write(config_address(channel, register), value);
    end
  endtask

  task read_status;
    output [31:0] status;
    begin
      ahb_read(ADDR_STATUS, status);
    end
  endtask

  // Configuration sent (STATUS bit 4 + N low)
  task wait_config_sent;
    input integer channel;
    reg [31:0] status;
    real       started;
    begin
      started = $realtime;
      read_status(status);
      while (status[4 + channel] && $realtime - started < TRANSFER_LIMIT_NS) begin
        read_status(status);
      end
      if (status[4 + channel]) begin
        stall("configuration of a channel never sent");
      end
    end
  endtask

  // Commands, DROP included, sent to every running channel
  task wait_drops;
    reg [31:0] status;
    real       started;
    begin
      started = $realtime;
      read_status(status);
      while ((status[7:4] & status[3:0]) != 4'd0 && $realtime - started < TRANSFER_LIMIT_NS) begin
        read_status(status);
      end
      if ((status[7:4] & status[3:0]) != 4'd0) begin
        stall("commands of a running channel never sent");
      end
    end
  endtask

  task wait_running;
    input integer channel;
    reg [31:0] status;
    real       started;
    begin
      started = $realtime;
      read_status(status);
      while (!status[channel] && $realtime - started < TRANSFER_LIMIT_NS) begin
        read_status(status);
      end
      if (!status[channel]) begin
        stall("run state of a channel never rises");
      end
    end
  endtask

  // CHANNEL READ WINDOW
  task window_read;
    input  integer channel;
    input  integer word;
    output [31:0]  data;
    output         error;
    begin
      ahb_transfer(1'b0, window_address(channel, word), 32'd0, 3'd2, data, error);
    end
  endtask

  task check_window_body;
    input integer channel;
    input integer word;
    reg [31:0] data;
    reg [32:0] expected;
    reg        error;
    begin
      window_read(channel, word, data, error);
      expected = model.window_word(channel, word);
      if (expected[32]) begin
        words_compared = words_compared + 1;
      end
      if (error) begin
        $display("[%0t] window read of channel %0d word %0d", $time, channel, word);
        fail("window read answered ERROR");
      end else if (expected[32] && data !== expected[31:0]) begin
        $display("[%0t] channel %0d window word %0d = 0x%08h, model 0x%08h", $time, channel, word, data, expected[31:0]);
        fail("window word differs from the model");
      end
    end
  endtask

  // Totals of all lags and both state words of a beam
  task check_beam_body;
    input integer channel;
    input integer beam;
    integer lag;
    begin
      model.settle(channel);
      for (lag = 0; lag < LAGS; lag = lag + 1) begin
        check_window_body(channel, lag*32 + beam);
      end
      check_window_body(channel, 512 + beam*4);
      check_window_body(channel, 512 + beam*4 + 1);
      check_window_body(channel, 512 + beam*4 + 2);
      check_window_body(channel, 512 + beam*4 + 3);
    end
  endtask

  task check_counters_body;
    input integer channel;
    integer word;
    begin
      model.settle(channel);
      for (word = 641; word <= 646; word = word + 1) begin
        check_window_body(channel, word);
      end
      check_window_body(channel, 648);
    end
  endtask

  // DETECTION LOG
  integer    expected_lag [0:127];   // peak lag a report of {channel, beam} must give, or -1
  integer    lag_reports  [0:127];   // reports checked against it
  reg [31:0] forbidden_beams [0:3];  // beams of a dropped plan, which no report may name
  integer    log_read;        // entries of the log already compared
  integer pulses_sent;     // superframe pulses since fab_rst_n
  integer reports_logged;

  task check_log_body;
    reg [31:0] count;
    reg [31:0] low;
    reg [31:0] high;
    reg [63:0] entry;
    reg [63:0] expected;
    integer    channel;
    integer    position;
    integer    matched;
    begin
      ahb_read(ADDR_LOG_COUNT, count);
      if (count < log_read || count > 256) begin
        $display("[%0t] LOG_COUNT %0d after %0d compared", $time, count, log_read);
        fail("log count went back or beyond 256");
      end
      while (log_read < count) begin
        ahb_read(16'h2000 + 8*log_read, low);
        ahb_read(16'h2004 + 8*log_read, high);
        entry   = {high, low};
        channel = entry[48:47];
        matched = -1;
        // An optional report may repeat a later one, so a match with a
        // report that must be logged is preferred.
        for (position = 0; position < model.queue_length(channel); position = position + 1) begin
          expected = model.queue_peek(channel, position);
          if (entry[46:0] == expected[46:0]) begin
            if (matched < 0 || !expected[63]) begin
              matched = position;
            end
            if (!expected[63]) begin
              position = model.queue_length(channel);
            end
          end else if (!expected[63]) begin
            position = model.queue_length(channel);
          end
        end
        if (!entry[63]) begin
          fail("log entry without its valid bit");
        end
        if (entry[24:20] == dropped_beam[channel] && entry[19:0] == dropped_start[channel]) begin
          $display("[%0t] log entry %0d: channel %0d start %0d beam %0d", $time, log_read, channel,
                   entry[19:0], entry[24:20]);
          fail("the descriptor discarded by a DROP started");
        end
        if (forbidden_beams[channel][entry[24:20]]) begin
          $display("[%0t] log entry %0d: channel %0d start %0d beam %0d", $time, log_read, channel,
                   entry[19:0], entry[24:20]);
          fail("a dwell of a dropped plan started");
        end
        if (expected_lag[channel*32 + entry[24:20]] >= 0) begin
          lag_reports[channel*32 + entry[24:20]] = lag_reports[channel*32 + entry[24:20]] + 1;
          if (entry[29:25] != expected_lag[channel*32 + entry[24:20]]) begin
            $display("[%0t] log entry %0d: channel %0d beam %0d peak lag %0d, its signal is at lag %0d",
                     $time, log_read, channel, entry[24:20], entry[29:25], expected_lag[channel*32 + entry[24:20]]);
            fail("peak lag is not the beam's own lag");
          end
        end
        if (matched < 0) begin
          $display("[%0t] log entry %0d = 0x%016h: channel %0d start %0d beam %0d lag %0d magnitude %0d",
                   $time, log_read, entry, channel, entry[19:0], entry[24:20], entry[29:25], entry[46:30]);
          if (model.queue_length(channel) > 0) begin
            expected = model.queue_peek(channel, 0);
            $display("         model: start %0d beam %0d lag %0d magnitude %0d%0s",
                     expected[19:0], expected[24:20], expected[29:25], expected[46:30],
                     expected[63] ? " (optional)" : "");
          end else begin
            $display("         model: no report pending for this channel");
          end
          fail("log entry differs from the model");
        end else begin
          expected = model.queue_peek(channel, matched);
          if (entry[62:49] < expected[61:48] || entry[62:49] > pulses_sent[13:0]) begin
            $display("[%0t] log entry %0d superframe count %0d, expected %0d to %0d",
                     $time, log_read, entry[62:49], expected[61:48], pulses_sent[13:0]);
            fail("log entry superframe count");
          end
          model.queue_drop(channel, matched + 1);
          reports_logged = reports_logged + 1;
        end
        log_read = log_read + 1;
      end
    end
  endtask

  // Every expected report logged
  task check_reports_done_body;
    integer    channel;
    reg [63:0] expected;
    begin
      check_log_body;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        while (model.queue_length(channel) > 0) begin
          expected = model.queue_peek(channel, 0);
          if (!expected[63]) begin
            $display("[%0t] channel %0d report missing: start %0d beam %0d lag %0d magnitude %0d",
                     $time, channel, expected[19:0], expected[24:20], expected[29:25], expected[46:30]);
            fail("expected report never logged");
          end
          model.queue_drop(channel, 1);
        end
      end
    end
  endtask

  // SUPERFRAME PULSES
  // Armed channels see tvalid low across the mark, so their first valid
  // sample after it has timebase 0 whatever the phase between the clocks.
  task superframe_body;
    reg [3:0] aligning;
    integer   channel;
    begin
      aligning   = armed;
      align_hold = align_hold | aligning;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (aligning[channel]) begin
          epoch_live[channel] = 1'b0;
        end
      end
      #(3.0 * CH_PERIOD);
      @(posedge fab_clk);
      #(DRIVE);
      superframe_pulse = 1'b1;
      pulses_sent      = pulses_sent + 1;
      model.superframe_now = pulses_sent[13:0];
      repeat (4) @(posedge fab_clk);
      #(DRIVE);
      superframe_pulse = 1'b0;
      #(10.0 * FAB_PERIOD + 8.0 * CH_PERIOD);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (aligning[channel]) begin
          sample_index[channel] = 0;
          epoch_live[channel]   = 1'b1;
          armed[channel]        = 1'b0;
          plan_sf[channel]      = 0;
          plan_index[channel]   = 0;
          stop_sample[channel]  = -1;
          plan_last[channel]    = 32'h7fff_ffff;
          plan_active[channel]  = (plan_len[channel] > 0);
        end
      end
      align_hold = align_hold & ~aligning;
      repeat (16) @(posedge fab_clk);
    end
  endtask

  // Reset every domain for 16 of its cycles and bring the channels up
  task power_on;
    integer channel;
    begin
      stop_req         = 4'b0000;
      superframe_pulse = 1'b0;
      ahb_hsel         = 1'b0;
      ahb_htrans       = 2'b00;
      ahb_haddr        = 16'd0;
      ahb_hwrite       = 1'b0;
      ahb_hsize        = 3'd2;
      ahb_hwdata       = 32'd0;
      axis_tvalid      = 4'b0000;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        axis_tdata[channel] = 16'd0;
      end
      #(3.0);
      start_fabric_reset(16);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        start_channel_reset(channel, 16, 1'b0);
      end
      wait_resets;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        wait_running(channel);
      end
      log_read    = 0;
      pulses_sent = 0;
      model.superframe_now = 14'd0;
    end
  endtask

  // CONFIGURATION
  task configure_channel;
    input integer channel;
    begin
      write_config(channel, REG_SF_LEN, cfg_sf_len[channel]);
      write_config(channel, REG_THRESHOLD, cfg_threshold[channel]);
      write_config(channel, REG_DET_CFG, {24'd0, cfg_gain[channel], 1'b0, cfg_scale[channel]});
      write_config(channel, REG_SOF_LO, ref_sof[channel][31:0]);
      write_config(channel, REG_SOF_HI, ref_sof[channel][63:32]);
      write_config(channel, REG_HDR_LO, ref_hdr[channel][31:0]);
      write_config(channel, REG_HDR_HI, ref_hdr[channel][63:32]);
      model.set_config(channel, cfg_threshold[channel], cfg_scale[channel], cfg_gain[channel],
                       ref_sof[channel], ref_hdr[channel]);
      sf_len[channel] = cfg_sf_len[channel];
    end
  endtask

  // Enable a channel and mark it armed once the write has surely arrived
  task enable_channel;
    input integer channel;
    begin
      write_config(channel, REG_CH_CTRL, 32'd1);
      wait_config_sent(channel);
      #(1000.0);
      armed[channel] = 1'b1;
    end
  endtask

  // After a restart the top replays the configuration, ending with CH_CTRL
  task wait_replay;
    input integer channel;
    begin
      wait_running(channel);
      wait_config_sent(channel);
      #(1000.0);
      armed[channel] = 1'b1;
    end
  endtask

  reg [63:0] beam_word [0:127];   // initial state word of each beam

  task init_beam;
    input integer channel;
    input integer beam;
    input [63:0]  word;
    begin
      write_config(channel, REG_INIT_LO, word[31:0]);
      write_config(channel, REG_INIT_HI, word[63:32]);
      wait_config_sent(channel);
      ahb_write(ADDR_BEAM_INIT, {22'd0, channel[1:0], 3'd0, beam[4:0]});
      model.beam_init(channel, beam, word);
    end
  endtask

  // A beam's state word and a matching burst at a lag of every dwell of the beam
  task make_beam;
    input integer channel;
    input integer beam;
    input integer start;
    input integer segments;
    input integer lag;
    input integer amp;
    input integer first_sf;
    input integer last_sf;
    reg [31:0] draw;
    reg [63:0] word;
    reg [31:0] rate;
    reg [31:0] frequency;
    begin
      next_random(draw);
      word[31:0]  = {8'd0, draw[23:0]} + 32'h0040_0000;
      next_random(draw);
      word[47:32] = {{7{draw[15]}}, draw[8:0]};
      word[52:48] = draw[20:16];
      word[59:53] = draw[27:21];
      word[63:60] = draw[31:28];
      beam_word[channel*32 + beam] = word;
      rate      = {{16{word[47]}}, word[47:32]};
      frequency = word[31:0] + rate * (start + 16);
      if (amp > 0) begin
        add_burst(channel, start + 16, segments, lag, amp, {word[59:53], 25'd0}, frequency, first_sf, last_sf);
      end
    end
  endtask

  task set_plan;
    input integer channel;
    input integer index;
    input integer start;
    input integer beam;
    input integer segments;
    begin
      plan_start[channel*MAX_PLAN + index]    = start;
      plan_beam[channel*MAX_PLAN + index]     = beam;
      plan_segments[channel*MAX_PLAN + index] = segments;
      if (plan_len[channel] < index + 1) begin
        plan_len[channel] = index + 1;
      end
    end
  endtask

  // Dwell table from the plans, or from the next plans, interleaved by channel
  integer table_entries;

  task write_table_from;
    input next;
    integer index;
    integer channel;
    integer slot;
    integer length;
    begin
      table_entries = 0;
      for (index = 0; index < MAX_PLAN; index = index + 1) begin
        for (channel = 0; channel < 4; channel = channel + 1) begin
          length = next ? next_len[channel] : plan_len[channel];
          slot   = channel*MAX_PLAN + index;
          if (index < length && next) begin
            ahb_write(16'h1000 + 4*table_entries,
                      {next_segments[slot][4:0], channel[1:0], next_beam[slot][4:0], next_start[slot][19:0]});
            table_entries = table_entries + 1;
          end else if (index < length) begin
            ahb_write(16'h1000 + 4*table_entries,
                      {plan_segments[slot][4:0], channel[1:0], plan_beam[slot][4:0], plan_start[slot][19:0]});
            table_entries = table_entries + 1;
          end
        end
      end
      ahb_write(ADDR_TABLE_LEN, table_entries);
    end
  endtask

  task write_table;
    begin
      write_table_from(1'b0);
    end
  endtask

  // Empty plans
  task clear_plans;
    integer channel;
    begin
      for (channel = 0; channel < 4; channel = channel + 1) begin
        plan_len[channel]     = 0;
        burst_count[channel]  = 0;
        plan_active[channel]  = 1'b0;
        stop_sample[channel]  = -1;
        plan_last[channel]    = 32'h7fff_ffff;
        dwells_done[channel]  = 0;
        last_end[channel]     = -1000000;
        last_beam[channel]    = -1;
        cut_beam[channel]     = -1;
        init_after_beam[channel] = -1;
        threshold_from[channel]  = -1;
        next_len[channel]        = 0;
        forbidden_beams[channel] = 32'd0;
        dropped_beam[channel]    = -1;
      end
      for (channel = 0; channel < 128; channel = channel + 1) begin
        expected_lag[channel] = -1;
        lag_reports[channel]  = 0;
      end
    end
  endtask

  // Standard plan: four back-to-back dwells of 4, 5, 4 and 6 segments in
  // every channel, with the same start samples so that all channels hop together.
  task standard_plan;
    input integer superframe_len;
    integer channel;
    integer index;
    integer start;
    integer beam;
    integer segments;
    integer amp;
    integer last_sf;
    begin
      clear_plans;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        cfg_sf_len[channel]    = superframe_len;
        sf_len[channel]        = superframe_len;
        cfg_threshold[channel] = 17'd2600;
        cfg_scale[channel]     = 3'd2;
        cfg_gain[channel]      = 4'd3;
        noise_amp[channel]     = 20;
        next_random(ref_sof[channel][31:0]);
        next_random(ref_sof[channel][63:32]);
        next_random(ref_hdr[channel][31:0]);
        next_random(ref_hdr[channel][63:32]);
        start = 16;
        for (index = 0; index < 4; index = index + 1) begin
          segments = (index == 1) ? 5 : (index == 3) ? 6 : 4;
          beam     = (channel*7 + index*9 + 3) % 32;
          amp      = (index == 2) ? 0 : 26;
          last_sf  = (index == 1) ? 1 : 1000;
          set_plan(channel, index, start, beam, segments);
          make_beam(channel, beam, start, segments, (channel*3 + index*5 + 1) % LAGS, amp, 0, last_sf);
          start = start + 16 + 64*segments;
        end
      end
    end
  endtask

  // Configure, initialize the plan's beams, load the table and align every channel
  task start_traffic;
    input [3:0] channels;
    integer channel;
    integer index;
    begin
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (channels[channel]) begin
          configure_channel(channel);
          for (index = 0; index < plan_len[channel]; index = index + 1) begin
            init_beam(channel, plan_beam[channel*MAX_PLAN + index],
                      beam_word[channel*32 + plan_beam[channel*MAX_PLAN + index]]);
          end
        end
      end
      align_plans(channels);
    end
  endtask

  // Load the table, enable the channels and align them at one pulse
  task align_plans;
    input [3:0] channels;
    integer channel;
    begin
      ahb_write(ADDR_CTRL, 32'd0);
      write_table;
      ahb_write(ADDR_CTRL, 32'd1);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (channels[channel]) begin
          write_config(channel, REG_CH_CTRL, 32'd1);
        end
      end
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (channels[channel]) begin
          wait_config_sent(channel);
        end
      end
      #(1000.0);
      armed = armed | channels;
      superframe;
    end
  endtask

  // Stop the sequencer while every channel is inside the last dwell of a
  // superframe. The DROP that follows discards the held descriptor, so that
  // dwell is the last.
  task quiesce;
    input integer superframe_index;
    integer channel;
    integer last_slot;
    integer first_sample;
    begin
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (plan_active[channel]) begin
          last_slot    = channel*MAX_PLAN + plan_len[channel] - 1;
          first_sample = superframe_index*sf_len[channel] + plan_start[last_slot];
          wait_sample(channel, first_sample + 240);
          if (sample_index[channel] > first_sample + 16 + 64*plan_segments[last_slot] - 60) begin
            fail("bench: quiesce point missed");
          end
        end
      end
      ahb_write(ADDR_CTRL, 32'd0);
      wait_drops;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        drop_held(channel);
      end
      for (channel = 0; channel < 4; channel = channel + 1) begin
        while (plan_active[channel]) begin
          wait_rise(channel);
        end
      end
      #(3000.0);
    end
  endtask

  // STOP AND RESTART
  // No more samples reach the model for this channel until it is aligned again
  task end_epoch;
    input integer channel;
    integer cycles;
    begin
      cycles = 0;
      while (epoch_live[channel] && plan_active[channel] && cycles < 200) begin
        wait_rise(channel);
        cycles = cycles + 1;
      end
      if (epoch_live[channel] && plan_active[channel]) begin
        fail("bench: dwell still open when the channel stopped");
      end
      epoch_live[channel]  = 1'b0;
      plan_active[channel] = 1'b0;
      stop_sample[channel] = -1;
      armed[channel]       = 1'b0;
      model.settle(channel);
    end
  endtask

  // Lower the request in the first cycle of a running clock and measure the
  // acknowledge's fall from that cycle.
  task restart_channel_body;
    input integer channel;
    input integer clock_off_ns;
    integer cycles;
    begin
      if (clock_off_ns > 0) begin
        wait_fall(channel);
        ch_clock_run[channel] = 1'b0;
        #(1.0 * clock_off_ns);
        ch_clock_run[channel] = 1'b1;
      end
      wait_rise(channel);
      #(DRIVE);
      stop_req[channel] = 1'b0;
      cycles = 1;
      while (stop_ack[channel] && cycles < 200) begin
        wait_fall(channel);
        if (stop_ack[channel]) begin
          wait_rise(channel);
          cycles = cycles + 1;
        end
      end
      if (stop_ack[channel]) begin
        stall("restart never completes");
      end
      $display("[%0t] channel %0d stop_ack fell %0d cycles after the first cycle of a stable clock%0s", $time, channel, cycles,
               clock_off_ns > 0 ? ", after ch_clkN was paused at the port" : "");
      if (cycles > 64) begin
        fail("restart took more than 64 cycles");
      end
      restart_cycles[channel] = cycles;
      restart_count = restart_count + 1;
      if (cycles > restart_max) begin
        restart_max = cycles;
      end
    end
  endtask

  // Replay, alignment at a pulse of its own, and the plan from entry 0
  task rejoin;
    input integer channel;
    begin
      wait_replay(channel);
      superframe;
    end
  endtask

  // CHECKER PROCESS
  // Checks, pulses and stop sequences run in this one process and the test
  // code only requests them, which keeps the built bench small.
  localparam OP_LOG          = 1;
  localparam OP_REPORTS_DONE = 2;
  localparam OP_BEAM         = 3;
  localparam OP_COUNTERS     = 4;
  localparam OP_SWEEP        = 5;
  localparam OP_WINDOW       = 6;
  localparam OP_SUPERFRAME   = 7;
  localparam OP_STOP         = 8;
  localparam OP_RESTART      = 9;

  integer check_request_count;
  integer check_done_count;
  integer check_op;
  integer check_channel;
  integer check_argument;

  event check_request_event;
  event check_done_event;

  initial begin
    check_request_count = 0;
    check_done_count    = 0;
  end

  always begin : check_process
    while (check_request_count == check_done_count) begin
      @(check_request_event);
    end
    case (check_op)
      OP_LOG:          check_log_body;
      OP_REPORTS_DONE: check_reports_done_body;
      OP_BEAM:         check_beam_body(check_channel, check_argument);
      OP_COUNTERS:     check_counters_body(check_channel);
      OP_SWEEP:        sweep_window_body(check_channel, check_argument);
      OP_WINDOW:       check_window_body(check_channel, check_argument);
      OP_SUPERFRAME:   superframe_body;
      OP_STOP:         stop_request_body(check_channel, check_argument);
      OP_RESTART:      restart_channel_body(check_channel, check_argument);
      default:         fail("bench: unknown checker request");
    endcase
    check_done_count = check_done_count + 1;
    -> check_done_event;
  end

  task check_request;
    input integer operation;
    input integer channel;
    input integer argument;
    begin
      if (check_request_count != check_done_count) begin
        fail("bench: two checker requests at once");
      end
      check_op            = operation;
      check_channel       = channel;
      check_argument      = argument;
      check_request_count = check_request_count + 1;
      -> check_request_event;
      while (check_done_count != check_request_count) begin
        @(check_done_event);
      end
    end
  endtask

  task check_log;
    begin
      check_request(OP_LOG, 0, 0);
    end
  endtask

  task check_reports_done;
    begin
      check_request(OP_REPORTS_DONE, 0, 0);
    end
  endtask

  task check_beam;
    input integer channel;
    input integer beam;
    begin
      check_request(OP_BEAM, channel, beam);
    end
  endtask

  task check_counters;
    input integer channel;
    begin
      check_request(OP_COUNTERS, channel, 0);
    end
  endtask

  task sweep_window;
    input integer channel;
    input         learn;
    begin
      check_request(OP_SWEEP, channel, learn);
    end
  endtask

  task check_window;
    input integer channel;
    input integer word;
    begin
      check_request(OP_WINDOW, channel, word);
    end
  endtask

  task superframe;
    begin
      check_request(OP_SUPERFRAME, 0, 0);
    end
  endtask

  task stop_request;
    input integer channel;
    input         withdraw;
    begin
      check_request(OP_STOP, channel, withdraw);
    end
  endtask

  // Clock pause in whole nanoseconds
  task restart_channel;
    input integer channel;
    input real    clock_off_ns;
    begin
      check_request(OP_RESTART, channel, $rtoi(clock_off_ns));
    end
  endtask

  // WATCHDOG
  real watchdog_ns;

  initial begin
    watchdog_ns = 2.0e6;
    #1;
    #(watchdog_ns);
    $display("[%0t] watchdog: run did not finish", $time);
    $display("BENCH FAIL");
    $finish;
  end

  // RUNS
  integer        channel_loop;
  integer        run_index;
  reg [8*32-1:0] run_name;

  // Item index of a comma-separated list, right-aligned like a string literal
  function [8*32-1:0] list_item;
    input [8*32-1:0] list;
    input integer    index;
    integer    position;
    integer    item;
    reg [7:0]  letter;
    begin
      list_item = 0;
      item      = 0;
      for (position = 31; position >= 0; position = position - 1) begin
        letter = list[8*position +: 8];
        if (letter == ",") begin
          item = item + 1;
        end else if (letter != 8'd0 && item == index) begin
          list_item = {list_item[8*31-1:0], letter};
        end
      end
    end
  endfunction

  task run_test;
    input [8*32-1:0] name;
    begin
      if (name == "workload") begin
        run_workload;
      end else if (name == "stop_restart") begin
        run_stop_restart;
      end else if (name == "reset_each") begin
        run_reset_each;
      end else if (name == "reset_min") begin
        run_reset_min;
      end else if (name == "reset_stopped") begin
        run_reset_stopped;
      end else if (name == "superframe_phase") begin
        run_superframe_phase;
      end else if (name == "ahb") begin
        run_ahb;
      end else if (name == "state") begin
        run_state;
      end else if (name == "cut") begin
        run_cut;
      end else if (name == "rules") begin
        run_rules;
      end else if (name == "guard_tail") begin
        run_guard_tail;
      end else if (name == "drift") begin
        run_drift;
      end else if (name == "plan_change") begin
        run_plan_change;
      end else if (name == "short_dwell") begin
        run_short_dwell;
      end else if (name == "late_reply") begin
        run_late_reply;
      end else if (name == "init_at_rise") begin
        run_init_at_rise;
      end else if (name == "sweep_commands") begin
        run_sweep_commands(seed % 4);
      end else if (name == "sweep_reports") begin
        run_sweep_reports((seed + 1) % 4);
      end else begin
        fail("unknown test");
      end
    end
  endtask

  // Bench state back to that of a new run. The resets of power_on meet
  // running channels, which may leave any SRAM word undefined.
  task next_test;
    integer channel;
    integer beam;
    begin
      for (channel = 0; channel < 4; channel = channel + 1) begin
        stop_at[channel]      = -1;
        gap_percent[channel]  = 0;
        sample_quota[channel] = -1;
        noise_amp[channel]    = 20;
        ch_period[channel]    = CH_PERIOD;
        model.queue_drop(channel, model.queue_length(channel));
        for (beam = 0; beam < 32; beam = beam + 1) begin
          model.forget_beam(channel, beam);
        end
      end
      ch_offset_on = 4'b0000;
      drift_on     = 4'b0000;
      align_hold   = 4'b0000;
      clear_plans;
    end
  endtask

  initial begin
    channel_reset_go = 4'b0000;
    fabric_reset_go  = 1'b0;
    fabric_reset_probe = 1'b1;
    for (channel_loop = 0; channel_loop < 4; channel_loop = channel_loop + 1) begin
      rise_count[channel_loop]   = 0;
      fall_count[channel_loop]   = 0;
      stop_at[channel_loop]      = -1;
      sample_index[channel_loop] = 0;
      driven_valid[channel_loop] = 0;
      gap_percent[channel_loop]  = 0;
      sample_quota[channel_loop] = -1;
      noise_amp[channel_loop]    = 20;
      gap_state[channel_loop]    = channel_loop * 1000;
      sf_len[channel_loop]       = 1400;
      ref_sof[channel_loop]      = 64'd0;
      ref_hdr[channel_loop]      = 64'd0;
      ch_period[channel_loop]    = CH_PERIOD;
      drift_on[channel_loop]     = 1'b0;
    end
    ch_clock_run   = 4'b1111;
    ch_offset_on   = 4'b0000;
    align_hold     = 4'b0000;
    epoch_live     = 4'b0000;
    armed          = 4'b0000;
    reports_logged = 0;
    words_compared = 0;
    running_resets = 0;
    stopped_resets = 0;
    restart_count  = 0;
    restart_max    = 0;
    clock_pauses   = 0;
    full_window_check = 1'b0;
    log_read       = 0;
    pulses_sent    = 0;
    clear_plans;
    #0.002;
    $display("run %0s, seed %0d", test_name, seed);

    // A run may name several tests, separated by commas, which follow each
    // other after a power-on reset, so that the bench stays within twelve runs.
    for (run_index = 0; list_item(test_name, run_index) != 0; run_index = run_index + 1) begin
      run_name = list_item(test_name, run_index);
      bench_random_state = mix32(name_hash(run_name) ^ seed);
      if (run_index > 0) begin
        $display("[%0t] next test %0s", $time, run_name);
        next_test;
      end
      power_on;
      run_test(run_name);
    end

    $display("[%0t] %0d channel resets while running, SRAM words then unknown to the model; %0d while stopped, SRAMs kept",
             $time, running_resets, stopped_resets);
    $display("[%0t] %0d reports logged and matched, %0d window words compared, %0d mismatches",
             $time, reports_logged, words_compared, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WORKLOAD
  task read_activity;
    input  integer channel;
    output [31:0]  samples;
    output [31:0]  cycles;
    reg            error;
    begin
      window_read(channel, 640, samples, error);
      window_read(channel, 649, cycles, error);
    end
  endtask

  task run_workload;
    integer    channel;
    integer    superframe_index;
    reg [31:0] samples_before [0:3];
    reg [31:0] cycles_before  [0:3];
    reg [31:0] samples_after;
    reg [31:0] cycles_after;
    reg [31:0] updates;
    reg [31:0] segments;
    reg [31:0] lags;
    reg        error;
    real       samples_sum;
    real       cycles_sum;
    begin
      standard_plan(1400);
      start_traffic(4'b1111);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        read_activity(channel, samples_before[channel], cycles_before[channel]);
      end
      for (superframe_index = 0; superframe_index < 3; superframe_index = superframe_index + 1) begin
        wait_sample(0, (superframe_index + 1) * sf_len[0] - 200);
        superframe;
        check_log;
      end
      samples_sum = 0.0;
      cycles_sum  = 0.0;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        read_activity(channel, samples_after, cycles_after);
        samples_sum = samples_sum + (samples_after - samples_before[channel]);
        cycles_sum  = cycles_sum + (cycles_after - cycles_before[channel]);
      end
      quiesce(3);
      check_reports_done;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        check_counters(channel);
        check_beam(channel, plan_beam[channel*MAX_PLAN + channel % 4]);
      end
      window_read(0, 641, updates, error);
      window_read(0, 642, segments, error);
      window_read(0, 648, lags, error);
      if (cycles_sum > 0.0) begin
        $display("FIGURE samples_per_kcycle %0d", $rtoi(1000.0 * samples_sum / cycles_sum));
      end else begin
        fail("no channel cycles counted");
      end
      if (segments > 0 && lags > 0) begin
        $display("FIGURE accumulator_updates_pct %0d", $rtoi(100.0 * updates / (1.0 * segments * lags)));
      end else begin
        fail("no complete segments counted");
      end
    end
  endtask

  // CUTS BY RESETS
  // A reset of channel N ends its epoch. The dwell in progress and a dwell
  // whose last writes may still be in flight leave their beam undefined, and a
  // report sent shortly before may be dropped.
  task channel_cut;
    input integer channel;
    begin
      if (stop_ack[channel] === 1'b1 && stop_req[channel] === 1'b1) begin
        stopped_resets = stopped_resets + 1;
      end else begin
        model.forget_srams(channel);
        running_resets = running_resets + 1;
      end
      if (epoch_live[channel]) begin
        if (cut_beam[channel] >= 0) begin
          model.forget_beam(channel, cut_beam[channel]);
        end
        if (sample_index[channel] - last_end[channel] < LAGS + 40 && last_beam[channel] >= 0) begin
          model.forget_beam(channel, last_beam[channel]);
        end
        if (sample_index[channel] - last_end[channel] < 600) begin
          model.make_last_optional(channel);
        end
      end
      epoch_live[channel]      = 1'b0;
      plan_active[channel]     = 1'b0;
      armed[channel]           = 1'b0;
      stop_sample[channel]     = -1;
      init_after_beam[channel] = -1;
      cut_beam[channel]        = -1;
      model.channel_reset(channel);
    end
  endtask

  // fab_rst_n empties the log and the master copy. Reports not yet read may be
  // lost with the log, and running dwells finish but none starts after this.
  task fabric_cut;
    integer channel;
    begin
      for (channel = 0; channel < 4; channel = channel + 1) begin
        model.make_all_optional(channel);
        model.clear_stamps(channel);
        armed[channel] = 1'b0;
        if (plan_active[channel]) begin
          plan_last[channel] = sample_index[channel];
        end
      end
      log_read    = 0;
      pulses_sent = 0;
      model.superframe_now = 14'd0;
    end
  endtask

  task wait_plans_done;
    integer channel;
    begin
      for (channel = 0; channel < 4; channel = channel + 1) begin
        while (plan_active[channel]) begin
          wait_rise(channel);
        end
        if (epoch_live[channel]) begin
          end_epoch(channel);
        end
      end
    end
  endtask

  // RESET DRIVERS
  // Each domain's reset has its own process, so resets can overlap. A
  // channel reset is released just after an edge with stop_req set to the
  // requested value in the first cycle after it. fab_rst_n is released
  // together with the address phase of a read of ID, unless the test makes
  // that first access itself.
  reg [3:0] channel_reset_stop;
  integer   channel_reset_cycles [0:3];
  integer   fabric_reset_cycles;
  event     reset_start_event;
  event     reset_done_event;

  genvar gr;
  generate
    for (gr = 0; gr < 4; gr = gr + 1) begin : channel_reset_driver
      always begin
        while (!channel_reset_go[gr]) begin
          @(reset_start_event);
        end
        ch_rst_n[gr] = 1'b0;
        repeat (channel_reset_cycles[gr]) @(posedge ch_clk[gr]);
        #(DRIVE);
        ch_rst_n[gr] = 1'b1;
        stop_req[gr] = channel_reset_stop[gr];
        channel_reset_go[gr] = 1'b0;
        -> reset_done_event;
      end
    end
  endgenerate

  always begin : fabric_reset_driver
    reg [31:0] data;
    reg        error;
    integer    cycle;
    while (!fabric_reset_go) begin
      @(reset_start_event);
    end
    fab_rst_n = 1'b0;
    for (cycle = 0; cycle < fabric_reset_cycles; cycle = cycle + 1) begin
      @(negedge fab_clk);
      if (!ahb_hreadyout || ahb_hresp) begin
        fail("AHB-Lite outputs not idle during fab_rst_n");
      end
      @(posedge fab_clk);
    end
    #(DRIVE);
    fab_rst_n = 1'b1;
    if (fabric_reset_probe) begin
      ahb_request(1'b0, ADDR_ID, 32'd0, 3'd2, 1'b1, data, error);
      if (error || data !== 32'h4248_5301) begin
        $display("[%0t] ID = 0x%08h, error %0d", $time, data, error);
        fail("first access after fab_rst_n not served");
      end
    end
    fabric_reset_go = 1'b0;
    -> reset_done_event;
  end

  task start_channel_reset;
    input integer channel;
    input integer cycles;
    input         first_stop_req;
    begin
      channel_cut(channel);
      channel_reset_cycles[channel] = cycles;
      channel_reset_stop[channel]   = first_stop_req;
      channel_reset_go[channel]     = 1'b1;
      -> reset_start_event;
    end
  endtask

  task start_fabric_reset;
    input integer cycles;
    begin
      fabric_cut;
      fabric_reset_cycles = cycles;
      fabric_reset_go     = 1'b1;
      -> reset_start_event;
    end
  endtask

  task wait_resets;
    begin
      while (channel_reset_go != 4'b0000 || fabric_reset_go) begin
        @(reset_done_event);
      end
    end
  endtask

  task pulse_channel_reset;
    input integer channel;
    input integer cycles;
    input         first_stop_req;
    begin
      start_channel_reset(channel, cycles, first_stop_req);
      wait_resets;
    end
  endtask

  task pulse_fabric_reset;
    input integer cycles;
    begin
      start_fabric_reset(cycles);
      wait_resets;
    end
  endtask

  // Reset values of the master copy
  task check_fabric_reset_values;
    integer channel;
    integer register;
    begin
      expect_read(ADDR_CTRL, 32'd0);
      expect_read(ADDR_TABLE_LEN, 32'd0);
      expect_read(ADDR_LOG_COUNT, 32'd0);
      expect_read(ADDR_LOG_DROPPED, 32'd0);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        for (register = 0; register < 10; register = register + 1) begin
          expect_read(config_address(channel, register), 32'd0);
        end
      end
    end
  endtask

  // Disable one channel inside a dwell that has time left, so exactly that
  // dwell is its last.
  task quiesce_channel;
    input integer channel;
    integer first_sample;
    integer beam;
    integer segments;
    integer start;
    reg     placed;
    begin
      placed = 1'b0;
      while (!placed && plan_active[channel]) begin
        plan_position(channel, first_sample, beam, segments, start);
        if (epoch_live[channel] && sample_index[channel] >= first_sample + 20 &&
            sample_index[channel] <= first_sample + 16 + 64*segments - 230) begin
          write_config(channel, REG_CH_CTRL, 32'd0);
          plan_last[channel] = first_sample;
          placed = 1'b1;
        end else begin
          wait_rise(channel);
        end
      end
    end
  endtask

  task quiesce_all;
    integer channel;
    begin
      for (channel = 0; channel < 4; channel = channel + 1) begin
        quiesce_channel(channel);
      end
      wait_plans_done;
      #(3000.0);
    end
  endtask

  // Every window word of a channel against the model; words the model does
  // not know yet are learnt.
  task sweep_window_body;
    input integer channel;
    input         learn;
    integer    word;
    reg [31:0] data;
    reg [31:0] high;
    reg        error;
    reg [32:0] expected;
    begin
      model.settle(channel);
      for (word = 0; word < 512; word = word + 1) begin
        expected = model.window_word(channel, word);
        if (expected[32] || !learn) begin
          check_window_body(channel, word);
        end else begin
          window_read(channel, word, data, error);
          if (error) fail("window read answered ERROR");
          model.learn_total(channel, word, data);
        end
      end
      for (word = 512; word < 640; word = word + 2) begin
        expected = model.window_word(channel, word);
        if (expected[32] || !learn) begin
          check_window_body(channel, word);
          check_window_body(channel, word + 1);
        end else begin
          window_read(channel, word, data, error);
          window_read(channel, word + 1, high, error);
          model.learn_state(channel, (word - 512) / 2, {high, data});
        end
      end
    end
  endtask

  // The channel sees a request one to three samples after it is raised, so a
  // request that close to a dwell or segment boundary has no single outcome.
  task check_stop_placement;
    input integer channel;
    input integer sample;
    integer first_sample;
    integer beam;
    integer segments;
    integer start;
    integer boundary;
    integer segment;
    begin
      if (plan_active[channel]) begin
        plan_position(channel, first_sample, beam, segments, start);
        for (segment = -1; segment <= segments; segment = segment + 1) begin
          boundary = (segment < 0) ? first_sample : first_sample + 16 + 64*segment;
          if (sample - boundary >= -4 && sample - boundary <= 4) begin
            $display("[%0t] channel %0d stop at sample %0d, boundary %0d", $time, channel, sample, boundary);
            fail("bench: stop placed on a dwell or segment boundary");
          end
        end
      end
    end
  endtask

  // Raise a stop request now and wait for the acknowledge. A withdrawn
  // request is lowered again after three cycles.
  task stop_request_body;
    input integer channel;
    input         withdraw;
    integer cycles;
    begin
      wait_rise(channel);
      #(DRIVE);
      stop_req[channel]    = 1'b1;
      stop_sample[channel] = epoch_live[channel] ? sample_index[channel] + 2 : -1;
      check_stop_placement(channel, stop_sample[channel]);
      if (withdraw) begin
        repeat (3) wait_rise(channel);
        #(DRIVE);
        if (stop_ack[channel]) begin
          fail("bench: stop acknowledged before the withdrawal");
        end
        stop_req[channel] = 1'b0;
      end
      cycles = 0;
      while (!stop_ack[channel] && cycles < STOP_LIMIT) begin
        wait_fall(channel);
        cycles = cycles + 1;
      end
      if (!stop_ack[channel]) begin
        stall("stop never acknowledged");
      end
      end_epoch(channel);
    end
  endtask

  task wait_ack_low;
    input integer channel;
    integer cycles;
    begin
      cycles = 0;
      while (stop_ack[channel] && cycles < STOP_LIMIT) begin
        wait_fall(channel);
        cycles = cycles + 1;
      end
      if (stop_ack[channel]) begin
        stall("withdrawn stop never restarts");
      end
    end
  endtask

  // STOP AND RESTART RUN
  reg [31:0] probe_data;
  reg        probe_error;

  integer    probe_number;

  task probe_start;
    input integer channel;
    begin
      ahb_start(1'b0, window_address(channel, 648), 32'd0, 3'd2, 1'b0);
      probe_number = ahb_request_count;
    end
  endtask

  task probe_finish;
    begin
      ahb_finish(probe_number, probe_data, probe_error);
    end
  endtask

  // One stop of a channel at a sample of its epoch
  task stop_case;
    input integer channel;
    input integer sample;
    input         withdraw;
    input real    clock_off_ns;
    input         with_read;
    input         with_config;
    reg [16:0] threshold;
    begin
      $display("[%0t] stop channel %0d at sample %0d%0s%0s%0s", $time, channel, sample,
               withdraw ? ", withdrawn" : "", with_read ? ", read in flight" : "",
               with_config ? ", write in flight" : "");
      if (with_config) begin
        threshold = cfg_threshold[channel] + 17'd100;
        cfg_threshold[channel] = threshold;
        wait_sample(channel, sample - 6);
        write_config(channel, REG_THRESHOLD, threshold);
      end
      wait_sample(channel, sample);
      if (with_read) begin
        probe_start(channel);
        stop_request(channel, withdraw);
        probe_finish;
        if (!probe_error && probe_data !== LAGS) begin
          fail("window read cut by a stop returned a wrong word");
        end
      end else begin
        stop_request(channel, withdraw);
      end
      if (with_config) begin
        model.set_threshold(channel, cfg_threshold[channel]);
      end
      if (withdraw) begin
        wait_ack_low(channel);
      end else begin
        restart_channel(channel, clock_off_ns);
      end
      wait_running(channel);
      check_counters(channel);
      if (full_window_check) begin
        compared_before = words_compared;
        sweep_window(channel, 1'b0);
        $display("[%0t] channel %0d after its restart: %0d of 640 window words of its three SRAMs compared with their values at the acknowledge",
                 $time, channel, words_compared - compared_before);
        if (words_compared - compared_before != 640) begin
          fail("bench: SRAM words of a stopped channel not all known");
        end
      end else if (last_beam[channel] >= 0) begin
        check_beam(channel, last_beam[channel]);
      end
      rejoin(channel);
    end
  endtask

  // The log is emptied between stops so that it never fills. A report that
  // the merge writes just before the clear is lost with it, so the reports
  // still expected at that moment become optional.
  task clear_log;
    integer channel;
    begin
      check_log;
      ahb_write(ADDR_LOG_CLEAR, 32'd0);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        model.make_all_optional(channel);
      end
      log_read = 0;
    end
  endtask

  // Every beam of every channel dwells once from its zero word, so that the
  // model knows every SRAM word before the stops.
  task prime_all_beams;
    integer channel;
    integer beam;
    begin
      clear_plans;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        cfg_sf_len[channel]    = 16 + 272*32;
        sf_len[channel]        = 16 + 272*32;
        cfg_threshold[channel] = 17'h1ffff;
        cfg_scale[channel]     = 3'd2;
        cfg_gain[channel]      = 4'd3;
        noise_amp[channel]     = 30;
        next_random(ref_sof[channel][31:0]);
        next_random(ref_sof[channel][63:32]);
        next_random(ref_hdr[channel][31:0]);
        next_random(ref_hdr[channel][63:32]);
        for (beam = 0; beam < 32; beam = beam + 1) begin
          set_plan(channel, beam, 16 + 272*beam, beam, 1);
        end
        configure_channel(channel);
      end
      ahb_write(ADDR_CTRL, 32'd0);
      write_table;
      ahb_write(ADDR_CTRL, 32'd1);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        write_config(channel, REG_CH_CTRL, 32'd1);
      end
      for (channel = 0; channel < 4; channel = channel + 1) begin
        wait_config_sent(channel);
      end
      #(1000.0);
      armed = 4'b1111;
      superframe;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        wait_sample(channel, 16 + 272*31 + 16 + 64 + LAGS + 4);
      end
      ahb_write(ADDR_CTRL, 32'd0);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        write_config(channel, REG_CH_CTRL, 32'd0);
        plan_last[channel] = sample_index[channel];
      end
      wait_plans_done;
      #(2000.0);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        $display("[%0t] channel %0d: %0d dwells from zero words, every SRAM word known to the model", $time, channel,
                 dwells_done[channel]);
      end
    end
  endtask

  task run_stop_restart;
    integer    sample;
    reg        withdraw;
    real       clock_off;
    reg        with_read;
    reg        with_config;
    integer    round;
    integer    channel;
    integer    slot;
    integer    base;
    integer    superframe_index;
    begin
      prime_all_beams;
      standard_plan(1400);
      start_traffic(4'b1111);
      restart_max   = 0;
      restart_count = 0;
      for (round = 0; round < 4; round = round + 1) begin
        for (channel = 0; channel < 4; channel = channel + 1) begin
          full_window_check = (round == 0);
          superframe_index = sample_index[channel] / sf_len[channel] + 1;
          slot = (channel + round) % 4;
          base = superframe_index * sf_len[channel] + plan_start[channel*MAX_PLAN + slot];
          sample      = base + 16 + 64 + 30;
          withdraw    = 1'b0;
          clock_off   = 0.0;
          with_read   = 1'b0;
          with_config = 1'b0;
          case ((channel + 3*round) % 7)
            // mid segment 1, a partial dwell is kept
            0: clock_off = 1500.0 + 100.0*channel;
            // report of the previous dwell and the next descriptor in flight
            1: sample = base + 19 + 9*round + 3*channel;
            // withdrawn before the acknowledge
            2: begin
              sample   = base + 16 + 128 + 20;
              withdraw = 1'b1;
            end
            // configuration command in flight
            3: begin
              sample      = base + 16 + 64 + 40;
              clock_off   = 777.0;
              with_config = 1'b1;
            end
            // window read in flight
            4: begin
              sample    = base + 16 + 192 + 10;
              with_read = 1'b1;
            end
            // mid last segment, the dwell completes with its detection
            6: sample = base + 16 + 64*(plan_segments[channel*MAX_PLAN + slot] - 1) + 33;
            // between the last lag updates and the report
            default: begin
              sample    = base + 16 + 64*plan_segments[channel*MAX_PLAN + slot] + LAGS + 6 + round;
              clock_off = 333.0;
            end
          endcase
          if (clock_off > 0.0) begin
            clock_pauses = clock_pauses + 1;
          end
          stop_case(channel, sample, withdraw, clock_off, with_read, with_config);
          clear_log;
        end
      end
      full_window_check = 1'b0;
      quiesce_all;
      check_reports_done;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        check_counters(channel);
        for (slot = 0; slot < plan_len[channel]; slot = slot + 1) begin
          check_beam(channel, plan_beam[channel*MAX_PLAN + slot]);
        end
      end
      $display("[%0t] 16 stops, %0d with ch_clkN paused at the port; %0d restarts measured, first derotated sample at most %0d cycles after the first stable cycle",
               $time, clock_pauses, restart_count, restart_max - 1);
      $display("FIGURE restart_cycles %0d", restart_max);
      if (restart_count == 0) begin
        fail("no restart measured");
      end
    end
  endtask

  // RESET SWEEPS ACROSS CROSSINGS
  // A reset of one end is asserted in each cycle of its own clock across a
  // transfer, counted from a point that the bench sees at the ports. The
  // commands are a BEAM_INIT and a window READ, whose reply crosses back.
  localparam SWEEP_BEAM = 30;

  task sweep_wait;
    input fabric;
    input integer channel;
    input integer cycles;
    integer cycle;
    begin
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        if (fabric) begin
          @(posedge fab_clk);
        end else begin
          wait_rise(channel);
        end
      end
    end
  endtask

  task sweep_reset;
    input fabric;
    input integer channel;
    input integer step;
    begin
      if (fabric) begin
        #(0.4 + (step % 9) * 1.05);
        start_fabric_reset(8);
      end else begin
        #(0.3 + (step % 7) * 0.95);
        start_channel_reset(channel, 8, 1'b0);
      end
    end
  endtask

  task check_sweep_beam;
    input integer    channel;
    input [63:0]     word;
    output integer   outcome;
    reg [31:0] fresh_flags;
    reg [31:0] init_flags;
    reg [31:0] data;
    reg        error;
    integer    index;
    begin
      window_read(channel, 646, init_flags, error);
      window_read(channel, 645, fresh_flags, error);
      window_read(channel, 512 + 4*SWEEP_BEAM, data, error);
      if (init_flags[SWEEP_BEAM] && data === word[31:0]) begin
        outcome = 1;
        if (!fresh_flags[SWEEP_BEAM]) begin
          fail("BEAM_INIT delivered without its fresh flag");
        end
        model.beam_init(channel, SWEEP_BEAM, word);
      end else begin
        outcome = 0;
      end
      for (index = 0; index < 4; index = index + 1) begin
        check_window_body(channel, 512 + 4*SWEEP_BEAM + index);
      end
      check_window_body(channel, 645);
      check_window_body(channel, 646);
    end
  endtask

  task run_sweep_commands;
    input integer channel;
    integer    side;
    integer    step;
    integer    steps;
    integer    init_number;
    integer    outcome;
    integer    delivered;
    integer    answered;
    integer    refused;
    integer    init_refused;
    reg        probe_started;
    reg [63:0] word;
    reg [31:0] data;
    reg        error;
    begin
      for (side = 0; side < 2; side = side + 1) begin
        steps        = side ? 52 : 72;
        delivered    = 0;
        answered     = 0;
        refused      = 0;
        init_refused = 0;
        next_random(word[31:0]);
        next_random(word[63:32]);
        init_beam(channel, SWEEP_BEAM, word);
        for (step = 0; step < steps; step = step + 1) begin
          next_random(word[31:0]);
          next_random(word[63:32]);
          write_config(channel, REG_INIT_LO, word[31:0]);
          write_config(channel, REG_INIT_HI, word[63:32]);
          wait_config_sent(channel);

          @(posedge fab_clk);
          #(DRIVE);
          ahb_start(1'b1, ADDR_BEAM_INIT, {22'd0, channel[1:0], 3'd0, SWEEP_BEAM[4:0]}, 3'd2, 1'b1);
          init_number   = ahb_request_count;
          probe_started = 1'b0;
          begin : sweep_steps
            integer cycle;
            for (cycle = 0; cycle < step; cycle = cycle + 1) begin
              sweep_wait(side == 1, channel, 1);
              if (!probe_started && ahb_done_count >= init_number) begin
                probe_start(channel);
                probe_started = 1'b1;
              end
            end
          end
          sweep_reset(side == 1, channel, step);
          wait_resets;
          ahb_finish(init_number, data, error);
          if (error) begin
            init_refused = init_refused + 1;
          end
          if (probe_started) begin
            probe_finish;
            if (!probe_error && side == 0) begin
              answered = answered + 1;
              if (probe_data !== LAGS) begin
                fail("window read cut by a channel reset returned a wrong word");
              end
            end else if (side == 0) begin
              refused = refused + 1;
            end
          end
          wait_running(channel);
          wait_config_sent(channel);
          probe_after_reset(channel);
          check_sweep_beam(channel, word, outcome);
          delivered = delivered + outcome;
          if (step % 8 == 7) begin
            check_counters(channel);
            check_log;
          end
        end
        if (side == 0) begin
          $display("[%0t] ch%0d_rst_n swept over %0d cycles from a BEAM_INIT, then a READ and its reply: BEAM_INIT refused %0d, delivered after the restart %0d; READ answered %0d, refused %0d",
                   $time, channel, steps, init_refused, delivered, answered, refused);
          if (answered == 0 || refused == 0) begin
            fail("channel reset sweep does not span the read");
          end
        end else begin
          $display("[%0t] fab_rst_n swept over %0d cycles from a BEAM_INIT to channel %0d, then a READ and its reply: BEAM_INIT delivered whole %0d, not at all %0d",
                   $time, steps, channel, delivered, steps - delivered);
          if (delivered == 0 || delivered == steps) begin
            fail("fabric reset sweep does not span the BEAM_INIT transfer");
          end
        end
      end
    end
  endtask

  // One dwell of one beam per superframe in one channel, with a detection
  task report_plan;
    input integer channel;
    integer index;
    begin
      clear_plans;
      for (index = 0; index < 4; index = index + 1) begin
        cfg_sf_len[index]    = 400;
        sf_len[index]        = 400;
        cfg_threshold[index] = 17'd300;
        cfg_scale[index]     = 3'd2;
        cfg_gain[index]      = 4'd3;
        noise_amp[index]     = 20;
        next_random(ref_sof[index][31:0]);
        next_random(ref_sof[index][63:32]);
        next_random(ref_hdr[index][31:0]);
        next_random(ref_hdr[index][63:32]);
      end
      set_plan(channel, 0, 16, 9, 1);
      make_beam(channel, 9, 16, 1, 5, 40, 0, 100000);
    end
  endtask

  task run_sweep_reports;
    input integer channel;
    integer side;
    integer step;
    integer steps;
    integer logged;
    integer logged_before;
    begin
      for (side = 0; side < 2; side = side + 1) begin
        steps  = side ? 48 : 64;
        logged = 0;
        report_plan(channel);
        start_traffic(4'b0001 << channel);
        for (step = 0; step < steps; step = step + 1) begin
          wait_sample(channel, 16 + 16 + 64 + LAGS + 2);
          logged_before = reports_logged;
          sweep_wait(side == 1, channel, step);
          sweep_reset(side == 1, channel, step);
          wait_resets;
          wait_running(channel);
          wait_plans_done;
          #(2000.0);
          check_reports_done;
          logged = logged + reports_logged - logged_before;
          if (step % 8 == 7) begin
            check_counters(channel);
          end

          // the master copy and the table survive a channel reset
          if (step < steps - 1 && side == 0) begin
            wait_replay(channel);
            init_beam(channel, 9, beam_word[channel*32 + 9]);
            superframe;
          end else if (step < steps - 1) begin
            start_traffic(4'b0001 << channel);
          end
        end
        $display("[%0t] %0s swept over %0d cycles across the report of channel %0d: logged whole %0d, not logged %0d",
                 $time, side ? "fab_rst_n" : "ch_rst_n", steps, channel, logged, steps - logged);
        if (logged == 0 || logged == steps) begin
          fail("reset sweep does not span the report");
        end
      end
    end
  endtask

  // RESET RUNS
  // Long plan: a 16-segment dwell leaves time for the configuration replay
  // after fab_rst_n before the next dwell would start.
  task long_plan;
    integer channel;
    integer beam;
    begin
      clear_plans;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        cfg_sf_len[channel]    = 1500;
        sf_len[channel]        = 1500;
        cfg_threshold[channel] = 17'd6000;
        cfg_scale[channel]     = 3'd2;
        cfg_gain[channel]      = 4'd2;
        noise_amp[channel]     = 20;
        next_random(ref_sof[channel][31:0]);
        next_random(ref_sof[channel][63:32]);
        next_random(ref_hdr[channel][31:0]);
        next_random(ref_hdr[channel][63:32]);
        beam = (channel*11 + 2) % 31;
        set_plan(channel, 0, 16, beam, 16);
        make_beam(channel, beam, 16, 16, (channel*5 + 3) % LAGS, 22, 0, 1000);
        beam = (channel*11 + 7) % 31;
        set_plan(channel, 1, 1056, beam, 4);
        make_beam(channel, beam, 1056, 4, (channel*7 + 9) % LAGS, 30, 0, 1000);
        make_beam(channel, 31, 0, 1, 0, 0, 0, 0);
      end
    end
  endtask

  task start_long_traffic;
    integer channel;
    begin
      long_plan;
      start_traffic(4'b1111);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        init_beam(channel, 31, beam_word[channel*32 + 31]);
      end
    end
  endtask

  // Beams in use initialized again after a reset of the running channel
  task reinit_beams;
    input integer channel;
    input         spare;
    integer index;
    integer beam;
    begin
      for (index = 0; index < plan_len[channel]; index = index + 1) begin
        beam = plan_beam[channel*MAX_PLAN + index];
        init_beam(channel, beam, beam_word[channel*32 + beam]);
      end
      if (spare) begin
        init_beam(channel, 31, beam_word[channel*32 + 31]);
      end
    end
  endtask

  task run_reset_each;
    integer    channel;
    integer    base;
    reg [31:0] data;
    reg        error;
    integer    cycle;
    integer    release_rise;
    begin
      start_long_traffic;
      wait_sample(0, sf_len[0] - 100);
      check_log;

      // fab_rst_n alone inside the long dwells
      wait_sample(0, sf_len[0] + 16 + 64 + 40);
      #3.3;
      pulse_fabric_reset(10);
      check_fabric_reset_values;
      wait_plans_done;
      #(3000.0);
      check_reports_done;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        wait_running(channel);
        check_counters(channel);
      end
      for (channel = 0; channel < 4; channel = channel + 1) begin
        configure_channel(channel);
      end
      write_table;
      ahb_write(ADDR_CTRL, 32'd1);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        enable_channel(channel);
      end
      superframe;

      $display("[%0t] fab_rst_n alone: %0d reports matched, replay sent to every channel", $time, reports_logged);

      // each channel reset alone, mid-dwell, the others running
      for (channel = 0; channel < 4; channel = channel + 1) begin
        base = (sample_index[channel] / sf_len[channel] + 1) * sf_len[channel];
        wait_sample(channel, base + 16 + 192 + 17*channel);
        #1.7;
        pulse_channel_reset(channel, 9 + channel, channel % 2 == 0);
        release_rise = rise_count[channel];
        if (channel % 2 == 0) begin
          for (cycle = 0; cycle < 20; cycle = cycle + 1) begin
            wait_fall(channel);
            if (!stop_ack[channel]) begin
              fail("stop_ack low after a channel reset with the request high");
            end
          end
          read_status(data);
          if (data[channel]) begin
            fail("run state high while a reset channel is held stopped");
          end
          $display("[%0t] channel %0d reset alone, stop_req high from the first cycle after it: stays stopped, run state low",
                   $time, channel);
          restart_channel(channel, 0.0);
        end else begin
          cycle = 0;
          while (stop_ack[channel] && cycle < 100) begin
            wait_fall(channel);
            cycle = cycle + 1;
          end
          if (stop_ack[channel]) begin
            stall("channel never restarts after its reset");
          end
          $display("[%0t] channel %0d stop_ack fell %0d cycles after its reset", $time, channel, cycle);
          if (cycle > 64) begin
            fail("channel did not restart within 64 cycles of its reset");
          end
        end
        wait_running(channel);
        window_read(channel, 640, data, error);
        $display("[%0t] channel %0d reset alone: %0d samples derotated in the %0d cycles since its release",
                 $time, channel, data, rise_count[channel] - release_rise);
        if (data == 0 || data > rise_count[channel] - release_rise) begin
          fail("samples derotated after a channel reset out of range");
        end
        check_counters(channel);
        reinit_beams(channel, 1'b1);
        rejoin(channel);
        check_log;
      end
      for (channel = 0; channel < 4; channel = channel + 1) begin
        wait_sample(channel, sf_len[channel] + 200);
      end
      quiesce_all;
      check_reports_done;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        check_counters(channel);
        check_beam(channel, plan_beam[channel*MAX_PLAN]);
        check_beam(channel, plan_beam[channel*MAX_PLAN + 1]);
        check_beam(channel, 31);
      end
    end
  endtask

  // Probe reads around a reset: each one is either refused or whole, and the
  // first read after the reset returns its own word, never a late reply.
  task probe_after_reset;
    input integer channel;
    reg [31:0] data;
    reg        error;
    begin
      wait_running(channel);
      check_window(channel, 646);
      check_window(channel, 648);
      check_window(channel, 512 + 31*2*2);
      check_window(channel, 645);
    end
  endtask

  task run_reset_min;
    integer    channel;
    integer    step;
    integer    offset;
    reg [31:0] draw;
    real       delay;
    begin
      start_long_traffic;

      // random point inside the long dwell of superframe 1
      next_random(draw);
      offset = 40 + draw % 400;
      wait_sample(0, sf_len[0] + 16 + offset);
      next_random(draw);
      channel = draw % 4;
      $display("[%0t] start state: sample %0d of superframe 1, channel %0d", $time, offset, channel);

      // channel reset alone, swept across a window read of that channel
      for (step = 0; step < 24; step = step + 1) begin
        delay = 10.0 + step * 19.0;
        probe_start(channel);
        #(delay);
        pulse_channel_reset(channel, 8, 1'b0);
        probe_finish;
        if (!probe_error && probe_data !== LAGS) begin
          $display("[%0t] read cut by a reset returned 0x%08h", $time, probe_data);
          fail("window read cut by a channel reset returned a wrong word");
        end
        probe_after_reset(channel);
      end
      check_counters(channel);
      reinit_beams(channel, 1'b1);
      rejoin(channel);
      check_log;

      // fab_rst_n alone, swept across a window read of another channel,
      // from traffic that is aligned again in every channel
      quiesce_all;
      check_reports_done;
      start_long_traffic;
      channel = (channel + 1) % 4;
      wait_sample(0, sf_len[0] + 16 + 100);
      for (step = 0; step < 12; step = step + 1) begin
        delay = 10.0 + step * 37.0;
        probe_start(channel);
        #(delay);
        pulse_fabric_reset(8);
        probe_finish;
        probe_after_reset(channel);
        if (step == 0) begin
          wait_plans_done;
          #(2000.0);
          check_reports_done;
        end
      end
      check_fabric_reset_values;

      // every reset together, swept across a read and from a running plan
      for (step = 0; step < 4; step = step + 1) begin
        for (channel = 0; channel < 4; channel = channel + 1) begin
          configure_channel(channel);
        end
        write_table;
        ahb_write(ADDR_CTRL, 32'd1);
        for (channel = 0; channel < 4; channel = channel + 1) begin
          enable_channel(channel);
        end
        superframe;
        next_random(draw);
        wait_sample(0, 16 + 30 + draw % 600);
        check_log;
        delay = 5.0 + step * 97.0;
        probe_start(step);
        #(delay);
        start_fabric_reset(8);
        for (channel = 0; channel < 4; channel = channel + 1) begin
          start_channel_reset(channel, 8, 1'b0);
        end
        wait_resets;
        probe_finish;
        wait_plans_done;
        for (channel = 0; channel < 4; channel = channel + 1) begin
          probe_after_reset(channel);
          check_counters(channel);
        end
        check_reports_done;
      end

      // the design works again
      start_long_traffic;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        wait_sample(channel, sf_len[channel] + 200);
      end
      quiesce_all;
      check_reports_done;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        check_counters(channel);
        check_beam(channel, plan_beam[channel*MAX_PLAN]);
        check_beam(channel, plan_beam[channel*MAX_PLAN + 1]);
      end
    end
  endtask

  task run_reset_stopped;
    integer    channel;
    integer    word;
    integer    cycle;
    reg [31:0] data;
    reg        error;
    begin
      standard_plan(1400);
      start_traffic(4'b1111);
      channel = 1 + seed % 3;
      wait_sample(channel, 2*sf_len[channel]);
      quiesce_channel(channel);
      while (plan_active[channel]) begin
        wait_rise(channel);
      end
      end_epoch(channel);
      #(2000.0);
      sweep_window(channel, 1'b1);

      // reset while stopped, with the clock stopped around it
      stop_request(channel, 1'b0);
      wait_fall(channel);
      ch_clock_run[channel] = 1'b0;
      #(1300.0);
      ch_clock_run[channel] = 1'b1;
      repeat (4) wait_rise(channel);
      #2.1;
      pulse_channel_reset(channel, 12, 1'b1);
      for (cycle = 0; cycle < 50; cycle = cycle + 1) begin
        wait_fall(channel);
        if (!stop_ack[channel]) begin
          fail("stop_ack fell after a reset of a stopped channel");
        end
      end
      ahb_expect_error(1'b0, window_address(channel, 648), 32'd0, 3'd2);
      restart_channel(channel, 600.0);
      wait_running(channel);
      sweep_window(channel, 1'b0);
      check_counters(channel);

      // back into traffic from uninitialized beams
      write_config(channel, REG_CH_CTRL, 32'd1);
      wait_replay(channel);
      superframe;
      wait_sample(channel, sf_len[channel] + 200);
      quiesce_all;
      check_reports_done;
      for (word = 0; word < 4; word = word + 1) begin
        check_counters(word);
        check_beam(word, plan_beam[word*MAX_PLAN]);
      end
    end
  endtask

  // SUPERFRAME PHASE RUN
  // One beam per channel accumulates over every section. Between sections
  // all channels stop, their clocks pause for different times, and they are
  // aligned again, so each section meets other clock phases.
  task run_superframe_phase;
    integer    channel;
    integer    section;
    integer    beam;
    integer    cycle;
    reg [31:0] draw;
    begin
      clear_plans;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        cfg_sf_len[channel]    = 800 + 40*channel;
        sf_len[channel]        = cfg_sf_len[channel];
        cfg_threshold[channel] = 17'h1ffff;
        cfg_scale[channel]     = 3'd3;
        cfg_gain[channel]      = 4'd0;
        noise_amp[channel]     = 24;
        gap_percent[channel]   = (channel % 2) ? 10 + 10*channel : 0;
        next_random(ref_sof[channel][31:0]);
        next_random(ref_sof[channel][63:32]);
        next_random(ref_hdr[channel][31:0]);
        next_random(ref_hdr[channel][63:32]);
        beam = 5 + channel;
        set_plan(channel, 0, 100 + 7*channel, beam, 6);
        make_beam(channel, beam, 100 + 7*channel, 6, 4 + channel, 30, 0, 1000);
      end
      start_traffic(4'b1111);
      for (section = 0; section < 4; section = section + 1) begin
        for (channel = 0; channel < 4; channel = channel + 1) begin
          stop_at[channel] = 3*sf_len[channel] - 120;
        end
        for (channel = 0; channel < 4; channel = channel + 1) begin
          wait_sample(channel, 3*sf_len[channel] - 120);
          cycle = 0;
          while (!stop_ack[channel] && cycle < STOP_LIMIT) begin
            wait_fall(channel);
            cycle = cycle + 1;
          end
          if (!stop_ack[channel]) begin
            stall("stop never acknowledged");
          end
          end_epoch(channel);
        end
        for (channel = 0; channel < 4; channel = channel + 1) begin
          next_random(draw);
          restart_channel(channel, 100.0 + (draw % 2000) / 10.0);
        end
        for (channel = 0; channel < 4; channel = channel + 1) begin
          wait_running(channel);
          check_beam(channel, 5 + channel);
          wait_replay(channel);
        end
        check_log;
        superframe;
      end
      quiesce_all;
      check_reports_done;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        check_counters(channel);
        check_beam(channel, 5 + channel);
      end
    end
  endtask

  // AHB-LITE RUN
  function [31:0] config_mask;
    input integer register;
    begin
      case (register)
        REG_CH_CTRL:   config_mask = 32'h0000_0003;
        REG_SF_LEN:    config_mask = 32'h000f_ffff;
        REG_THRESHOLD: config_mask = 32'h0001_ffff;
        REG_DET_CFG:   config_mask = 32'h0000_00f7;
        default:       config_mask = 32'hffff_ffff;
      endcase
    end
  endfunction

  function [31:0] walk_pattern;
    input integer channel;
    input integer register;
    input integer step;
    begin
      walk_pattern = mix32(channel*10 + register + 77);
      if (step % 2) begin
        walk_pattern = ~walk_pattern;
      end
    end
  endfunction

  task expect_mask;
    input [15:0] address;
    input [31:0] mask;
    begin
      ahb_write(address, 32'hffff_ffff);
      expect_read(address, mask);
      ahb_write(address, 32'h0000_0000);
      expect_read(address, 32'h0000_0000);
    end
  endtask

  task expect_zero_wait;
    input [15:0] address;
    reg   [31:0] data;
    begin
      ahb_read(address, data);
      if (ahb_wait_states != 0) begin
        $display("[%0t] read of 0x%04h took %0d wait states", $time, address, ahb_wait_states);
        fail("register read with wait states");
      end
    end
  endtask

  task idle_transfer;
    input [1:0] kind;
    integer cycle;
    begin
      @(posedge fab_clk);
      #(DRIVE);
      ahb_hsel   = 1'b1;
      ahb_htrans = kind;
      ahb_haddr  = ADDR_CTRL;
      ahb_hwrite = 1'b1;
      @(posedge fab_clk);
      #(DRIVE);
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = 32'hffff_ffff;
      @(negedge fab_clk);
      if (!ahb_hreadyout || ahb_hresp) begin
        fail("IDLE or BUSY transfer not answered OKAY at once");
      end
    end
  endtask

  task run_ahb;
    integer    first_sample;
    integer    beam;
    integer    segments;
    integer    start;
    integer    channel;
    integer    register;
    integer    entry;
    integer    step;
    integer    total_reports;
    integer    base;
    reg [31:0] data;
    reg [31:0] low;
    reg [31:0] high;
    reg [31:0] dropped;
    reg [63:0] old_entry;
    reg [63:0] expected;
    reg        error;
    begin
      // reset values and masks
      expect_read(ADDR_ID, 32'h4248_5301);
      expect_zero_wait(ADDR_ID);
      check_fabric_reset_values;
      expect_read(ADDR_SF_COUNT, 32'd0);
      ahb_read(ADDR_STATUS, data);
      if (data[31:8] != 0 || data[3:0] != 4'hf) begin
        fail("STATUS after power-on");
      end
      expect_zero_wait(ADDR_STATUS);
      expect_zero_wait(config_address(2, REG_HDR_HI));
      expect_read(ADDR_LOG_CLEAR, 32'd0);
      expect_read(ADDR_BEAM_INIT, 32'd0);
      expect_mask(ADDR_CTRL, 32'h0000_0001);
      ahb_write(ADDR_TABLE_LEN, 32'hffff_fe55);
      expect_read(ADDR_TABLE_LEN, 32'h0000_0055);
      ahb_write(ADDR_TABLE_LEN, 32'h0000_0100);
      expect_read(ADDR_TABLE_LEN, 32'h0000_0100);
      ahb_write(ADDR_TABLE_LEN, 32'h0);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        for (register = 0; register < 10; register = register + 1) begin
          expect_mask(config_address(channel, register), config_mask(register));
        end
      end

      // Distinct complementary patterns in all forty registers. Each pass is
      // read back twice, with one more write in between, so that a bit
      // disturbed by writes to other registers shows whatever their number.
      for (step = 0; step < 4; step = step + 1) begin
        if (step % 2 == 0) begin
          for (channel = 0; channel < 4; channel = channel + 1) begin
            for (register = 0; register < 10; register = register + 1) begin
              ahb_write(config_address(channel, register), walk_pattern(channel, register, step / 2));
            end
          end
        end else begin
          ahb_write(config_address(0, REG_THRESHOLD), walk_pattern(0, REG_THRESHOLD, step / 2));
        end
        for (channel = 0; channel < 4; channel = channel + 1) begin
          for (register = 0; register < 10; register = register + 1) begin
            expect_read(config_address(channel, register),
                        walk_pattern(channel, register, step / 2) & config_mask(register));
          end
        end
      end
      for (channel = 0; channel < 4; channel = channel + 1) begin
        for (register = 0; register < 10; register = register + 1) begin
          ahb_write(config_address(channel, register), 32'd0);
        end
      end
      for (channel = 0; channel < 4; channel = channel + 1) begin
        wait_config_sent(channel);
      end
      idle_transfer(2'b00);
      idle_transfer(2'b01);
      expect_read(ADDR_CTRL, 32'd0);

      // refused accesses change nothing
      ahb_write(config_address(1, REG_THRESHOLD), 32'h0000_1234);
      ahb_expect_error(1'b1, config_address(1, REG_THRESHOLD), 32'h0000_0042, 3'd0);
      ahb_expect_error(1'b1, config_address(1, REG_THRESHOLD), 32'h0000_0042, 3'd1);
      ahb_expect_error(1'b0, ADDR_ID, 32'd0, 3'd1);
      ahb_expect_error(1'b0, ADDR_ID + 16'd2, 32'd0, 3'd2);
      ahb_expect_error(1'b1, config_address(1, REG_THRESHOLD) + 16'd1, 32'h0000_0042, 3'd2);
      expect_read(config_address(1, REG_THRESHOLD), 32'h0000_1234);
      ahb_write(config_address(1, REG_THRESHOLD), 32'h0);
      ahb_expect_error(1'b0, 16'h0024, 32'd0, 3'd2);
      ahb_expect_error(1'b1, 16'h0024, 32'd1, 3'd2);
      ahb_expect_error(1'b0, 16'h00fc, 32'd0, 3'd2);
      ahb_expect_error(1'b0, config_address(0, 10), 32'd0, 3'd2);
      ahb_expect_error(1'b1, config_address(3, 15), 32'd1, 3'd2);
      ahb_expect_error(1'b0, 16'h0200, 32'd0, 3'd2);
      ahb_expect_error(1'b0, 16'h0ffc, 32'd0, 3'd2);
      ahb_expect_error(1'b0, 16'h2800, 32'd0, 3'd2);
      ahb_expect_error(1'b0, 16'h3ffc, 32'd0, 3'd2);
      ahb_expect_error(1'b0, 16'h8000, 32'd0, 3'd2);
      ahb_expect_error(1'b0, 16'hfffc, 32'd0, 3'd2);
      ahb_expect_error(1'b1, ADDR_ID, 32'd5, 3'd2);
      ahb_expect_error(1'b1, ADDR_STATUS, 32'd5, 3'd2);
      ahb_expect_error(1'b1, ADDR_LOG_COUNT, 32'd5, 3'd2);
      ahb_expect_error(1'b1, ADDR_LOG_DROPPED, 32'd5, 3'd2);
      ahb_expect_error(1'b1, ADDR_SF_COUNT, 32'd5, 3'd2);
      ahb_expect_error(1'b1, 16'h2000, 32'd5, 3'd2);
      ahb_expect_error(1'b1, 16'h2004, 32'd5, 3'd2);
      ahb_expect_error(1'b1, window_address(2, 100), 32'd5, 3'd2);
      expect_read(ADDR_ID, 32'h4248_5301);
      expect_read(ADDR_SF_COUNT, 32'd0);

      // dwell table: read-write while the sequencer is off, refused while on
      for (entry = 0; entry < 255; entry = entry + 50) begin
        ahb_write(16'h1000 + 4*entry, mix32(entry));
      end
      ahb_write(16'h13fc, 32'hdead_beef);
      for (entry = 0; entry < 255; entry = entry + 50) begin
        expect_read(16'h1000 + 4*entry, mix32(entry));
        if (ahb_wait_states > 2) begin
          fail("dwell table read with more than two wait states");
        end
      end
      ahb_write(ADDR_CTRL, 32'd1);
      ahb_expect_error(1'b1, 16'h13fc, 32'h0, 3'd2);
      expect_read(16'h13fc, 32'hdead_beef);
      ahb_write(ADDR_CTRL, 32'd0);

      // A table write queued in the data phase of a CTRL write meets the new
      // SEQ_ENABLE, and one queued behind a CTRL read meets the value in
      // force, whatever HWDATA carries during the read.
      ahb_pair(1'b1, 32'd1, 16'h101c, 32'h1111_0007, error);
      if (!error) begin
        fail("table write behind a CTRL write of 1 not refused");
      end
      ahb_pair(1'b1, 32'd0, 16'h101c, 32'h2222_0007, error);
      if (error) begin
        fail("table write behind a CTRL write of 0 refused");
      end
      ahb_pair(1'b0, 32'hffff_ffff, 16'h101c, 32'h3333_0007, error);
      if (error) begin
        fail("table write behind a CTRL read refused with SEQ_ENABLE 0");
      end
      ahb_write(ADDR_CTRL, 32'd1);
      ahb_pair(1'b0, 32'd0, 16'h101c, 32'h4444_0007, error);
      if (!error) begin
        fail("table write behind a CTRL read accepted with SEQ_ENABLE 1");
      end
      ahb_write(ADDR_CTRL, 32'd0);
      expect_read(16'h101c, 32'h3333_0007);

      // a stopped channel refuses window reads and BEAM_INIT
      stop_request(3, 1'b0);
      #(500.0);
      ahb_read(ADDR_STATUS, data);
      if (data[3]) begin
        fail("run state of a stopped channel still high");
      end
      ahb_expect_error(1'b0, window_address(3, 648), 32'd0, 3'd2);
      ahb_expect_error(1'b1, ADDR_BEAM_INIT, {22'd0, 2'd3, 3'd0, 5'd4}, 3'd2);
      restart_channel(3, 0.0);
      wait_running(3);
      check_window(3, 648);

      // fill the log with every dwell a detection
      standard_plan(1400);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        cfg_threshold[channel] = 17'd0;
      end
      start_traffic(4'b1111);

      // At least 16 reports per superframe of 10.2 us fill the log in 163 us.
      data = 0;
      step = 0;
      while (data < 256 && step < 80) begin
        #(5000.0);
        ahb_read(ADDR_LOG_COUNT, data);
        step = step + 1;
      end
      if (data < 256) begin
        stall("log never fills");
      end
      #(12000.0);
      quiesce_all;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        check_counters(channel);
      end
      total_reports = 0;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        total_reports = total_reports + model.queue_length(channel);
      end
      ahb_read(ADDR_LOG_DROPPED, dropped);
      $display("[%0t] log full: %0d reports made, %0d dropped", $time, total_reports, dropped);
      if (dropped == 0 || dropped != total_reports - 256) begin
        fail("LOG_DROPPED differs from the reports made beyond 256");
      end
      check_log;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        model.queue_drop(channel, model.queue_length(channel));
      end
      ahb_read(16'h2000, low);
      ahb_read(16'h2004, high);
      old_entry = {high, low};
      ahb_write(ADDR_LOG_CLEAR, 32'd0);
      expect_read(ADDR_LOG_COUNT, 32'd0);
      expect_read(ADDR_LOG_DROPPED, 32'd0);
      log_read = 0;

      // reads of entry 0 while the merge writes it are never torn. The
      // sequencer is off while the channels are enabled again, so that no
      // descriptor from before the restart of the cursors is still on its way.
      ahb_write(ADDR_CTRL, 32'd0);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        write_config(channel, REG_CH_CTRL, 32'd1);
      end
      for (channel = 0; channel < 4; channel = channel + 1) begin
        wait_config_sent(channel);
      end
      ahb_write(ADDR_CTRL, 32'd1);
      #(1000.0);
      armed = 4'b1111;
      superframe;
      data = 0;
      step = 0;
      while (data == 0 && step < 4000) begin
        ahb_read(16'h2000, low);
        ahb_read(16'h2004, high);
        if ({high, low} !== old_entry && {high, low} !== 64'd0) begin
          channel  = high[48-32:47-32];
          expected = model.queue_peek(channel, 0);
          if (model.queue_length(channel) == 0 || {high, low} & 64'h0000_7fff_ffff_ffff !== expected[46:0]) begin
            $display("[%0t] entry 0 read 0x%08h_%08h", $time, high, low);
            fail("torn or unknown log entry read while the merge writes");
          end
        end
        ahb_read(ADDR_LOG_COUNT, data);
        step = step + 1;
      end
      check_log;

      // LOG_CLEAR swept across report arrivals of channel 0
      for (step = 0; step < 24; step = step + 1) begin
        plan_position(0, first_sample, beam, segments, start);
        if (sample_index[0] > first_sample + 16 + 64*segments) begin
          wait_sample(0, first_sample + 16 + 64*segments + LAGS + 4);
          plan_position(0, first_sample, beam, segments, start);
        end
        wait_sample(0, first_sample + 16 + 64*segments + 2*step);
        ahb_write(ADDR_LOG_CLEAR, 32'd0);
        for (channel = 0; channel < 4; channel = channel + 1) begin
          model.make_all_optional(channel);
        end
        log_read = 0;
        #(1500.0);
        check_log;
      end

      // threshold writes just before dwell starts: old and new never
      // detect, and a value torn between them would detect everything
      wait_dwell_start(0);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        write_threshold(channel, 17'h1_0000);
      end
      check_log;
      base = (sample_index[0] / sf_len[0] + 1) * sf_len[0];
      for (step = 0; step < 8; step = step + 1) begin
        wait_sample(0, base + plan_start[step % 4] - 3*step - 2);
        write_config(0, REG_THRESHOLD, (step % 2) ? 32'h0001_0000 : 32'h0000_ffff);
        if (step % 4 == 3) begin
          base = base + sf_len[0];
        end
      end
      check_log;
      wait_dwell_start(0);
      write_threshold(0, 17'd0);
      wait_sample(0, sample_index[0] + 1000);
      quiesce_all;
      check_reports_done;
      ahb_read(ADDR_SF_COUNT, data);
      if (data != pulses_sent) begin
        fail("SF_COUNT differs from the pulses sent");
      end
      for (channel = 0; channel < 4; channel = channel + 1) begin
        check_counters(channel);
        for (entry = 0; entry < 4; entry = entry + 1) begin
          check_beam(channel, plan_beam[channel*MAX_PLAN + entry]);
        end
      end
    end
  endtask

  // BEAM STATE RUN
  task run_state;
    integer    channel;
    reg [63:0] word;
    integer    beam;
    begin
      clear_plans;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        cfg_sf_len[channel]    = 1400;
        sf_len[channel]        = 1400;
        cfg_threshold[channel] = 17'd3000;
        cfg_scale[channel]     = 3'd2;
        cfg_gain[channel]      = 4'd4;
        noise_amp[channel]     = 16;
        next_random(ref_sof[channel][31:0]);
        next_random(ref_sof[channel][63:32]);
        next_random(ref_hdr[channel][31:0]);
        next_random(ref_hdr[channel][63:32]);
      end

      // channel 0: back-to-back dwells of one beam, and a signal that disappears
      set_plan(0, 0, 16, 4, 4);
      set_plan(0, 1, 288, 4, 4);
      set_plan(0, 2, 560, 9, 6);
      make_beam(0, 4, 16, 4, 2, 60, 0, 1000);
      add_burst(0, 288 + 16, 4, 2, 60, {beam_word[4][59:53], 25'd0},
                beam_word[4][31:0] + {{16{beam_word[4][47]}}, beam_word[4][47:32]} * (288 + 16), 0, 1000);
      make_beam(0, 9, 560, 6, 7, 40, 0, 1);

      // channel 1: BEAM_INIT during a dwell of the beam, and a beam never initialized
      set_plan(1, 0, 16, 12, 8);
      set_plan(1, 1, 544, 30, 4);
      set_plan(1, 2, 816, 13, 4);
      make_beam(1, 12, 16, 8, 5, 30, 0, 1000);
      make_beam(1, 30, 544, 4, 3, 0, 0, 0);
      make_beam(1, 13, 816, 4, 11, 40, 0, 1000);

      // channel 2: totals driven into saturation
      cfg_scale[2]     = 3'd0;
      cfg_threshold[2] = 17'h1ffff;
      set_plan(2, 0, 16, 20, 10);
      set_plan(2, 1, 672, 21, 4);
      make_beam(2, 20, 16, 10, 6, 120, 0, 1000);
      make_beam(2, 21, 672, 4, 1, 40, 0, 1000);

      // channel 3: a constant signal from lag 3 ties lags 3 to 15
      ref_sof[3]       = 64'd0;
      ref_hdr[3]       = 64'd0;
      noise_amp[3]     = 0;
      cfg_threshold[3] = 17'd100;
      set_plan(3, 0, 16, 7, 4);
      set_plan(3, 1, 288, 8, 4);
      beam_word[3*32 + 7] = 64'd0;
      beam_word[3*32 + 8] = 64'h1000_0000_0100_0000;
      add_burst(3, 16 + 16, 5, 3, 40, 32'd0, 32'd0, 0, 1000);

      for (channel = 0; channel < 4; channel = channel + 1) begin
        configure_channel(channel);
      end
      init_beam(0, 4, beam_word[0*32 + 4]);
      init_beam(0, 9, beam_word[0*32 + 9]);
      init_beam(1, 12, beam_word[1*32 + 12]);
      init_beam(1, 13, beam_word[1*32 + 13]);
      init_beam(2, 20, beam_word[2*32 + 20]);
      init_beam(2, 21, beam_word[2*32 + 21]);
      init_beam(3, 7, beam_word[3*32 + 7]);
      init_beam(3, 8, beam_word[3*32 + 8]);
      write_table;
      ahb_write(ADDR_CTRL, 32'd1);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        write_config(channel, REG_CH_CTRL, 32'd1);
      end
      for (channel = 0; channel < 4; channel = channel + 1) begin
        wait_config_sent(channel);
      end
      #(1000.0);
      armed = 4'b1111;
      superframe;

      // BEAM_INIT of beam 12 in the middle of its dwell in superframe 1
      wait_sample(1, sf_len[1] + 16 + 150);
      word = beam_word[1*32 + 12];
      word[63:60] = word[63:60] + 4'd5;
      word[59:53] = word[59:53] + 7'd3;
      write_config(1, REG_INIT_LO, word[31:0]);
      write_config(1, REG_INIT_HI, word[63:32]);
      wait_config_sent(1);
      if (sample_index[1] > sf_len[1] + 16 + 400) begin
        fail("bench: BEAM_INIT placement missed");
      end
      ahb_write(ADDR_BEAM_INIT, {22'd0, 2'd1, 3'd0, 5'd12});
      init_after_beam[1] = 12;
      init_after_word[1] = word;
      check_log;

      wait_sample(0, 4*sf_len[0] + 100);
      quiesce_all;
      check_reports_done;
      check_beam(0, 4);
      check_beam(0, 9);
      check_beam(1, 12);
      check_beam(1, 30);
      check_beam(1, 13);
      check_beam(2, 20);
      check_beam(3, 7);
      check_beam(3, 8);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        check_counters(channel);
      end

      first_dwell_sweep(0);
    end
  endtask

  // The first dwell of a beam never initialized, with its BEAM_INIT swept
  // across the dwell start. A state word that is zero but for its generation
  // derotates like the zero word of a beam never initialized, so the totals
  // do not depend on the order. An initialization that lands first is read by
  // the dwell, which takes its fresh flag, and one that lands later waits for
  // the dwell and sets the flag again. Both leave the initialization's words.
  task first_dwell_sweep;
    input integer channel;
    integer    step;
    integer    beam;
    integer    first;
    reg [63:0] word;
    reg [31:0] fresh_flags;
    reg        error;
    begin
      clear_plans;
      cfg_sf_len[channel]    = 16 + 300*24;
      sf_len[channel]        = cfg_sf_len[channel];
      cfg_threshold[channel] = 17'h1ffff;
      cfg_gain[channel]      = 4'd0;
      for (step = 0; step < 24; step = step + 1) begin
        set_plan(channel, step, 16 + 300*step, (10 + step) % 32, 1);
      end
      word = 64'h5000_0000_0000_0000;
      configure_channel(channel);
      write_config(channel, REG_INIT_LO, word[31:0]);
      write_config(channel, REG_INIT_HI, word[63:32]);
      align_plans(4'b0001 << channel);

      for (step = 0; step < 24; step = step + 1) begin
        beam = (10 + step) % 32;
        wait_sample(channel, 16 + 300*step - 14);
        #(1.0 + 3.0*step);
        ahb_write(ADDR_BEAM_INIT, {22'd0, channel[1:0], 3'd0, beam[4:0]});
        model.beam_init(channel, beam, word);
      end
      wait_sample(channel, 16 + 300*23 + 16 + 64 + LAGS + 20);
      write_config(channel, REG_CH_CTRL, 32'd0);
      plan_last[channel] = sample_index[channel];
      wait_plans_done;
      #(3000.0);

      // A flag still set marks an initialization that came after the start
      window_read(channel, 645, fresh_flags, error);
      if (error) begin
        fail("window read answered ERROR");
      end
      first = 0;
      for (step = 0; step < 24; step = step + 1) begin
        beam = (10 + step) % 32;
        if (fresh_flags[beam]) begin
          model.beam_init(channel, beam, word);
        end else begin
          first = first + 1;
        end
        check_window(channel, 512 + beam*4);
        check_window(channel, 512 + beam*4 + 1);
      end
      $display("[%0t] BEAM_INIT swept across the first dwell of its beam: before the start %0d, after it %0d",
               $time, first, 24 - first);
      if (first == 0 || first == 24) begin
        fail("BEAM_INIT sweep does not span the dwell start");
      end
      check_counters(channel);
      check_beam(channel, 10);
      check_beam(channel, 1);
    end
  endtask

  // CUT RUN
  // The next dwell of a channel that starts at least margin samples from now
  task next_dwell;
    input  integer channel;
    input  integer margin;
    output integer first_sample;
    output integer beam;
    output integer segments;
    integer start;
    begin
      plan_position(channel, first_sample, beam, segments, start);
      while (sample_index[channel] + margin > first_sample) begin
        wait_rise(channel);
        plan_position(channel, first_sample, beam, segments, start);
      end
    end
  endtask

  // The four channels are copies of one partition, so under the same stimulus
  // in their own clock domain they restart in the same number of cycles.
  task restart_alike;
    integer channel;
    begin
      for (channel = 0; channel < 4; channel = channel + 1) begin
        stop_request(channel, 1'b0);
        restart_channel(channel, 0.0);
        wait_running(channel);
      end
      for (channel = 1; channel < 4; channel = channel + 1) begin
        if (restart_cycles[channel] != restart_cycles[0]) begin
          $display("[%0t] channel %0d restarts in %0d cycles, channel 0 in %0d", $time, channel,
                   restart_cycles[channel], restart_cycles[0]);
          fail("channels restart in different numbers of cycles");
        end
      end
    end
  endtask

  // For the same reason a stop requested after 20 cycles of samples leaves
  // the same number derotated in every channel. Samples are held back around
  // both counts, and after the restart exactly 37 are offered once the hold
  // has been released.
  task stop_count_alike;
    integer    channel;
    integer    cycle;
    integer    counted [0:3];
    reg [31:0] derotated_before;
    reg [31:0] derotated_after;
    reg        error;
    begin
      for (channel = 0; channel < 4; channel = channel + 1) begin
        wait_config_sent(channel);
        wait_rise(channel);
        #(DRIVE / 2.0);
        sample_quota[channel] = 0;
        #(1000.0);
        window_read(channel, 640, derotated_before, error);
        if (error) begin
          fail("window read answered ERROR");
        end
        #(1000.0);

        wait_rise(channel);
        #(DRIVE / 2.0);
        sample_quota[channel] = -1;
        repeat (20) wait_rise(channel);
        stop_request(channel, 1'b0);
        sample_quota[channel] = 0;
        wait_rise(channel);
        #(DRIVE);
        stop_req[channel] = 1'b0;
        repeat (8) wait_rise(channel);
        #(DRIVE / 2.0);
        sample_quota[channel] = 37;
        cycle = 0;
        while (stop_ack[channel] && cycle < 200) begin
          wait_fall(channel);
          cycle = cycle + 1;
        end
        if (stop_ack[channel]) begin
          stall("restart never completes");
        end
        wait_running(channel);
        window_read(channel, 640, derotated_after, error);
        if (error) begin
          fail("window read answered ERROR");
        end
        counted[channel] = derotated_after - derotated_before - 37;
        sample_quota[channel] = -1;
      end
      $display("[%0t] samples derotated between a stop request and the hold: %0d %0d %0d %0d",
               $time, counted[0], counted[1], counted[2], counted[3]);
      for (channel = 1; channel < 4; channel = channel + 1) begin
        if (counted[channel] != counted[0]) begin
          fail("channels derotate different numbers of samples over a stop");
        end
      end
    end
  endtask

  // A window read of an idle channel swept across a stop. It is started 12
  // to 65 ns ahead of the stop request, so it reaches the channel in each
  // cycle around the moment the channel sees the stop. A command that arrives once the
  // channel sees it waits until the restart, so no read meets the hold
  // clearing the accumulator pipeline.
  task read_across_stop;
    input integer channel;
    integer    step;
    integer    answered;
    reg [31:0] expected;
    reg [31:0] data;
    reg        error;
    begin
      window_read(channel, 5, expected, error);
      if (error) begin
        fail("window read answered ERROR");
      end
      answered = 0;
      for (step = 0; step < 16; step = step + 1) begin
        wait_rise(channel);
        ahb_start(1'b0, window_address(channel, 5), 32'd0, 3'd2, 1'b0);
        probe_number = ahb_request_count;
        #(12.0 + 3.5*step);
        stop_request(channel, 1'b0);
        probe_finish;
        if (!probe_error) begin
          answered = answered + 1;
          if (probe_data !== expected) begin
            fail("window read cut by a stop returned a wrong word");
          end
        end
        restart_channel(channel, 0.0);
        wait_running(channel);
        window_read(channel, 5, data, error);
        if (error || data !== expected) begin
          fail("first window read after a stop not answered with its own word");
        end
      end
      $display("[%0t] window read of channel %0d swept across a stop: answered %0d, refused %0d",
               $time, channel, answered, 16 - answered);
    end
  endtask

  // Reset a channel while samples flow, then offer it exactly count samples
  task exact_sample_count;
    input integer channel;
    input integer count;
    reg [31:0] samples;
    reg [31:0] cycles;
    reg        error;
    integer    release_rise;
    integer    cycle;
    begin
      wait_rise(channel);
      #(DRIVE / 2.0);
      sample_quota[channel] = 0;
      pulse_channel_reset(channel, 8, 1'b0);
      release_rise = rise_count[channel];
      for (cycle = 0; cycle < 100; cycle = cycle + 1) begin
        wait_fall(channel);
        if (!stop_ack[channel]) begin
          fail("stop_ack fell before any sample was derotated");
        end
      end
      wait_rise(channel);
      #(DRIVE / 2.0);
      sample_quota[channel] = count;
      cycle = 0;
      while (stop_ack[channel] && cycle < 100) begin
        wait_fall(channel);
        cycle = cycle + 1;
      end
      if (stop_ack[channel]) begin
        stall("stop_ack never fell after the samples");
      end
      repeat (40) wait_rise(channel);
      wait_running(channel);
      window_read(channel, 640, samples, error);
      window_read(channel, 649, cycles, error);
      $display("[%0t] channel %0d after its reset: %0d samples derotated of %0d offered, %0d cycles",
               $time, channel, samples, count, cycles);
      if (samples !== count) begin
        fail("samples derotated after a reset differ from those offered");
      end
      if (cycles < count || cycles > rise_count[channel] - release_rise) begin
        fail("gated clock count after a reset out of range");
      end
      sample_quota[channel] = -1;
    end
  endtask

  // Hold the request high on a running clock after the acknowledge
  task long_stop;
    input integer channel;
    input integer hold_cycles;
    reg [31:0] samples_before;
    reg [31:0] cycles_before;
    reg [31:0] samples_after;
    reg [31:0] cycles_after;
    reg        error;
    integer    rise_before;
    integer    open_cycles;
    integer    cycle;
    begin
      rise_before = rise_count[channel];
      window_read(channel, 640, samples_before, error);
      window_read(channel, 649, cycles_before, error);
      stop_request(channel, 1'b0);
      for (cycle = 0; cycle < hold_cycles; cycle = cycle + 1) begin
        wait_fall(channel);
        if (!stop_ack[channel]) begin
          fail("stop_ack fell while stop_req was held high");
        end
      end
      restart_channel(channel, 0.0);
      wait_running(channel);
      window_read(channel, 640, samples_after, error);
      window_read(channel, 649, cycles_after, error);
      open_cycles = rise_count[channel] - rise_before - hold_cycles + 2;
      $display("[%0t] channel %0d stopped for %0d cycles: %0d gated cycles and %0d samples of at most %0d",
               $time, channel, hold_cycles, cycles_after - cycles_before, samples_after - samples_before,
               open_cycles);
      if (cycles_after - cycles_before > open_cycles) begin
        fail("gated clock ran while the channel was stopped");
      end
      if (samples_after - samples_before > open_cycles) begin
        fail("samples taken while the channel was stopped");
      end
    end
  endtask

  // Channels 0 and 2 hop every 300 samples with a detection at every dwell,
  // and channel 3 has one short dwell per superframe.
  task cut_plan;
    integer channel;
    integer index;
    begin
      clear_plans;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        cfg_sf_len[channel]    = 1500;
        sf_len[channel]        = 1500;
        cfg_threshold[channel] = 17'd0;
        cfg_scale[channel]     = 3'd2;
        cfg_gain[channel]      = 4'd1;
        noise_amp[channel]     = 20;
        next_random(ref_sof[channel][31:0]);
        next_random(ref_sof[channel][63:32]);
        next_random(ref_hdr[channel][31:0]);
        next_random(ref_hdr[channel][63:32]);
      end
      // A steep rate makes the NCO's starting frequency differ from one
      // dwell to the next, so a dwell without its own prediction shows.
      for (channel = 0; channel < 4; channel = channel + 2) begin
        for (index = 0; index < 5; index = index + 1) begin
          set_plan(channel, index, 16 + 300*index, 6, 1);
        end
        make_beam(channel, 6, 16, 1, 0, 0, 0, 0);
        make_beam(channel, 20, 16, 1, 0, 0, 0, 0);
        cfg_gain[channel] = 4'd6;
        beam_word[channel*32 + 6][47:32] = 16'h6000;
      end

      set_plan(3, 0, 200, 9, 1);
      make_beam(3, 9, 200, 1, 0, 0, 0, 0);
    end
  endtask

  // Disable a channel between two short dwells
  task disable_between;
    input integer channel;
    integer first_sample;
    integer beam;
    integer segments;
    begin
      next_dwell(channel, 0, first_sample, beam, segments);
      wait_sample(channel, first_sample + 16 + 64*segments + LAGS + 20);
      write_config(channel, REG_CH_CTRL, 32'd0);
      plan_last[channel] = sample_index[channel];
      while (plan_active[channel]) begin
        wait_rise(channel);
      end
      end_epoch(channel);
      #(3000.0);
    end
  endtask

  task run_cut;
    integer    step;
    integer    channel;
    integer    first_sample;
    integer    beam;
    integer    segments;
    reg [63:0] word;
    begin
      restart_alike;
      stop_count_alike;
      read_across_stop(0);
      exact_sample_count(2, 37);
      long_stop(2, 1200);

      cut_plan;
      start_traffic(4'b1101);
      for (channel = 0; channel < 4; channel = channel + 2) begin
        init_beam(channel, 20, beam_word[channel*32 + 20]);
      end

      // BEAM_INIT of another beam swept in 3 ns steps across the dwell starts
      // of channels 2 and 0, each time with a new word. The commands arrive
      // from 6 cycles before the start to 7 after it, so some meet the state
      // reads and the commit of the prediction, which take the port first.
      // The log is emptied every eight steps so that it never fills.
      for (step = 0; step < 64; step = step + 1) begin
        channel = (step % 2) ? 0 : 2;
        next_random(word[31:0]);
        next_random(word[63:32]);
        write_config(channel, REG_INIT_LO, word[31:0]);
        write_config(channel, REG_INIT_HI, word[63:32]);
        wait_config_sent(channel);
        next_dwell(channel, 70, first_sample, beam, segments);
        wait_sample(channel, first_sample - 15);
        #(1.0 + 3.0*(step / 2));
        ahb_write(ADDR_BEAM_INIT, {22'd0, channel[1:0], 3'd0, 5'd20});
        model.beam_init(channel, 20, word);
        check_window(channel, 512 + 20*4);
        check_window(channel, 512 + 20*4 + 1);
        if (step % 8 == 7) begin
          clear_log;
        end
      end
      disable_between(0);
      next_dwell(2, 0, first_sample, beam, segments);
      wait_sample(2, first_sample + 16 + 64*segments + LAGS + 40);
      check_log;

      // channel 3 reset swept across the beats of its report
      for (step = 0; step < 30; step = step + 1) begin
        next_dwell(3, 0, first_sample, beam, segments);
        wait_sample(3, first_sample + 16 + 64*segments);
        #(40.0 + 20.0*step);
        pulse_channel_reset(3, 8, 1'b0);
        wait_running(3);
        check_window(3, 648);
        check_log;
        rejoin(3);
      end

      disable_between(2);
      disable_between(3);
      check_reports_done;
      check_counters(0);
      check_counters(2);
      check_counters(3);
      check_beam(0, 6);
      check_beam(0, 20);
      check_beam(2, 6);
      check_beam(2, 20);
      check_beam(3, 9);
    end
  endtask

  // GUARD TAIL RUN
  // Dwell A of beam a is followed back-to-back by dwell B of beam b. The lags
  // of A's last segment reach into B's guard, where beam b is already strong
  // from tail samples after A, while beam a arrives at its own lag. B's guard
  // samples follow A's header chips and A's Doppler, so A's lag 15 adds them
  // coherently, which is the worst that beam b can do to A.
  task run_guard_tail;
    integer    channel;
    integer    beam_a;
    integer    beam_b;
    integer    lag_a;
    integer    tail;
    integer    start_a;
    integer    start_b;
    integer    segments_a;
    reg [63:0] word;
    reg [31:0] rate;
    reg [31:0] frequency;
    begin
      clear_plans;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        cfg_sf_len[channel]    = 900;
        sf_len[channel]        = 900;
        cfg_threshold[channel] = 17'd700;
        cfg_scale[channel]     = 3'd2;
        cfg_gain[channel]      = 4'd2;
        noise_amp[channel]     = 16;
        next_random(ref_sof[channel][31:0]);
        next_random(ref_sof[channel][63:32]);
        next_random(ref_hdr[channel][31:0]);
        next_random(ref_hdr[channel][63:32]);
        lag_a      = (channel == 0) ? 0 : (channel == 1) ? 2 : (channel == 2) ? 5 : 3;
        tail       = (channel == 0) ? 0 : (channel == 1) ? 5 : (channel == 2) ? 9 : 14;
        beam_a     = 4 + 5*channel;
        beam_b     = 6 + 5*channel;
        start_a    = 40 + 8*channel;
        segments_a = 4 + channel % 2;
        start_b    = start_a + 16 + 64*segments_a;
        set_plan(channel, 0, start_a, beam_a, segments_a);
        set_plan(channel, 1, start_b, beam_b, 4);
        make_beam(channel, beam_a, start_a, segments_a, lag_a, 20, 0, 1000);
        make_beam(channel, beam_b, start_b, 4, tail, 100, 0, 1000);
        word      = beam_word[channel*32 + beam_a];
        rate      = {{16{word[47]}}, word[47:32]};
        frequency = word[31:0] + rate * (start_a + 16);
        add_pattern_burst(channel, start_b + tail, 16, start_a + 16, 100, {word[59:53], 25'd0}, frequency,
                          ref_hdr[channel], 49 + tail, 0, 1000);
        expected_lag[channel*32 + beam_a] = lag_a;
        expected_lag[channel*32 + beam_b] = tail;
        $display("[%0t] channel %0d: beam %0d at lag %0d, then beam %0d strong from %0d samples after its last segment",
                 $time, channel, beam_a, lag_a, beam_b, tail);
      end
      start_traffic(4'b1111);
      for (channel = 1; channel <= 5; channel = channel + 1) begin
        wait_sample(0, channel*sf_len[0] - 100);
        check_log;
      end
      quiesce_all;
      check_reports_done;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        check_counters(channel);
        check_beam(channel, plan_beam[channel*MAX_PLAN]);
        check_beam(channel, plan_beam[channel*MAX_PLAN + 1]);
        beam_a = plan_beam[channel*MAX_PLAN];
        beam_b = plan_beam[channel*MAX_PLAN + 1];
        $display("[%0t] channel %0d: %0d reports of beam %0d at lag %0d, %0d reports of beam %0d at lag %0d",
                 $time, channel, lag_reports[channel*32 + beam_a], beam_a, expected_lag[channel*32 + beam_a],
                 lag_reports[channel*32 + beam_b], beam_b, expected_lag[channel*32 + beam_b]);
        if (lag_reports[channel*32 + beam_a] < 4 || lag_reports[channel*32 + beam_b] < 4) begin
          fail("guard tail: fewer reports than dwells");
        end
      end
    end
  endtask

  // SHORT DWELL RUN
  // Each 4-segment dwell is followed by a 1-segment dwell of another beam
  // that starts 0 to 6 samples after its last sample. The short dwell's last
  // segment then starts while the lags of the first are still in the detector.
  // Channel 3 sets THRESHOLD between the two dwells' peaks, so its short
  // dwells must never report and their own threshold decides the outcome.
  // The long dwell peaks near 2,400 and the short one near 250 a dwell,
  // which stays below 1,600 even when four undetected dwells add up.
  // Channels 0 to 2 keep THRESHOLD 0 and between them cover every gap.
  localparam [16:0] SHORT_DWELL_THRESHOLD = 17'd1600;

  task run_short_dwell;
    integer channel;
    integer pair;
    integer gap;
    integer start_a;
    integer start_b;
    integer beam_a;
    integer beam_b;
    integer lag_a;
    integer lag_b;
    integer amp_a;
    integer amp_b;
    integer superframe_index;
    begin
      clear_plans;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        cfg_sf_len[channel]    = 2000;
        sf_len[channel]        = 2000;
        cfg_threshold[channel] = (channel == 3) ? SHORT_DWELL_THRESHOLD : 17'd0;
        amp_a                  = (channel == 3) ? 40 : 24;
        amp_b                  = (channel == 3) ? 12 : 60;
        cfg_scale[channel]     = 3'd2;
        cfg_gain[channel]      = 4'd2;
        noise_amp[channel]     = 20;
        next_random(ref_sof[channel][31:0]);
        next_random(ref_sof[channel][63:32]);
        next_random(ref_hdr[channel][31:0]);
        next_random(ref_hdr[channel][63:32]);
        for (pair = 0; pair < 3; pair = pair + 1) begin
          gap     = (3*channel + pair) % 7;
          start_a = 40 + 640*pair;
          start_b = start_a + 16 + 64*4 + gap;
          beam_a  = 10*pair + channel;
          beam_b  = beam_a + 5;
          lag_a   = (channel + 3*pair) % LAGS;
          lag_b   = (lag_a + LAGS/2) % LAGS;
          set_plan(channel, 2*pair, start_a, beam_a, 4);
          set_plan(channel, 2*pair + 1, start_b, beam_b, 1);
          make_beam(channel, beam_a, start_a, 4, lag_a, amp_a, 0, 1000);
          make_beam(channel, beam_b, start_b, 1, lag_b, amp_b, 0, 1000);
          expected_lag[channel*32 + beam_a] = lag_a;
          expected_lag[channel*32 + beam_b] = lag_b;
          $display("[%0t] channel %0d: beam %0d at lag %0d from sample %0d, then beam %0d at lag %0d from sample %0d, %0d after its end",
                   $time, channel, beam_a, lag_a, start_a, beam_b, lag_b, start_b, gap);
        end
      end
      start_traffic(4'b1111);
      for (superframe_index = 1; superframe_index <= 3; superframe_index = superframe_index + 1) begin
        wait_sample(0, superframe_index*sf_len[0] - 60);
        check_log;
      end
      quiesce_all;
      check_reports_done;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        check_counters(channel);
        for (pair = 0; pair < 6; pair = pair + 1) begin
          check_beam(channel, plan_beam[channel*MAX_PLAN + pair]);
        end
      end

      // Reports per beam
      for (channel = 0; channel < 4; channel = channel + 1) begin
        for (pair = 0; pair < 3; pair = pair + 1) begin
          beam_a = plan_beam[channel*MAX_PLAN + 2*pair];
          beam_b = plan_beam[channel*MAX_PLAN + 2*pair + 1];
          $display("[%0t] channel %0d: %0d reports of beam %0d, %0d reports of beam %0d",
                   $time, channel, lag_reports[channel*32 + beam_a], beam_a, lag_reports[channel*32 + beam_b], beam_b);
          if (lag_reports[channel*32 + beam_a] < 3) begin
            fail("short dwell: a 4-segment dwell went unreported");
          end
          if (cfg_threshold[channel] == 17'd0 && lag_reports[channel*32 + beam_b] < 3) begin
            fail("short dwell: a 1-segment dwell at THRESHOLD 0 went unreported");
          end
          if (cfg_threshold[channel] != 17'd0 && lag_reports[channel*32 + beam_b] != 0) begin
            fail("short dwell: a 1-segment dwell below THRESHOLD was reported");
          end
        end
      end
    end
  endtask

  // LATE REPLY RUN
  // A window read of channel 1 is cut by a stop or by fab_rst_n, and the
  // channel may still answer it once it runs again. The next read must get
  // its own word, never the cut read's.
  integer stale_replies;

  task check_own_word;
    input integer    channel;
    input integer    word;
    input [31:0]     data;
    input            error;
    input [8*16-1:0] cut_by;
    input integer    offset;
    reg [32:0] expected;
    begin
      expected = model.window_word(channel, word);
      if (error || data !== expected[31:0]) begin
        $display("[%0t] channel %0d word %0d read 0x%08h with %0s, model 0x%08h, after a read cut by %0s at offset %0d",
                 $time, channel, word, data, error ? "ERROR" : "OKAY", expected[31:0], cut_by, offset);
        if (!error && data === LAGS) begin
          stale_replies = stale_replies + 1;
          fail("window read returned the reply of a cut read");
        end else begin
          fail("window read after a cut read differs from the model");
        end
      end
    end
  endtask

  task run_late_reply;
    integer    offset;
    integer    pause;
    integer    step;
    integer    number;
    integer    attempts;
    integer    channel;
    reg [31:0] data;
    reg        error;
    begin
      stale_replies = 0;

      // Read cut by a stop, new read 8 cycles after the restart. The second
      // pass pauses ch_clk1 while the channel is stopped, which moves its
      // edges against fab_clk for the rest of the sweep.
      for (step = 0; step < 60; step = step + 1) begin
        offset = 1 + step % 30;
        pause  = (step < 30) ? 0 : 1 + step % 7;
        @(posedge fab_clk);
        #(DRIVE);
        ahb_start(1'b0, window_address(1, 648), 32'd0, 3'd2, 1'b1);
        number = ahb_request_count;
        repeat (offset) @(posedge fab_clk);
        stop_request(1, 1'b0);
        ahb_finish(number, data, error);
        if (!error && data !== LAGS) begin
          fail("window read cut by a stop returned a wrong word");
        end
        restart_channel(1, pause);
        repeat (8) @(posedge fab_clk);
        #(DRIVE);
        ahb_request(1'b0, window_address(1, 641), 32'd0, 3'd2, 1'b1, data, error);
        check_own_word(1, 641, data, error, "a stop", offset);
        wait_config_sent(1);
      end

      // first window read after fab_rst_n, cut by the next fab_rst_n
      for (step = 0; step < 30; step = step + 1) begin
        offset = 3 + step % 6;
        pulse_fabric_reset(8);
        for (channel = 0; channel < 4; channel = channel + 1) begin
          wait_running(channel);
        end
        wait_drops;
        @(posedge fab_clk);
        #(DRIVE);
        ahb_start(1'b0, window_address(1, 648), 32'd0, 3'd2, 1'b1);
        number = ahb_request_count;
        repeat (offset) @(posedge fab_clk);
        #(DRIVE);
        start_fabric_reset(8);
        ahb_finish(number, data, error);
        wait_resets;
        error    = 1'b1;
        attempts = 0;
        while (error && attempts < 100) begin
          window_read(1, 641, data, error);
          attempts = attempts + 1;
        end
        check_own_word(1, 641, data, error, "fab_rst_n", offset);
      end
      $display("[%0t] late reply: %0d of 90 reads after a cut read returned the cut read's word", $time, stale_replies);
    end
  endtask

  // INIT AT RISE RUN
  // A BEAM_INIT refused with ERROR while a channel's run state is low is
  // written again until it ends OKAY. A try whose run-state check falls in
  // the cycle in which the run state rises comes before the replay is marked,
  // and the beam must still get the INIT words that the replay carries. The
  // run state rises at the second fab_clk edge after chN_stop_ack falls, so a
  // try meets that cycle when the fall lies in its address phase. The tries
  // are placed from the fall measured in the round before, so that most
  // rounds meet it whatever the clock phases.
  localparam INIT_TRY_LIMIT = 40;

  real    fab_edge;              // last rising edge of fab_clk
  real    rise_from     [0:3];   // the run state rises at the second fab_clk edge after this
  real    restart_delay [0:1];   // from the release of ch_rst_n or stop_req to the fall of stop_ack
  integer init_rounds   [0:4];
  integer init_met      [0:4];

  always @(posedge fab_clk) begin
    fab_edge = $realtime;
  end

  genvar ga;
  generate
    for (ga = 0; ga < 4; ga = ga + 1) begin : ack_watch
      always @(negedge stop_ack[ga]) begin
        rise_from[ga] = $realtime;
      end
    end
  endgenerate

  function [8*48-1:0] init_case;
    input integer kind;
    begin
      case (kind)
        0:       init_case = "ch_rst_n";
        1:       init_case = "a stop";
        2:       init_case = "fab_rst_n";
        3:       init_case = "fab_rst_n while stopped";
        default: init_case = "fab_rst_n while stopped, INIT written again";
      endcase
    end
  endfunction

  // Edges to wait before the first try, so that a later try has its address
  // phase shift cycles after the cycle in which stop_ack is due to fall. A
  // refused try takes five cycles, so tries are gap + 5 cycles apart. With no
  // delay measured yet the first try starts at the next edge.
  function integer aimed_wait;
    input real    origin;
    input real    delay;
    input integer gap;
    input integer shift;
    integer cycles;
    begin
      cycles = 1;
      if (delay > 0.0) begin
        cycles = $rtoi((origin + delay - fab_edge) / FAB_PERIOD) + shift;
      end
      if (cycles < 1) begin
        cycles = 1;
      end
      aimed_wait = (cycles - 1) % (gap + 5) + 1;
    end
  endfunction

  // BEAM_INIT after first_wait edges, or in this cycle at 0, and again gap
  // idle cycles after every ERROR
  task init_tries;
    input  integer channel;
    input  integer beam;
    input  integer first_wait;
    input  integer gap;
    output integer tries;
    output integer met;
    output         refused;
    reg [31:0] data;
    real       address_edge;
    begin
      tries   = 0;
      met     = 0;
      refused = 1'b1;
      if (first_wait > 0) begin
        repeat (first_wait) @(posedge fab_clk);
        #(DRIVE);
      end
      while (refused && tries < INIT_TRY_LIMIT) begin
        if (tries > 0) begin
          repeat (gap + 1) @(posedge fab_clk);
          #(DRIVE);
        end
        address_edge = fab_edge;
        ahb_request(1'b1, ADDR_BEAM_INIT, {22'd0, channel[1:0], 3'd0, beam[4:0]}, 3'd2, 1'b1, data, refused);
        tries = tries + 1;
        if (rise_from[channel] >= address_edge && rise_from[channel] < address_edge + FAB_PERIOD) begin
          met = met + 1;
        end
      end
    end
  endtask

  // Random INIT words with both halves nonzero, written and sent
  task write_init_words;
    input  integer channel;
    output [63:0]  word;
    begin
      next_random(word[31:0]);
      next_random(word[63:32]);
      word = word | 64'h0000_0001_0000_0001;
      write_config(channel, REG_INIT_LO, word[31:0]);
      write_config(channel, REG_INIT_HI, word[63:32]);
      wait_config_sent(channel);
    end
  endtask

  task release_stop;
    input  integer channel;
    output real    origin;
    begin
      wait_rise(channel);
      origin = rise_time[channel];
      #(DRIVE);
      stop_req[channel] = 1'b0;
    end
  endtask

  // Both state words of the beam against {INIT_HI, INIT_LO} and the model
  task check_init_round;
    input integer kind;
    input integer channel;
    input integer beam;
    input [63:0]  word;
    input integer gap;
    input integer tries;
    input integer met;
    input         refused;
    integer    index;
    reg [31:0] data;
    reg [31:0] half;
    reg        error;
    reg [32:0] expected;
    begin
      init_rounds[kind] = init_rounds[kind] + 1;
      init_met[kind]    = init_met[kind] + met;
      $display("[%0t] after %0s: channel %0d beam %0d, tries %0d cycles apart, %0s after %0d, %0d at the rise",
               $time, init_case(kind), channel, beam, gap, refused ? "refused" : "OKAY", tries, met);
      if (refused) begin
        fail("BEAM_INIT refused after the run state rose");
      end else begin
        model.beam_init(channel, beam, word);
        for (index = 0; index < 4; index = index + 1) begin
          window_read(channel, 512 + 4*beam + index, data, error);
          expected = model.window_word(channel, 512 + 4*beam + index);
          half     = index[0] ? word[63:32] : word[31:0];
          words_compared = words_compared + 1;
          if (error || data !== half || !expected[32] || data !== expected[31:0]) begin
            $display("[%0t] channel %0d window word %0d read 0x%08h with %0s, INIT 0x%08h, model 0x%08h", $time,
                     channel, 512 + 4*beam + index, data, error ? "ERROR" : "OKAY", half, expected[31:0]);
            fail("beam state after a BEAM_INIT retried across the run state's rise");
          end
        end
        check_window(channel, 645);
        check_window(channel, 646);
      end
    end
  endtask

  task run_init_at_rise;
    integer    kind;
    integer    round;
    integer    channel;
    integer    beam;
    integer    gap;
    integer    shift;
    integer    first_wait;
    integer    tries;
    integer    met;
    integer    total;
    reg        refused;
    real       origin;
    reg [63:0] word;
    reg [63:0] old_word;
    reg [63:0] draw;
    begin
      for (kind = 0; kind < 5; kind = kind + 1) begin
        init_rounds[kind] = 0;
        init_met[kind]    = 0;
      end
      restart_delay[0] = 0.0;
      restart_delay[1] = 0.0;

      // ch_rst_n of a running channel, whose copy of the INIT words is then 0
      for (round = 0; round < 16; round = round + 1) begin
        channel = round % 4;
        beam    = (7*round + 3) % 32;
        gap     = round % 4;
        shift   = (round < 8) ? 0 : (round < 12) ? -1 : 1;
        write_init_words(channel, word);
        pulse_channel_reset(channel, 8, 1'b0);
        origin     = rise_time[channel];
        first_wait = aimed_wait(origin, restart_delay[0], gap, shift);
        init_tries(channel, beam, first_wait, gap, tries, met, refused);
        restart_delay[0] = rise_from[channel] - origin;
        check_init_round(0, channel, beam, word, gap, tries, met, refused);
      end

      // A stop 1 to 6 cycles after a write of INIT_HI cuts the group that
      // carries it, so the channel keeps the old INIT_HI until the replay.
      for (round = 0; round < 16; round = round + 1) begin
        channel = (round + 1) % 4;
        beam    = (5*round + 11) % 32;
        gap     = round % 4;
        shift   = (round < 8) ? 0 : (round < 12) ? -1 : 1;
        write_init_words(channel, old_word);
        next_random(draw[31:0]);
        word = {old_word[63:32] ^ (draw[31:0] | 32'd1), old_word[31:0]};
        write_config(channel, REG_INIT_HI, word[63:32]);
        repeat (1 + round % 6) @(posedge fab_clk);
        stop_request(channel, 1'b0);
        repeat (10 + (37*round) % 91) wait_rise(channel);
        release_stop(channel, origin);
        first_wait = aimed_wait(origin, restart_delay[1], gap, shift);
        init_tries(channel, beam, first_wait, gap, tries, met, refused);
        restart_delay[1] = rise_from[channel] - origin;
        check_init_round(1, channel, beam, word, gap, tries, met, refused);
      end

      // A BEAM_INIT in the first cycle after fab_rst_n has its check in the
      // cycle in which every run state rises. The master copy is back at its
      // reset values, so the beam must read 0, while the channel still holds
      // the INIT words sent before the reset. STATUS shows them sent once
      // the last beat has left, and a reset can still cut its handshake, so a
      // window read behind them makes sure that they have arrived.
      for (round = 0; round < 8; round = round + 1) begin
        channel = round % 4;
        beam    = (3*round + 20) % 32;
        shift   = (round < 4) ? 0 : 1 + round % 2;
        write_init_words(channel, old_word);
        check_window(channel, 648);
        fabric_reset_probe = 1'b0;
        pulse_fabric_reset(8);
        fabric_reset_probe = 1'b1;
        rise_from[channel] = $realtime;
        init_tries(channel, beam, shift, 0, tries, met, refused);
        check_init_round(2, channel, beam, 64'd0, 0, tries, met, refused);
        expect_read(config_address(channel, REG_INIT_LO), 32'd0);
        expect_read(config_address(channel, REG_INIT_HI), 32'd0);
      end

      // A channel stopped across fab_rst_n restarts with the master copy at
      // its reset values, or with new INIT words written while it was stopped.
      // Those writes mark the registers, which holds back a BEAM_INIT at the
      // rise in any case.
      for (round = 0; round < 8; round = round + 1) begin
        kind    = (round < 4) ? 3 : 4;
        channel = (round + 2) % 4;
        beam    = (9*round + 6) % 32;
        gap     = round % 4;
        write_init_words(channel, old_word);
        check_window(channel, 648);
        stop_request(channel, 1'b0);
        pulse_fabric_reset(8);
        word = 64'd0;
        if (kind == 4) begin
          next_random(draw[31:0]);
          next_random(draw[63:32]);
          word = old_word ^ (draw | 64'h0000_0001_0000_0001);
          write_config(channel, REG_INIT_LO, word[31:0]);
          write_config(channel, REG_INIT_HI, word[63:32]);
        end
        repeat (10 + (23*round) % 91) wait_rise(channel);
        release_stop(channel, origin);
        first_wait = aimed_wait(origin, restart_delay[1], gap, 0);
        init_tries(channel, beam, first_wait, gap, tries, met, refused);
        restart_delay[1] = rise_from[channel] - origin;
        check_init_round(kind, channel, beam, word, gap, tries, met, refused);
      end

      total = 0;
      for (kind = 0; kind < 5; kind = kind + 1) begin
        $display("[%0t] after %0s: %0d of %0d rounds had a try whose run-state check met the rise",
                 $time, init_case(kind), init_met[kind], init_rounds[kind]);
        if (init_met[kind] == 0) begin
          fail("bench: no BEAM_INIT try met the run state's rise");
        end
        total = total + init_met[kind];
      end
      $display("[%0t] init at rise: %0d BEAM_INIT tries met the cycle in which the run state rose, %0d of them with no register marked",
               $time, total, total - init_met[4]);
    end
  endtask

  // PLAN CHANGE RUN
  // Every dwell detects, so the log lists every dwell start. Beams of a plan
  // that was replaced are forbidden in the log once its last dwell is logged.
  task report_drop_check;
    input integer channel;
    integer beam;
    integer count;
    begin
      count = 0;
      for (beam = 0; beam < 32; beam = beam + 1) begin
        if (forbidden_beams[channel][beam]) begin
          count = count + 1;
        end
      end
      $display("[%0t] channel %0d: no dwell of beam %0d at %0d (the descriptor dropped) nor of the %0d beams of replaced plans started",
               $time, channel, dropped_beam[channel], dropped_start[channel], count);
    end
  endtask

  task run_plan_change;
    integer    channel;
    integer    index;
    integer    beam;
    integer    held_start;
    integer    drop_seen;
    integer    enable_sample [0:3];
    integer    base;
    begin
      standard_plan(1400);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        cfg_threshold[channel] = 17'd0;
        for (index = 0; index < 3; index = index + 1) begin
          beam = (channel*7 + index*9 + 19) % 32;
          set_next_plan(channel, index, (index == 0) ? 16 : (index == 1) ? 400 : 700, beam, (index == 1) ? 4 : 5);
          make_beam(channel, beam, 0, 1, 0, 0, 0, 0);
          init_beam(channel, beam, beam_word[channel*32 + beam]);
        end
        for (index = 0; index < 3; index = index + 1) begin
          beam = (channel*7 + index*9 + 8) % 32;
          make_beam(channel, beam, 0, 1, 0, 0, 0, 0);
        end
      end
      for (index = 0; index < 3; index = index + 1) begin
        beam = (2*7 + index*9 + 8) % 32;
        init_beam(2, beam, beam_word[2*32 + beam]);
      end
      start_traffic(4'b1111);

      // SEQ_ENABLE cleared inside the second dwell, while the third is held
      held_start = sf_len[0] + plan_start[2];
      wait_sample(0, sf_len[0] + plan_start[1] + 40);
      check_log;
      wait_sample(0, sf_len[0] + plan_start[1] + 60);
      ahb_write(ADDR_CTRL, 32'd0);
      wait_drops;
      drop_seen = sample_index[0];
      if (drop_seen > held_start - 40) begin
        fail("bench: DROP placement missed");
      end
      for (channel = 0; channel < 4; channel = channel + 1) begin
        drop_held(channel);
      end
      write_table_from(1'b1);

      // SEQ_ENABLE set again just before the held start, so the new plan's
      // first descriptor arrives after it
      wait_sample(0, held_start - 9);
      ahb_write(ADDR_CTRL, 32'd1);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        enable_sample[channel] = sample_index[channel];
      end
      $display("[%0t] DROP delivered by sample %0d; SEQ_ENABLE set again at samples %0d %0d %0d %0d; held start %0d",
               $time, drop_seen, enable_sample[0], enable_sample[1], enable_sample[2], enable_sample[3], held_start);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (enable_sample[channel] >= held_start - 2 || enable_sample[channel] < held_start - 12) begin
          fail("bench: SEQ_ENABLE placement missed");
        end
      end
      for (channel = 0; channel < 4; channel = channel + 1) begin
        while (plan_active[channel]) begin
          wait_rise(channel);
        end
        install_next_plan(channel, 2);
      end
      wait_sample(0, 2*sf_len[0] - 100);
      check_log;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        forbid_dropped(channel);
        for (index = 0; index < 4; index = index + 1) begin
          forbidden_beams[channel][(channel*7 + index*9 + 3) % 32] = 1'b1;
        end
      end
      wait_sample(0, 3*sf_len[0] - 100);
      check_log;

      // Channel 2 alone: stopped with the next descriptor on its way, the
      // table rewritten while it is stopped, then restarted
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (channel != 2) begin
          quiesce_channel(channel);
        end
      end
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (channel != 2) begin
          while (plan_active[channel]) begin
            wait_rise(channel);
          end
          end_epoch(channel);
        end
      end
      base = (sample_index[2] / sf_len[2] + 1) * sf_len[2];
      wait_sample(2, base + plan_start[2*MAX_PLAN + 1] + 22);
      stop_request(2, 1'b0);
      check_log;
      for (index = 0; index < 3; index = index + 1) begin
        forbidden_beams[2][plan_beam[2*MAX_PLAN + index]] = 1'b1;
      end
      ahb_write(ADDR_CTRL, 32'd0);
      wait_drops;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        next_len[channel] = 0;
      end
      for (index = 0; index < 3; index = index + 1) begin
        set_next_plan(2, index, (index == 0) ? 100 : (index == 1) ? 500 : 800, (2*7 + index*9 + 8) % 32,
                      (index == 2) ? 6 : 4);
      end
      write_table_from(1'b1);
      ahb_write(ADDR_CTRL, 32'd1);
      restart_channel(2, 500.0);
      wait_running(2);
      install_next_plan(2, 0);
      rejoin(2);
      wait_sample(2, 2*sf_len[2] + 100);
      check_log;

      quiesce_all;
      check_reports_done;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        check_counters(channel);
        report_drop_check(channel);
      end
      for (index = 0; index < 3; index = index + 1) begin
        check_beam(0, next_beam[index]);
        check_beam(2, next_beam[2*MAX_PLAN + index]);
      end
    end
  endtask

  // DRIFT RUN
  // Channels 0 and 2 run 300 ppm fast and channels 1 and 3 300 ppm slow
  // against the superframe pulse for the first half of the run, and the
  // offsets change sign at its middle pulse, so that a tracked channel needs
  // repeats in one half and skips in the other. Channels 0 and 1 track the
  // pulse, and 2 and 3 do not. Real time belongs to the pulse: a hop lies its
  // start sample, counted in nominal sample periods, after the pulse, plus the
  // mark's latency into a channel. That latency (two fab_clk edges, then one
  // and a half ch_clk cycles on average through the synchronizer) was absorbed
  // at alignment. The signals are placed in real time, each beam at a lag of
  // its own, so a report's peak lag gives its dwell's start error. Totals are
  // not compared with the model here, because the corrections depend on the
  // clock phase at which each mark lands.
  localparam DRIFT_SUPERFRAMES = 20;
  localparam DRIFT_SF_LEN      = 4000;
  localparam DRIFT_DWELLS      = 3;
  localparam DRIFT_NONE        = 999;
  localparam DRIFT_LIMIT       = 8;       // start error allowed by the specification
  localparam DRIFT_PPM         = 300.0;
  localparam DRIFT_DEAD_BAND   = 2.0;     // measured error left uncorrected
  localparam DRIFT_MEASURE     = 2.375;   // pulse on fab_clk (1.375) and synchronizer (1), in samples

  localparam WORD_TRACKING    = 650;   // error 7:0, correction steps 15:8, marks out of range 23:16

  real      drift_pulse [0:DRIFT_SUPERFRAMES+1];   // drive times of the pulses
  real      drift_latency;
  integer   drift_lag     [0:3];
  integer   drift_start   [0:DRIFT_DWELLS-1];
  integer   drift_segments;
  integer   drift_error   [0:4*DRIFT_DWELLS*(DRIFT_SUPERFRAMES+1)-1];
  integer   drift_mark    [0:2*(DRIFT_SUPERFRAMES+1)-1];   // error measured at each mark of a tracked channel
  integer   drift_steps   [0:2*(DRIFT_SUPERFRAMES+1)-1];   // correction steps taken after it
  event     drift_pulse_event;

  function [15:0] drift_sample;
    input integer channel;
    integer    superframe;
    integer    position;
    integer    dwell;
    integer    offset;
    integer    value_i;
    integer    value_q;
    integer    index;
    reg [15:0] noise;
    reg [63:0] reference;
    begin
      // real position of a sample driven now
      superframe = -1;
      position   = -1;
      for (index = 0; index <= DRIFT_SUPERFRAMES; index = index + 1) begin
        if ($realtime >= drift_pulse[index] + drift_latency - CH_PERIOD / 2.0) begin
          superframe = index;
        end
      end
      if (superframe >= 0) begin
        position = $rtoi(($realtime - drift_pulse[superframe] - drift_latency) / CH_PERIOD + 0.5);
      end
      noise   = noise_pair(channel, driven_valid[channel], noise_amp[channel]);
      value_i = $signed(noise[7:0]);
      value_q = $signed(noise[15:8]);
      for (dwell = 0; dwell < DRIFT_DWELLS; dwell = dwell + 1) begin
        offset = position - drift_start[dwell] - 16 - drift_lag[channel];
        if (superframe >= 0 && offset >= 0 && offset < 64*drift_segments) begin
          reference = (offset < 64) ? ref_sof[channel] : ref_hdr[channel];
          value_i   = reference[offset % 64] ? value_i - 32 : value_i + 32;
        end
      end
      if (value_i > 127) value_i = 127;
      if (value_i < -128) value_i = -128;
      drift_sample = {value_q[7:0], value_i[7:0]};
    end
  endfunction

  // Cyclic autocorrelation of a chip sequence at one shift
  function integer shifted_correlation;
    input [63:0]  chips;
    input integer shift;
    integer position;
    begin
      shifted_correlation = 0;
      for (position = 0; position < 64; position = position + 1) begin
        shifted_correlation = shifted_correlation + ((chips[position] == chips[(position + shift) % 64]) ? 1 : -1);
      end
    end
  endfunction

  // Largest cyclic autocorrelation of a chip sequence off its peak
  function integer sidelobe;
    input [63:0] chips;
    integer shift;
    integer sum;
    begin
      sidelobe = 0;
      for (shift = 1; shift < 64; shift = shift + 1) begin
        sum = shifted_correlation(chips, shift);
        if (sum > sidelobe) sidelobe = sum;
        if (-sum > sidelobe) sidelobe = -sum;
      end
    end
  endfunction

  always begin : drift_pulser
    integer index;
    @(drift_pulse_event);
    for (index = 0; index <= DRIFT_SUPERFRAMES; index = index + 1) begin
      #(drift_pulse[index] - $realtime);
      superframe_pulse = 1'b1;
      pulses_sent      = pulses_sent + 1;
      repeat (4) @(posedge fab_clk);
      #(DRIVE);
      superframe_pulse = 1'b0;
    end
  end

  // Reports of one superframe, read in its gap, then the log is cleared
  task drift_collect;
    input integer superframe;
    reg [31:0] count;
    reg [31:0] low;
    reg [31:0] high;
    reg [63:0] entry;
    integer    position;
    integer    channel;
    integer    dwell;
    integer    found;
    integer    slot;
    begin
      ahb_read(ADDR_LOG_COUNT, count);
      for (position = 0; position < count; position = position + 1) begin
        ahb_read(16'h2000 + 8*position, low);
        ahb_read(16'h2004 + 8*position, high);
        entry   = {high, low};
        channel = entry[48:47];
        found   = -1;
        for (dwell = 0; dwell < DRIFT_DWELLS; dwell = dwell + 1) begin
          if (entry[19:0] == drift_start[dwell]) begin
            found = dwell;
          end
        end
        if (found < 0 || entry[24:20] != 3*channel + found + 1 || entry[62:49] != superframe + 1) begin
          $display("[%0t] superframe %0d: channel %0d start %0d beam %0d lag %0d stamp %0d", $time,
                   superframe, channel, entry[19:0], entry[24:20], entry[29:25], entry[62:49]);
          fail("drift: report of no planned dwell");
        end else begin
          slot = (channel*(DRIFT_SUPERFRAMES + 1) + superframe)*DRIFT_DWELLS + found;
          if (drift_error[slot] != DRIFT_NONE) begin
            fail("drift: two reports of one dwell");
          end
          drift_error[slot] = drift_lag[channel] - entry[29:25];
          reports_logged    = reports_logged + 1;
        end
      end
      ahb_write(ADDR_LOG_CLEAR, 32'd0);
    end
  endtask

  // Sign of a channel's clock offset in one half of the run, + for fast
  function integer drift_sign;
    input integer channel;
    input integer half;
    begin
      drift_sign = ((channel % 2) == half) ? 1 : -1;
    end
  endfunction

  task run_drift;
    integer    channel;
    integer    dwell;
    integer    superframe;
    integer    slot;
    integer    outside;
    integer    largest;
    integer    missing;
    integer    first_out;
    integer    last_out;
    integer    rises_before [0:3];
    real       times_before [0:3];
    integer    rises_middle [0:3];
    real       times_middle [0:3];
    real       measured;
    real       before_ppm;
    real       after_ppm;
    real       first_edge;
    integer    edge_count;
    integer    sidelobe_count;
    integer    neighbour_sum;
    reg [31:0] word;
    reg [31:0] tracking;
    reg [31:0] tracking_before [0:3];
    reg [7:0]  steps_before [0:1];
    reg [7:0]  step_delta;
    integer    last_error;
    integer    expected;
    integer    repeats;
    integer    skips;
    integer    net;
    integer    net_middle;
    real       half_drift;
    real       left_middle;
    real       left_end;
    reg        error;
    begin
      clear_plans;
      drift_segments = 12;
      drift_start[0] = 1;
      drift_start[1] = 1 + 16 + 64*drift_segments;
      drift_start[2] = 1 + 2*(16 + 64*drift_segments);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        ch_period[channel]     = CH_PERIOD / (1.0 + drift_sign(channel, 0) * DRIFT_PPM * 1.0e-6);
        cfg_sf_len[channel]    = DRIFT_SF_LEN;
        cfg_threshold[channel] = 17'd2600;
        cfg_scale[channel]     = 3'd2;
        cfg_gain[channel]      = 4'd0;
        noise_amp[channel]     = 20;
        // A slipped sample splits a dwell's sum between two neighbouring
        // lags, and each part leaks into the other lag by the chips'
        // correlation at a shift of one. The chips have low sidelobes and
        // none below zero at that shift, so a split dwell keeps at least half
        // its peak, and the threshold lies below that.
        sidelobe_count = 64;
        neighbour_sum  = -1;
        while (sidelobe_count > 16 || neighbour_sum < 0) begin
          next_random(ref_hdr[channel][31:0]);
          next_random(ref_hdr[channel][63:32]);
          sidelobe_count = sidelobe(ref_hdr[channel]);
          neighbour_sum  = shifted_correlation(ref_hdr[channel], 1);
        end
        ref_sof[channel] = ref_hdr[channel];

        // A fast channel starts early and sees its beam at a higher lag.
        // Tracked channels drift both ways and get a lag near the middle.
        // Untracked channels get the lag that leaves most room for the drift
        // of the first half, which the second half takes back.
        drift_lag[channel] = (channel == 0) ? 7 : (channel == 1) ? 8 : (channel == 2) ? 1 : 14;
        for (dwell = 0; dwell < DRIFT_DWELLS; dwell = dwell + 1) begin
          set_plan(channel, dwell, drift_start[dwell], 3*channel + dwell + 1, drift_segments);
          for (superframe = 0; superframe <= DRIFT_SUPERFRAMES; superframe = superframe + 1) begin
            drift_error[(channel*(DRIFT_SUPERFRAMES + 1) + superframe)*DRIFT_DWELLS + dwell] = DRIFT_NONE;
          end
        end
      end
      ch_offset_on = 4'b1111;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        configure_channel(channel);
        for (dwell = 0; dwell < DRIFT_DWELLS; dwell = dwell + 1) begin
          init_beam(channel, 3*channel + dwell + 1, 64'd0);
        end
      end
      ahb_write(ADDR_CTRL, 32'd0);
      write_table;
      ahb_write(ADDR_CTRL, 32'd1);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        write_config(channel, REG_CH_CTRL, (channel < 2) ? 32'd3 : 32'd1);
      end
      for (channel = 0; channel < 4; channel = channel + 1) begin
        wait_config_sent(channel);
      end
      for (channel = 0; channel < 2; channel = channel + 1) begin
        window_read(channel, WORD_TRACKING, word, error);
        steps_before[channel] = word[15:8];
      end

      // Pulses on fab_clk edges, each as near as one can be to a whole number
      // of nominal superframes after the first
      drift_latency = 2.0*FAB_PERIOD + 1.5*CH_PERIOD;
      first_edge    = 0.001 + fab_phase + FAB_PERIOD / 2.0;
      edge_count    = $rtoi(($realtime + 1000.0 - first_edge) / FAB_PERIOD) + 1;
      for (superframe = 0; superframe <= DRIFT_SUPERFRAMES; superframe = superframe + 1) begin
        drift_pulse[superframe] = first_edge + DRIVE + FAB_PERIOD *
          (edge_count + $rtoi(superframe * DRIFT_SF_LEN * CH_PERIOD / FAB_PERIOD + 0.5));
      end
      drift_pulse[DRIFT_SUPERFRAMES + 1] = 1.0e9;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        rises_before[channel] = rise_count[channel];
        times_before[channel] = rise_time[channel];
      end
      drift_on    = 4'b1111;
      -> drift_pulse_event;

      // each superframe's reports and corrections, read in its gap
      for (superframe = 0; superframe <= DRIFT_SUPERFRAMES; superframe = superframe + 1) begin
        if (superframe == DRIFT_SUPERFRAMES / 2) begin
          // offsets change sign at the middle pulse
          #(drift_pulse[superframe] - $realtime);
          for (channel = 0; channel < 4; channel = channel + 1) begin
            rises_middle[channel] = rise_count[channel];
            times_middle[channel] = rise_time[channel];
            ch_period[channel]    = CH_PERIOD / (1.0 + drift_sign(channel, 1) * DRIFT_PPM * 1.0e-6);
          end
        end
        if (superframe == DRIFT_SUPERFRAMES) begin
          // no dwell after the last one of the run
          #(drift_pulse[superframe] + drift_latency + 1800.0*CH_PERIOD - $realtime);
          ahb_write(ADDR_CTRL, 32'd0);
          wait_drops;
        end
        #(drift_pulse[superframe] + drift_latency + 3000.0*CH_PERIOD - $realtime);
        drift_collect(superframe);

        // A mark's correction ends well inside the gap, and one of |e|
        // from 3 to 16 takes exactly |e| steps.
        for (channel = 0; channel < 2; channel = channel + 1) begin
          window_read(channel, WORD_TRACKING, word, error);
          if (error) begin
            fail("drift: window read answered ERROR");
          end
          slot                  = channel*(DRIFT_SUPERFRAMES + 1) + superframe;
          step_delta            = word[15:8] - steps_before[channel];
          steps_before[channel] = word[15:8];
          drift_mark[slot]      = $signed(word[7:0]);
          drift_steps[slot]     = step_delta;
          expected = 0;
          if (superframe > 0 && (drift_mark[slot] >= 3 && drift_mark[slot] <= 16)) begin
            expected = drift_mark[slot];
          end
          if (superframe > 0 && (drift_mark[slot] <= -3 && drift_mark[slot] >= -16)) begin
            expected = -drift_mark[slot];
          end
          if (drift_steps[slot] != expected) begin
            $display("[%0t] channel %0d superframe %0d: error %0d measured, %0d correction steps", $time,
                     channel, superframe, drift_mark[slot], drift_steps[slot]);
            fail("drift: correction steps differ from the measured error");
          end
          tracking_before[channel] = word;
        end
      end
      for (channel = 0; channel < 4; channel = channel + 1) begin
        measured   = (times_middle[channel] - times_before[channel]) / (rises_middle[channel] - rises_before[channel]);
        before_ppm = 1.0e6 * (CH_PERIOD / measured - 1.0);
        measured   = (rise_time[channel] - times_middle[channel]) / (rise_count[channel] - rises_middle[channel]);
        after_ppm  = 1.0e6 * (CH_PERIOD / measured - 1.0);
        $display("[%0t] channel %0d clock %0s%0.1f ppm, then %0s%0.1f ppm against the superframe, %0s", $time, channel,
                 (before_ppm >= 0.0) ? "+" : "-", (before_ppm >= 0.0) ? before_ppm : -before_ppm,
                 (after_ppm >= 0.0) ? "+" : "-", (after_ppm >= 0.0) ? after_ppm : -after_ppm,
                 (channel < 2) ? "TRACK 1" : "TRACK 0");
      end

      for (channel = 2; channel < 4; channel = channel + 1) begin
        window_read(channel, WORD_TRACKING, tracking_before[channel], error);
      end

      // A mark at timebase 1000 is out of range and changes nothing
      #(drift_pulse[DRIFT_SUPERFRAMES] + (DRIFT_SF_LEN + 1000.0)*CH_PERIOD - $realtime);
      @(posedge fab_clk);
      #(DRIVE);
      superframe_pulse = 1'b1;
      repeat (4) @(posedge fab_clk);
      #(DRIVE);
      superframe_pulse = 1'b0;
      #(1000.0);

      // start errors, dwell by dwell: real start minus real hop, in samples
      for (channel = 0; channel < 4; channel = channel + 1) begin
        outside   = 0;
        largest   = 0;
        missing   = 0;
        first_out = -1;
        last_out  = -1;
        for (superframe = 0; superframe <= DRIFT_SUPERFRAMES; superframe = superframe + 1) begin
          $write("channel %0d superframe %2d start errors", channel, superframe);
          for (dwell = 0; dwell < DRIFT_DWELLS; dwell = dwell + 1) begin
            slot = (channel*(DRIFT_SUPERFRAMES + 1) + superframe)*DRIFT_DWELLS + dwell;
            if (drift_error[slot] == DRIFT_NONE) begin
              missing = missing + 1;
              outside = outside + 1;
              if (first_out < 0) first_out = superframe;
              last_out = superframe;
              $write("   none");
            end else begin
              if (drift_error[slot] > largest || -drift_error[slot] > largest) begin
                largest = (drift_error[slot] < 0) ? -drift_error[slot] : drift_error[slot];
              end
              if (drift_error[slot] > DRIFT_LIMIT || drift_error[slot] < -DRIFT_LIMIT) begin
                outside = outside + 1;
                if (first_out < 0) first_out = superframe;
                last_out = superframe;
              end
              $write(" %6d", drift_error[slot]);
            end
          end
          if (channel < 2) begin
            slot = channel*(DRIFT_SUPERFRAMES + 1) + superframe;
            $write("   mark error %4d, %2d steps", drift_mark[slot], drift_steps[slot]);
          end
          $write("\n");
        end
        window_read(channel, 643, word, error);
        window_read(channel, WORD_TRACKING, tracking, error);
        last_error = $signed(tracking_before[channel][7:0]);
        $display("[%0t] channel %0d (TRACK %0d): %0d dwells started, largest start error %0d, %0d outside +/-%0d, %0d without a report",
                 $time, channel, channel < 2, word, largest, outside, DRIFT_LIMIT, missing);
        $display("[%0t] channel %0d word 650: 0x%08h after the run (last error %0d, %0d correction steps, %0d out of range), 0x%08h after the stray mark",
                 $time, channel, tracking_before[channel], last_error, tracking_before[channel][15:8],
                 tracking_before[channel][23:16], tracking);
        if (word != DRIFT_DWELLS*(DRIFT_SUPERFRAMES + 1)) begin
          fail("drift: dwells started differ from the plan");
        end
        if (channel < 2) begin
          if (outside != 0) begin
            fail("drift: a tracked dwell started outside its guard");
          end

          // Net correction in samples, repeats positive. A correction leaves
          // up to the dead band plus one measurement's error in the direction
          // of the drift, and up to one measurement's error against it. So by
          // the middle mark the net must match the first half's drift, and by
          // the last mark the whole run's, which is zero.
          repeats    = 0;
          skips      = 0;
          net_middle = 0;
          for (superframe = 0; superframe <= DRIFT_SUPERFRAMES; superframe = superframe + 1) begin
            slot = channel*(DRIFT_SUPERFRAMES + 1) + superframe;
            if (drift_mark[slot] > 0) begin
              repeats = repeats + drift_steps[slot];
            end else begin
              skips = skips + drift_steps[slot];
            end
            if (superframe == DRIFT_SUPERFRAMES / 2) begin
              net_middle = repeats - skips;
            end
          end
          net         = repeats - skips;
          half_drift  = DRIFT_PPM * 1.0e-6 * DRIFT_SF_LEN * (DRIFT_SUPERFRAMES / 2);
          left_middle = half_drift - drift_sign(channel, 0) * net_middle;
          left_end    = 0.0 - drift_sign(channel, 1) * net;
          $display("[%0t] channel %0d corrections: %0d repeats and %0d skips against %0.1f samples %0s then %0.1f %0s; %0.1f left at the middle mark, %0.1f at the last",
                   $time, channel, repeats, skips, half_drift, (drift_sign(channel, 0) > 0) ? "fast" : "slow",
                   half_drift, (drift_sign(channel, 1) > 0) ? "fast" : "slow", left_middle, left_end);
          if (left_middle < -DRIFT_MEASURE || left_middle > DRIFT_DEAD_BAND + DRIFT_MEASURE) begin
            fail("drift: net correction of a tracked channel by the middle differs from its drift");
          end
          if (left_end < -DRIFT_MEASURE || left_end > DRIFT_DEAD_BAND + DRIFT_MEASURE) begin
            fail("drift: net correction of a tracked channel over the run differs from its drift");
          end
          if (last_error > 4 || last_error < -4) begin
            fail("drift: last error of a tracked channel beyond d + 2 samples");
          end
          if (tracking_before[channel][31:16] != 16'd0) begin
            fail("drift: a mark of a tracked channel out of range");
          end
          if (tracking[31:16] != 16'd1 || tracking[15:8] != tracking_before[channel][15:8]) begin
            fail("drift: the stray mark was not ignored and counted out of range");
          end
          if (tracking[7:0] != 8'h7f) begin
            fail("drift: the stray mark's error is not clamped to 127");
          end
        end else begin
          if (outside == 0) begin
            fail("drift: the untracked channel did not leave its guard");
          end else begin
            $display("[%0t] channel %0d without tracking: outside its guard from superframe %0d to %0d, as expected",
                     $time, channel, first_out, last_out);
            if (missing != 0) begin
              $display("         (after a dwell without a report its beam's totals keep adding, so later figures mix superframes)");
            end
          end
          if (tracking != 32'd0) begin
            fail("drift: an untracked channel measured marks");
          end
        end
      end
      drift_on = 4'b0000;
    end
  endtask

  // INTERFACE RULES RUN
  task run_rules;
    integer channel;
    integer beam;
    integer base;
    integer index;
    begin
      standard_plan(1400);
      cfg_threshold[2] = 17'd0;
      start_traffic(4'b1111);

      // ENABLE written 1 again while aligned changes nothing
      wait_sample(0, 500);
      write_config(0, REG_CH_CTRL, 32'd1);

      // a fresh beam's dwell cut in its guard keeps its fresh flag
      beam = plan_beam[1*MAX_PLAN];
      wait_sample(1, plan_start[1*MAX_PLAN + 1] + 100);
      init_beam(1, beam, beam_word[1*32 + beam]);
      stop_case(1, sf_len[1] + plan_start[1*MAX_PLAN] + 5, 1'b0, 0.0, 1'b0, 1'b0);

      // a stop in the last segment does not cut the dwell
      base = sf_len[2] + plan_start[2*MAX_PLAN + 3];
      stop_case(2, base + 16 + 64*(plan_segments[2*MAX_PLAN + 3] - 1) + 20, 1'b0, 0.0, 1'b0, 1'b0);

      // ENABLE from 0 to 1 with SEQ_ENABLE held restarts the cursor at entry 0
      base = (sample_index[3] / sf_len[3] + 1) * sf_len[3];
      wait_sample(3, base + plan_start[3*MAX_PLAN + 1] + 25);
      quiesce_channel(3);
      while (plan_active[3]) begin
        wait_rise(3);
      end
      end_epoch(3);
      wait_config_sent(3);
      write_config(3, REG_CH_CTRL, 32'd1);
      wait_config_sent(3);
      #(1000.0);
      armed[3] = 1'b1;
      superframe;

      wait_sample(3, sf_len[3] + 200);
      wait_sample(0, 4*sf_len[0] + 100);
      quiesce_all;
      check_reports_done;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        check_counters(channel);
        for (index = 0; index < 4; index = index + 1) begin
          check_beam(channel, plan_beam[channel*MAX_PLAN + index]);
        end
      end

      // fab_rst_n alone with every channel's next dwell due during the replay
      start_traffic(4'b1111);
      wait_sample(0, sf_len[0] + plan_start[2] - 200);
      pulse_fabric_reset(8);
      check_fabric_reset_values;
      wait_plans_done;
      #(3000.0);
      check_reports_done;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        wait_running(channel);
        check_counters(channel);
      end
    end
  endtask

endmodule
