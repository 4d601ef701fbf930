// Holds every reset of bhs_top for its minimum length and watches the control outputs for X and Z.
`timescale 1ns/1ps
module reset_xcheck_tb;

  reg        fab_clk = 1'b0;
  reg  [3:0] ch_clk = 4'd0;
  reg        fab_rst_n = 1'b0;
  reg  [3:0] ch_rst_n = 4'd0;
  wire       ahb_hreadyout;
  wire       ahb_hresp;
  wire [3:0] stop_ack;
  wire [19:0] scan_out;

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
    .ch0_axis_tdata   (16'd0),
    .ch1_axis_tdata   (16'd0),
    .ch2_axis_tdata   (16'd0),
    .ch3_axis_tdata   (16'd0),
    .ch0_axis_tvalid  (1'b0),
    .ch1_axis_tvalid  (1'b0),
    .ch2_axis_tvalid  (1'b0),
    .ch3_axis_tvalid  (1'b0),
    .ch0_stop_req     (1'b0),
    .ch1_stop_req     (1'b0),
    .ch2_stop_req     (1'b0),
    .ch3_stop_req     (1'b0),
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
    .ahb_hready       (1'b0),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (),
    .ahb_hresp        (ahb_hresp),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (20'd0),
    .scan_out         (scan_out)
  );

  // CLOCKS
  // The channel clocks start apart, since they are asynchronous.
  always #5.0 fab_clk = ~fab_clk;
  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : clocks
      initial begin
        #(1.1 * channel);
        forever #3.63635 ch_clk[channel] = ~ch_clk[channel];
      end
    end
  endgenerate

  // RESETS
  // Each is released one nanosecond after the eighth rising edge of its own clock.
  initial begin
    repeat (8) @(posedge fab_clk);
    #1 fab_rst_n = 1'b1;
  end
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : resets
      initial begin
        repeat (8) @(posedge ch_clk[channel]);
        #1 ch_rst_n[channel] = 1'b1;
      end
    end
  endgenerate

  // CHECK
  // Every nanosecond for 64 fabric cycles after the last release.
  integer errors = 0;
  integer step;
  reg [25:0] watched;
  reg [25:0] reported = 26'd0;
  integer bit_index;
  initial begin
    wait (fab_rst_n && &ch_rst_n);
    for (step = 0; step < 640; step = step + 1) begin
      #1;
      watched = {scan_out, stop_ack, ahb_hresp, ahb_hreadyout};
      for (bit_index = 0; bit_index < 26; bit_index = bit_index + 1) begin
        if ((watched[bit_index] === 1'bx || watched[bit_index] === 1'bz) && !reported[bit_index]) begin
          reported[bit_index] = 1'b1;
          errors = errors + 1;
          if (bit_index == 0) $display("UNKNOWN ahb_hreadyout at %0t ps: %b", $time, watched[bit_index]);
          else if (bit_index == 1) $display("UNKNOWN ahb_hresp at %0t ps: %b", $time, watched[bit_index]);
          else if (bit_index < 6) $display("UNKNOWN ch%0d_stop_ack at %0t ps: %b", bit_index - 2, $time, watched[bit_index]);
          else $display("UNKNOWN scan_out[%0d] at %0t ps: %b", bit_index - 6, $time, watched[bit_index]);
        end
      end
    end
    $display("XCHECK OUTPUTS 26 UNKNOWN %0d", errors);
    $finish;
  end

endmodule
