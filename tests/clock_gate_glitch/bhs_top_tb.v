// Stops and restarts every channel of the bhs_top netlist and measures each partition's gated root clock.
`timescale 1ns/1ps
module clock_gate_glitch_tb;

  localparam real PERIOD = 7.2727;
  localparam real HALF = PERIOD / 2.0;
  localparam integer ROUNDS = 2;
  localparam integer ACK_TIMEOUT = 2000;  // cycles

  reg         fab_clk = 1'b0;
  reg  [3:0]  ch_clk = 4'd0;
  reg  [3:0]  clock_run = 4'b1111;
  reg         fab_rst_n = 1'b0;
  reg  [3:0]  ch_rst_n = 4'd0;
  reg  [3:0]  stop_req = 4'd0;
  reg  [15:0] sample = 16'd0;
  wire [3:0]  stop_ack;
  wire [19:0] scan_out;
  reg         ready = 1'b0;
  integer     turn = 0;
  integer     faults = 0;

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
    .ch0_axis_tdata   (sample),
    .ch1_axis_tdata   (sample ^ 16'h5a5a),
    .ch2_axis_tdata   (sample ^ 16'ha5a5),
    .ch3_axis_tdata   (~sample),
    .ch0_axis_tvalid  (1'b1),
    .ch1_axis_tvalid  (1'b1),
    .ch2_axis_tvalid  (1'b1),
    .ch3_axis_tvalid  (1'b1),
    .ch0_stop_req     (stop_req[0]),
    .ch1_stop_req     (stop_req[1]),
    .ch2_stop_req     (stop_req[2]),
    .ch3_stop_req     (stop_req[3]),
    .ch0_stop_ack     (stop_ack[0]),
    .ch1_stop_ack     (stop_ack[1]),
    .ch2_stop_ack     (stop_ack[2]),
    .ch3_stop_ack     (stop_ack[3]),
    .superframe_pulse (1'b0),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (16'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd0),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (),
    .ahb_hrdata       (),
    .ahb_hresp        (),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (20'd0),
    .scan_out         (scan_out)
  );

  // GATED ROOT CLOCKS
  wire [3:0] gated_clk = {dut.u_channel3.clk, dut.u_channel2.clk, dut.u_channel1.clk, dut.u_channel0.clk};

  // DELAYS
  string sdf_file;
  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("FAULT no SDF given (+sdf=FILE)");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
  end

`ifdef UNLATCHED_ENABLE
  // BROKEN GATE
  // Channel 0's gate loses its latch, so its AND takes clk_en straight from
  // the controller, and a fault on clk_en falls a quarter period into a high
  // phase of the gate's clock pin. The instance name is the one of the
  // netlist copy, whose escaped names have double underscores for dots.
  initial begin
    force dut.u_channel0.u_root_gate__u_gate.int_fwire_int_GATE = dut.u_channel0.u_root_gate__u_gate.GATE;
    wait (ready);
    repeat (20) @(posedge dut.u_channel0.u_root_gate__u_gate.CLK);
    #(PERIOD / 4.0);
    force dut.u_channel0.u_root_gate__u_gate.GATE = 1'b0;
    @(negedge dut.u_channel0.u_root_gate__u_gate.CLK);
    release dut.u_channel0.u_root_gate__u_gate.GATE;
  end
`endif

  // CLOCKS
  // A paused channel clock holds its level and resumes a whole half period
  // after clock_run rises, so it restarts at any phase with no short pulse.
  always #5.0 fab_clk = ~fab_clk;
  always @(posedge ch_clk[0]) sample <= sample + 16'd3;
  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : clocks
      initial begin
        #(1.1 * channel);
        forever begin
          #(HALF);
          if (clock_run[channel])
            ch_clk[channel] = ~ch_clk[channel];
          else
            wait (clock_run[channel]);
        end
      end
    end
  endgenerate

  // RESETS
  initial begin
    repeat (8) @(negedge fab_clk);
    fab_rst_n = 1'b1;
  end
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : resets
      initial begin
        repeat (12) @(negedge ch_clk[channel]);
        ch_rst_n[channel] = 1'b1;
      end
    end
  endgenerate

  // MONITOR
  // The limit is half the period less the difference between the rise and
  // fall delays from the port to the gated clock, which the fifth to eighth
  // pulses in reset measure while the gate is open. Duty-cycle distortion of
  // the clock path is not a glitch, and it makes ordinary pulses of one
  // level shorter than half the period by that difference.
  real    rise_delay [0:3];
  real    fall_delay [0:3];
  real    limit_high [0:3];
  real    limit_low [0:3];
  real    shortest_high [0:3];
  real    shortest_low [0:3];
  integer high_pulses [0:3];
  integer low_pulses [0:3];
  integer short_pulses [0:3];
  integer unknown_edges [0:3];
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : monitors
      real    port_rise = 0.0;
      real    port_fall = 0.0;
      real    last_edge = 0.0;
      integer edges = 0;
      reg     checking = 1'b0;
      real    width;

      always @(posedge ch_clk[channel]) port_rise = $realtime;
      always @(negedge ch_clk[channel]) port_fall = $realtime;

      initial begin
        high_pulses[channel] = 0;
        low_pulses[channel] = 0;
        short_pulses[channel] = 0;
        unknown_edges[channel] = 0;
        shortest_high[channel] = 1.0e9;
        shortest_low[channel] = 1.0e9;
        rise_delay[channel] = 0.0;
        fall_delay[channel] = 0.0;
      end

      always @(gated_clk[channel]) begin
        if (gated_clk[channel] !== 1'b0 && gated_clk[channel] !== 1'b1) begin
          if (checking) begin
            unknown_edges[channel] = unknown_edges[channel] + 1;
            if (unknown_edges[channel] <= 4)
              $display("UNKNOWN channel %0d gated clock %b at %0.3f ns", channel, gated_clk[channel], $realtime);
          end
        end else begin
          edges = edges + 1;
          width = $realtime - last_edge;

          // Reference delays
          if (!checking && edges >= 9 && edges <= 16) begin
            if (gated_clk[channel])
              rise_delay[channel] = $realtime - port_rise;
            else
              fall_delay[channel] = $realtime - port_fall;
            if (edges == 16) begin
              limit_high[channel] = HALF - ((rise_delay[channel] > fall_delay[channel]) ? rise_delay[channel] - fall_delay[channel] : 0.0);
              limit_low[channel] = HALF - ((fall_delay[channel] > rise_delay[channel]) ? fall_delay[channel] - rise_delay[channel] : 0.0);
              checking = 1'b1;
            end
          end else if (checking) begin
            if (!gated_clk[channel]) begin
              high_pulses[channel] = high_pulses[channel] + 1;
              if (width < shortest_high[channel])
                shortest_high[channel] = width;
              if (width < limit_high[channel] - 0.001) begin
                short_pulses[channel] = short_pulses[channel] + 1;
                if (short_pulses[channel] <= 8)
                  $display("SHORT channel %0d high pulse %0.3f ns ending at %0.3f ns (limit %0.3f ns)", channel, width, $realtime, limit_high[channel]);
              end
            end else begin
              low_pulses[channel] = low_pulses[channel] + 1;
              if (width < shortest_low[channel])
                shortest_low[channel] = width;
              if (width < limit_low[channel] - 0.001) begin
                short_pulses[channel] = short_pulses[channel] + 1;
                if (short_pulses[channel] <= 8)
                  $display("SHORT channel %0d low pulse %0.3f ns ending at %0.3f ns (limit %0.3f ns)", channel, width, $realtime, limit_low[channel]);
              end
            end
          end
          last_edge = $realtime;
        end
      end
    end
  endgenerate

  // STOP AND RESTART
  // Each channel in turn, while the others run: a stop with the clock kept
  // running, stops with the clock paused high and low for a random time, a
  // request withdrawn one and three cycles after it rose, and a reset while
  // stopped. Inputs change on the falling edge at the port. Their budget
  // counts from the mean clock arrival at the registers, so a change soon
  // after the rising edge at the port is a hold fault at slow.
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : sequences
      integer round;
      integer step;
      integer cycles;
      real    pause;

      task wait_ack(input value, input [8*32-1:0] what);
        begin
          cycles = 0;
          while (stop_ack[channel] !== value && cycles < ACK_TIMEOUT) begin
            @(posedge ch_clk[channel]);
            cycles = cycles + 1;
          end
          if (stop_ack[channel] !== value) begin
            faults = faults + 1;
            $display("FAULT channel %0d: stop_ack not %b %0s within %0d cycles", channel, value, what, ACK_TIMEOUT);
          end
        end
      endtask

      task request_stop;
        begin
          @(negedge ch_clk[channel]);
          stop_req[channel] = 1'b1;
          wait_ack(1'b1, "after the request");
          repeat (3) @(posedge ch_clk[channel]);
        end
      endtask

      task restart;
        begin
          @(negedge ch_clk[channel]);
          stop_req[channel] = 1'b0;
          wait_ack(1'b0, "after the restart");
          $display("STOP channel %0d round %0d step %0d: restarted in %0d cycles at %0.1f ns", channel, round, step, cycles, $realtime);
          repeat (8) @(posedge ch_clk[channel]);
        end
      endtask

      task pause_clock(input level);
        begin
          pause = 5.0 + $urandom % 20000 / 100.0;
          if (level)
            @(posedge ch_clk[channel]);
          else
            @(negedge ch_clk[channel]);
          #0.5 clock_run[channel] = 1'b0;
          #(pause) clock_run[channel] = 1'b1;
        end
      endtask

      initial begin
        wait (ready);
        wait (turn == channel);
        for (round = 0; round < ROUNDS; round = round + 1) begin
          step = 0;
          request_stop;
          restart;

          step = 1;
          request_stop;
          pause_clock(1'b1);
          restart;

          step = 2;
          request_stop;
          pause_clock(1'b0);
          restart;

          step = 3;
          @(negedge ch_clk[channel]);
          stop_req[channel] = 1'b1;
          @(negedge ch_clk[channel]);
          stop_req[channel] = 1'b0;
          wait_ack(1'b1, "after a withdrawn request");
          wait_ack(1'b0, "after a withdrawn request");
          $display("STOP channel %0d round %0d step %0d: withdrawn request, restarted at %0.1f ns", channel, round, step, $realtime);
          repeat (8) @(posedge ch_clk[channel]);

          step = 4;
          @(negedge ch_clk[channel]);
          stop_req[channel] = 1'b1;
          repeat (3) @(negedge ch_clk[channel]);
          stop_req[channel] = 1'b0;
          wait_ack(1'b1, "after a withdrawn request");
          wait_ack(1'b0, "after a withdrawn request");
          $display("STOP channel %0d round %0d step %0d: withdrawn request, restarted at %0.1f ns", channel, round, step, $realtime);
          repeat (8) @(posedge ch_clk[channel]);

          // The reset falls at a random point of the cycle, so the controller
          // opens the gate at that point.
          step = 5;
          request_stop;
          #($urandom % 7000 / 1000.0) ch_rst_n[channel] = 1'b0;
          repeat (8) @(negedge ch_clk[channel]);
          ch_rst_n[channel] = 1'b1;
          repeat (2) @(posedge ch_clk[channel]);
          restart;
        end
        turn = turn + 1;
      end
    end
  endgenerate

  // RUN
  integer index;
  integer total_short;
  integer total_unknown;
  initial begin
    wait (fab_rst_n && &ch_rst_n);
    repeat (40) @(posedge fab_clk);
    ready = 1'b1;
    wait (turn == 4);
    repeat (40) @(posedge fab_clk);
    total_short = 0;
    total_unknown = 0;
    for (index = 0; index < 4; index = index + 1) begin
      $display("GLITCH channel %0d: %0d high and %0d low pulses, shortest %0.3f and %0.3f ns, limits %0.3f and %0.3f ns (rise delay %0.3f, fall delay %0.3f ns), %0d short, %0d unknown",
               index, high_pulses[index], low_pulses[index], shortest_high[index], shortest_low[index],
               limit_high[index], limit_low[index], rise_delay[index], fall_delay[index], short_pulses[index], unknown_edges[index]);
      if (high_pulses[index] == 0 || low_pulses[index] == 0) begin
        faults = faults + 1;
        $display("FAULT channel %0d: no pulse measured on the gated clock", index);
      end
      total_short = total_short + short_pulses[index];
      total_unknown = total_unknown + unknown_edges[index];
    end
    $display("GLITCH SHORT %0d UNKNOWN %0d FAULTS %0d", total_short, total_unknown, faults);
    $finish;
  end

endmodule
