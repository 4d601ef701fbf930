// Command execution, configuration mirror, read window and outgoing messages of a channel.
module bhs_channel_commands #(
  parameter LAGS = 16
) (
  input             clk,
  input             rst_n,
  input             stop,
  input             hold,

  input             recv_valid,
  input      [2:0]  recv_type,
  input      [15:0] recv_data,
  output            recv_ready,

  output            send_valid,
  output     [2:0]  send_type,
  output     [15:0] send_data,
  input             send_ready,

  output            enable,
  output            enable_clear,
  output            track,
  output     [19:0] superframe_length,
  output     [16:0] threshold,
  output     [2:0]  scale,
  output     [3:0]  gain,
  output     [63:0] sof_reference,
  output     [63:0] header_reference,

  output            descriptor_write,
  output     [4:0]  descriptor_beam,
  output     [4:0]  descriptor_segments,
  output     [19:0] descriptor_start,
  output     [1:0]  descriptor_epoch,
  output            descriptor_drop,

  input             start_now,
  input      [4:0]  start_beam,
  input      [1:0]  start_epoch,
  output reg [31:0] fresh_flags,
  output reg [31:0] initialized_flags,
  input             fresh_set,
  input      [4:0]  fresh_beam,
  input             fresh_return,
  input      [4:0]  fresh_return_beam,

  output            init_request,
  output     [4:0]  init_beam,
  output     [63:0] init_word,
  input             init_grant,

  output            accumulator_request,
  output            accumulator_bank,
  output     [7:0]  accumulator_address,
  input             accumulator_grant,
  input             accumulator_valid,
  input      [31:0] accumulator_data,

  output            state_request,
  output     [5:0]  state_address,
  input             state_grant,
  input             state_valid,
  input      [63:0] state_data,

  input             report_valid,
  input      [19:0] report_start_sample,
  input      [4:0]  report_beam,
  input      [4:0]  report_lag,
  input      [16:0] report_magnitude,
  output            report_accept,

  input             derotated,
  input             accumulator_update,
  input             segment_done,
  input      [19:0] timebase,
  input             aligned,
  input             measure_sample,
  input      [7:0]  measure_error,
  input             measure_ignored,
  input             correction_applied,

  output            busy
);

  localparam [4:0] LAG_COUNT = LAGS[4:0];

  // COMMAND AND MESSAGE TYPES
  localparam [2:0] DATA_LO   = 3'd0;
  localparam [2:0] DATA_HI   = 3'd1;
  localparam [2:0] CFG_WRITE = 3'd2;
  localparam [2:0] DWELL     = 3'd3;
  localparam [2:0] BEAM_INIT = 3'd4;
  localparam [2:0] READ      = 3'd5;
  localparam [2:0] DROP      = 3'd6;

  localparam [2:0] REPORT0 = 3'd0;
  localparam [2:0] REPORT1 = 3'd1;
  localparam [2:0] REPORT2 = 3'd2;
  localparam [2:0] TAKEN   = 3'd3;

  // EXECUTOR STATES
  localparam [2:0] IDLE              = 3'd0;
  localparam [2:0] INIT_WAIT         = 3'd1;
  localparam [2:0] ACCUMULATOR_GRANT = 3'd2;
  localparam [2:0] ACCUMULATOR_DATA  = 3'd3;
  localparam [2:0] STATE_GRANT       = 3'd4;
  localparam [2:0] STATE_DATA        = 3'd5;
  localparam [2:0] REPLY             = 3'd6;

  reg        stop_held;
  reg        hold_held;
  reg [2:0]  state;
  reg        reply_sent;
  reg [31:0] reply_data;
  reg        reply_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_held <= 1'b0;
      hold_held <= 1'b0;
    end else begin
      stop_held <= stop;
      hold_held <= hold;
    end
  end

  // DISPATCH
  // No new command starts during a stop or a hold, so nothing reaches the
  // datapath while it is held in reset. The receiver keeps the waiting beat.
  wire       dispatch;
  wire       simple_command;
  wire [9:0] read_word;

  assign dispatch       = (state == IDLE) && recv_valid && !stop_held && !hold_held;
  assign simple_command = (recv_type != BEAM_INIT) && (recv_type != READ);
  assign read_word      = recv_data[9:0];

  assign recv_ready = (dispatch && simple_command)
                      || (state == INIT_WAIT && init_grant)
                      || (state == REPLY && reply_sent);

  // CONFIGURATION MIRROR
  reg [31:0] staging;
  reg        mirror_enable;
  reg        mirror_track;
  reg [19:0] mirror_length;
  reg [16:0] mirror_threshold;
  reg [2:0]  mirror_scale;
  reg [3:0]  mirror_gain;
  reg [63:0] mirror_sof;
  reg [63:0] mirror_header;
  reg [63:0] mirror_init;
  wire       config_write;

  assign config_write = dispatch && (recv_type == CFG_WRITE);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= 32'd0;
    end else if (dispatch && recv_type == DATA_LO) begin
      staging[15:0] <= recv_data;
    end else if (dispatch && recv_type == DATA_HI) begin
      staging[31:16] <= recv_data;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mirror_enable    <= 1'b0;
      mirror_track     <= 1'b0;
      mirror_length    <= 20'd0;
      mirror_threshold <= 17'd0;
      mirror_scale     <= 3'd0;
      mirror_gain      <= 4'd0;
      mirror_sof       <= 64'd0;
      mirror_header    <= 64'd0;
      mirror_init      <= 64'd0;
    end else if (config_write) begin
      case (recv_data[3:0])
        4'd0: begin
          mirror_enable <= staging[0];
          mirror_track  <= staging[1];
        end
        4'd1: mirror_length           <= staging[19:0];
        4'd2: mirror_threshold        <= staging[16:0];
        4'd3: begin
          mirror_scale <= staging[2:0];
          mirror_gain  <= staging[7:4];
        end
        4'd4: mirror_sof[31:0]        <= staging;
        4'd5: mirror_sof[63:32]       <= staging;
        4'd6: mirror_header[31:0]     <= staging;
        4'd7: mirror_header[63:32]    <= staging;
        4'd8: mirror_init[31:0]       <= staging;
        4'd9: mirror_init[63:32]      <= staging;
        default: ;
      endcase
    end
  end

  assign enable            = mirror_enable;
  assign enable_clear      = config_write && (recv_data[3:0] == 4'd0) && !staging[0];
  assign track             = mirror_track;
  assign superframe_length = mirror_length;
  assign threshold         = mirror_threshold;
  assign scale             = mirror_scale;
  assign gain              = mirror_gain;
  assign sof_reference     = mirror_sof;
  assign header_reference  = mirror_header;

  // DESCRIPTOR
  assign descriptor_write    = dispatch && (recv_type == DWELL);
  assign descriptor_beam     = recv_data[4:0];
  assign descriptor_segments = recv_data[9:5];
  assign descriptor_start    = staging[19:0];
  assign descriptor_epoch    = recv_data[11:10];
  assign descriptor_drop     = dispatch && (recv_type == DROP);

  // BEAM INITIALIZATION
  assign init_request = (state == INIT_WAIT);
  assign init_beam    = recv_data[4:0];
  assign init_word    = mirror_init;

  // BEAM FLAGS
  // A set on the edge of a dwell start wins over that start's clear, so a
  // detection or initialization is never lost. A dwell cut by a stop before
  // its first segment hands back the fresh flag that it took.
  // The flags load only on these events, so that both words share one clock
  // gate. The enable takes INIT_WAIT instead of the grant, because the grant
  // is given only in that state and its priority logic is too deep for the
  // gate's setup.
  wire flags_change;

  assign flags_change = start_now || init_request || fresh_set || fresh_return;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_flags       <= 32'd0;
      initialized_flags <= 32'd0;
    end else if (flags_change) begin
      fresh_flags <= (fresh_flags
                      & ~({31'd0, start_now} << start_beam))
                     | ({31'd0, fresh_set} << fresh_beam)
                     | ({31'd0, fresh_return} << fresh_return_beam)
                     | ({31'd0, init_grant} << init_beam);
      initialized_flags <= initialized_flags
                           | ({31'd0, start_now} << start_beam)
                           | ({31'd0, init_grant} << init_beam);
    end
  end

  // STATUS COUNTERS
  reg [31:0] derotated_count;
  reg [31:0] update_count;
  reg [31:0] segment_count;
  reg [31:0] dwell_count;
  reg [31:0] report_count;
  reg [31:0] cycle_count;
  reg [31:0] cycle_latch;
  reg [7:0]  last_error;
  reg [7:0]  correction_count;
  reg [7:0]  ignored_count;
  wire       report_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derotated_count  <= 32'd0;
      update_count     <= 32'd0;
      segment_count    <= 32'd0;
      dwell_count      <= 32'd0;
      report_count     <= 32'd0;
      cycle_count      <= 32'd0;
      last_error       <= 8'd0;
      correction_count <= 8'd0;
      ignored_count    <= 8'd0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      if (derotated) begin
        derotated_count <= derotated_count + 32'd1;
      end
      if (accumulator_update) begin
        update_count <= update_count + 32'd1;
      end
      if (segment_done) begin
        segment_count <= segment_count + 32'd1;
      end
      if (start_now) begin
        dwell_count <= dwell_count + 32'd1;
      end
      if (report_done) begin
        report_count <= report_count + 32'd1;
      end
      if (measure_sample) begin
        last_error <= measure_error;
      end
      if (correction_applied) begin
        correction_count <= correction_count + 8'd1;
      end
      if (measure_ignored) begin
        ignored_count <= ignored_count + 8'd1;
      end
    end
  end

  // READ WINDOW
  reg [31:0] register_word;

  always @(*) begin
    case (read_word)
      10'd640: register_word = derotated_count;
      10'd641: register_word = update_count;
      10'd642: register_word = segment_count;
      10'd643: register_word = dwell_count;
      10'd644: register_word = report_count;
      10'd645: register_word = fresh_flags;
      10'd646: register_word = initialized_flags;
      10'd647: register_word = {11'd0, aligned, timebase};
      10'd648: register_word = {27'd0, LAG_COUNT};
      10'd649: register_word = cycle_latch;
      10'd650: register_word = {8'd0, ignored_count, correction_count, last_error};
      default: register_word = 32'd0;
    endcase
  end

  wire read_accumulator;
  wire read_state;

  assign read_accumulator = !read_word[9] && ({1'b0, read_word[8:5]} < LAG_COUNT);
  assign read_state       = (read_word[9:7] == 3'b100);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_latch <= 32'd0;
    end else if (dispatch && recv_type == READ && read_word == 10'd640) begin
      cycle_latch <= cycle_count;
    end
  end

  assign accumulator_request = (state == ACCUMULATOR_GRANT);
  assign accumulator_bank    = read_word[8];
  assign accumulator_address = read_word[7:0];
  assign state_request       = (state == STATE_GRANT);
  assign state_address       = read_word[6:1];

  // EXECUTOR
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      reply_data <= 32'd0;
      reply_tag  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (dispatch && recv_type == BEAM_INIT) begin
            state <= INIT_WAIT;
          end
          if (dispatch && recv_type == READ) begin
            reply_tag <= recv_data[15];
            if (read_accumulator) begin
              state <= ACCUMULATOR_GRANT;
            end else if (read_state) begin
              state <= STATE_GRANT;
            end else begin
              reply_data <= register_word;
              state      <= REPLY;
            end
          end
        end
        INIT_WAIT: begin
          if (init_grant) begin
            state <= IDLE;
          end
        end
        ACCUMULATOR_GRANT: begin
          if (accumulator_grant) begin
            state <= ACCUMULATOR_DATA;
          end
        end
        ACCUMULATOR_DATA: begin
          if (accumulator_valid) begin
            reply_data <= accumulator_data;
            state      <= REPLY;
          end
        end
        STATE_GRANT: begin
          if (state_grant) begin
            state <= STATE_DATA;
          end
        end
        STATE_DATA: begin
          if (state_valid) begin
            reply_data <= read_word[0] ? state_data[63:32] : state_data[31:0];
            state      <= REPLY;
          end
        end
        default: begin
          if (reply_sent) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // OUTGOING QUEUE
  // A report's three beats and a reply's two are pushed back to back so that
  // nothing is interleaved. TAKEN goes first, and a reply leaves room for a
  // report and a TAKEN, so a report never finds the queue full.
  localparam DEPTH = 16;

  reg [18:0] queue [0:DEPTH-1];
  reg [3:0]  write_pointer;
  reg [3:0]  read_pointer;
  reg [4:0]  count;
  reg        taken_pending;
  reg [1:0]  taken_epoch;
  reg [1:0]  report_beat;
  reg        reply_high_next;
  reg        push;
  reg [18:0] push_beat;
  reg        push_taken;
  reg        push_report;
  reg        push_reply;
  wire       pop;
  wire [4:0] free;

  assign free = DEPTH - count;
  assign pop  = send_valid && send_ready;

  always @(*) begin
    push        = 1'b1;
    push_taken  = 1'b0;
    push_report = 1'b0;
    push_reply  = 1'b0;
    reply_sent  = 1'b0;
    push_beat   = {TAKEN, 14'd0, taken_epoch};
    if (report_beat == 2'd1) begin
      push_beat = {REPORT1, report_magnitude[16:15], report_lag, report_beam, report_start_sample[19:16]};
    end else if (report_beat == 2'd2) begin
      push_beat = {REPORT2, 1'b0, report_magnitude[14:0]};
    end else if (reply_high_next) begin
      reply_sent = 1'b1;
      push_beat  = {1'b1, reply_tag, 1'b1, reply_data[31:16]};
    end else if (taken_pending) begin
      push_taken = 1'b1;
    end else if (report_valid && free >= 5'd3) begin
      push_report = 1'b1;
      push_beat   = {REPORT0, report_start_sample[15:0]};
    end else if (state == REPLY && free >= 5'd6) begin
      push_reply = 1'b1;
      push_beat  = {1'b1, reply_tag, 1'b0, reply_data[15:0]};
    end else begin
      push = 1'b0;
    end
  end

  assign report_done   = (report_beat == 2'd2);
  assign report_accept = report_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_beat     <= 2'd0;
      reply_high_next <= 1'b0;
      taken_pending   <= 1'b0;
      taken_epoch     <= 2'd0;
    end else begin
      if (push_report) begin
        report_beat <= 2'd1;
      end else if (report_beat != 2'd0) begin
        report_beat <= report_beat + 2'd1;
      end
      reply_high_next <= push_reply;
      if (start_now) begin
        taken_pending <= 1'b1;
        taken_epoch   <= start_epoch;
      end else if (push_taken) begin
        taken_pending <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= push_beat;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      count         <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + {4'd0, push} - {4'd0, pop};
    end
  end

  assign send_valid = (count != 5'd0);
  assign send_type  = queue[read_pointer][18:16];
  assign send_data  = queue[read_pointer][15:0];

  assign busy = (state != IDLE) || (count != 5'd0) || taken_pending
                || (report_beat != 2'd0) || reply_high_next || !send_ready;

  // A TAKEN waits at most for a report's or reply's last beats, far less
  // than the shortest dwell, so one pending TAKEN is enough.
  always @(posedge clk) begin
    if (push) begin
      assert (!rst_n || count != DEPTH);
    end
    if (start_now) begin
      assert (!rst_n || !taken_pending || push_taken);
    end
  end

endmodule
