// Holds the reset of bhs_channel for its minimum length and watches the control outputs for X and Z.
`timescale 1ns/1ps
module reset_xcheck_tb;

  reg        ch_clk = 1'b0;
  reg        rst_n = 1'b0;
  wire       idle;
  wire       msg_in_ack;
  wire       msg_out_req;
  wire [3:0] scan_out;

  bhs_channel dut (
    .ch_clk       (ch_clk),
    .rst_n        (rst_n),
    .axis_tdata   (16'd0),
    .axis_tvalid  (1'b0),
    .clk_en       (1'b0),
    .hold         (1'b0),
    .stop         (1'b0),
    .idle         (idle),
    .msg_in_req   (1'b0),
    .msg_in_type  (3'd0),
    .msg_in_data  (16'd0),
    .msg_in_ack   (msg_in_ack),
    .msg_out_req  (msg_out_req),
    .msg_out_type (),
    .msg_out_data (),
    .msg_out_ack  (1'b0),
    .sf_mark      (1'b0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  always #3.63635 ch_clk = ~ch_clk;

  // RESET
  initial begin
    repeat (8) @(posedge ch_clk);
    #1 rst_n = 1'b1;
  end

  // CHECK
  // Every nanosecond for 64 cycles after the release.
  integer errors = 0;
  integer step;
  reg [6:0] watched;
  reg [6:0] reported = 7'd0;
  integer bit_index;
  initial begin
    wait (rst_n);
    for (step = 0; step < 465; step = step + 1) begin
      #1;
      watched = {scan_out, msg_out_req, msg_in_ack, idle};
      for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin
        if ((watched[bit_index] === 1'bx || watched[bit_index] === 1'bz) && !reported[bit_index]) begin
          reported[bit_index] = 1'b1;
          errors = errors + 1;
          if (bit_index == 0) $display("UNKNOWN idle at %0t ps: %b", $time, watched[bit_index]);
          else if (bit_index == 1) $display("UNKNOWN msg_in_ack at %0t ps: %b", $time, watched[bit_index]);
          else if (bit_index == 2) $display("UNKNOWN msg_out_req at %0t ps: %b", $time, watched[bit_index]);
          else $display("UNKNOWN scan_out[%0d] at %0t ps: %b", bit_index - 3, $time, watched[bit_index]);
        end
      end
    end
    $display("XCHECK OUTPUTS 7 UNKNOWN %0d", errors);
    $finish;
  end

endmodule
