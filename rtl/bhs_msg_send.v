// Sending end of a four-phase message crossing.
module bhs_msg_send (
  input         clk,
  input         rst_n,
  input         send_valid,
  input  [2:0]  send_type,
  input  [15:0] send_data,
  output        send_ready,
  output        req,
  output [2:0]  msg_type,
  output [15:0] msg_data,
  input         ack
);

  // STATES
  localparam [1:0] WAIT_ACK_LOW  = 2'd0;
  localparam [1:0] READY         = 2'd1;
  localparam [1:0] WAIT_ACK_HIGH = 2'd2;

  reg [1:0]  state;
  reg        req_reg;
  reg [2:0]  type_hold;
  reg [15:0] data_hold;
  wire       ack_sync;

  bhs_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  assign send_ready = (state == READY) && !ack_sync;

  // HANDSHAKE
  // After reset the sender waits for a low acknowledge before it takes a beat,
  // because the receiver may still be acknowledging a transfer that the reset cut.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= WAIT_ACK_LOW;
      req_reg <= 1'b0;
    end else begin
      case (state)
        WAIT_ACK_LOW: begin
          if (!ack_sync) begin
            state <= READY;
          end
        end
        READY: begin
          if (send_valid && !ack_sync) begin
            state   <= WAIT_ACK_HIGH;
            req_reg <= 1'b1;
          end
        end
        default: begin
          if (ack_sync) begin
            state   <= WAIT_ACK_LOW;
            req_reg <= 1'b0;
          end
        end
      endcase
    end
  end

  // PAYLOAD
  // The payload has no reset, because the receiver may still capture a beat
  // whose request this end's reset has cut.
  always @(posedge clk) begin
    if (send_valid && send_ready) begin
      type_hold <= send_type;
      data_hold <= send_data;
    end
  end

  assign req      = req_reg;
  assign msg_type = type_hold;
  assign msg_data = data_hold;

endmodule
