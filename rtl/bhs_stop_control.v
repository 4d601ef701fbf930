// Clock stop and restart sequencer of one channel.
module bhs_stop_control (
  input  clk,
  input  rst_n,
  input  stop_req,
  input  idle,
  output stop,
  output hold,
  output clk_en,
  output stop_ack,
  output running
);

  // STATES
  localparam [2:0] RUN        = 3'd0;
  localparam [2:0] DRAIN      = 3'd1;
  localparam [2:0] HOLD_SET   = 3'd2;
  localparam [2:0] GATE_SHUT  = 3'd3;
  localparam [2:0] STOPPED    = 3'd4;
  localparam [2:0] GATE_OPEN  = 3'd5;
  localparam [2:0] RESTART    = 3'd6;

  reg [2:0] state;
  reg       stop_reg;
  reg       hold_reg;
  reg       clk_en_reg;
  reg       ack_reg;
  reg       running_reg;  // source of the run state crossing

  // SEQUENCE
  // Reset lands in STOPPED with the hold asserted. The gate stays open while
  // the reset is asserted, so that the channel's registers also see clock
  // edges in reset, and closes after the first edge that follows the release
  // unless stop_req is low by then.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STOPPED;
      stop_reg    <= 1'b1;
      hold_reg    <= 1'b1;
      clk_en_reg  <= 1'b1;
      ack_reg     <= 1'b1;
      running_reg <= 1'b0;
    end else begin
      case (state)
        RUN: begin
          if (stop_req) begin
            state       <= DRAIN;
            stop_reg    <= 1'b1;
            running_reg <= 1'b0;
          end
        end
        DRAIN: begin
          if (idle) begin
            state    <= HOLD_SET;
            hold_reg <= 1'b1;
          end
        end
        HOLD_SET: begin
          state      <= GATE_SHUT;
          clk_en_reg <= 1'b0;
        end
        GATE_SHUT: begin
          state   <= STOPPED;
          ack_reg <= 1'b1;
        end
        STOPPED: begin
          if (!stop_req) begin
            state      <= GATE_OPEN;
            clk_en_reg <= 1'b1;
          end else begin
            clk_en_reg <= 1'b0;
          end
        end
        GATE_OPEN: begin
          state    <= RESTART;
          hold_reg <= 1'b0;
          stop_reg <= 1'b0;
        end
        default: begin  // RESTART
          if (!idle) begin
            state       <= RUN;
            ack_reg     <= 1'b0;
            running_reg <= 1'b1;
          end
        end
      endcase
    end
  end

  assign stop     = stop_reg;
  assign hold     = hold_reg;
  assign clk_en   = clk_en_reg;
  assign stop_ack = ack_reg;
  assign running  = running_reg;

endmodule
