// Receiving end of a four-phase message crossing.
module bhs_msg_recv (
  input         clk,
  input         rst_n,
  input         req,
  input  [2:0]  msg_type,
  input  [15:0] msg_data,
  output        ack,
  output        recv_valid,
  output [2:0]  recv_type,
  output [15:0] recv_data,
  input         recv_ready
);

  reg        ack_reg;
  reg        full;
  reg [2:0]  type_reg;
  reg [15:0] data_reg;
  wire       req_sync;
  wire       capture;

  bhs_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign capture = req_sync && !ack_reg && !full;

  // ACKNOWLEDGE
  // The acknowledge resets high. A request that is still high when the reset
  // ends is then acknowledged and dropped rather than taken as a new transfer.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_reg <= 1'b1;
    end else if (capture) begin
      ack_reg <= 1'b1;
    end else if (!req_sync) begin
      ack_reg <= 1'b0;
    end
  end

  // CAPTURE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full     <= 1'b0;
      type_reg <= 3'd0;
      data_reg <= 16'd0;
    end else if (capture) begin
      full     <= 1'b1;
      type_reg <= msg_type;
      data_reg <= msg_data;
    end else if (recv_ready) begin
      full     <= 1'b0;
    end
  end

  assign ack        = ack_reg;
  assign recv_valid = full;
  assign recv_type  = type_reg;
  assign recv_data  = data_reg;

endmodule
