// Command scheduling from the fabric to one channel.
module bhs_command_sender (
  input          clk,
  input          rst_n,
  input          run_state,
  input          seq_enable,
  input          sequence_start,
  input          sequence_stop,

  // master copy of the channel's configuration
  input  [319:0] config_words,      // register i in bits 32i+31:32i
  input  [9:0]   config_written,
  output         pending,

  // beam initialization
  input          beam_init_request,
  input  [4:0]   beam_init_beam,
  output         beam_init_accept,

  // read window
  input          read_start,
  input  [9:0]   read_word,
  output         read_tag,
  output         read_sent,

  // descriptors
  input          descriptor_valid,
  input  [29:0]  descriptor,         // {segments, beam, start}
  output         descriptor_take,
  input          taken,
  input  [1:0]   taken_epoch,

  // channel crossing
  output         msg_req,
  output [2:0]   msg_type,
  output [15:0]  msg_data,
  input          msg_ack
);

  // COMMAND TYPES
  localparam [2:0] DATA_LO   = 3'd0;
  localparam [2:0] DATA_HI   = 3'd1;
  localparam [2:0] CFG_WRITE = 3'd2;
  localparam [2:0] DWELL     = 3'd3;
  localparam [2:0] BEAM_INIT = 3'd4;
  localparam [2:0] READ      = 3'd5;
  localparam [2:0] DROP      = 3'd6;

  reg         run_last;
  reg  [9:0]  marks;
  reg         replay;
  reg         replay_disable;   // the replay's opening CH_CTRL with ENABLE 0 is due
  reg         drop_marked;
  reg         drop_sending;
  reg         credit;
  reg  [1:0]  epoch;
  reg         beam_valid;
  reg  [4:0]  beam;
  reg         read_valid;
  reg  [9:0]  word;
  reg         tag;
  reg         sent;
  reg         busy;
  reg         group_config;
  reg  [1:0]  beat_index;
  reg  [31:0] group_value;
  reg  [2:0]  final_type;
  reg  [15:0] final_data;
  reg  [3:0]  mark_index;
  reg  [2:0]  beat_type;
  reg  [15:0] beat_data;
  wire        run_rise;
  wire        start;
  wire        start_drop;
  wire        start_queued;
  wire        start_beam;
  wire        start_config;
  wire        start_disable;
  wire        start_master;
  wire        start_read;
  wire        start_dwell;
  wire        credit_return;
  wire        enable_off_sent;
  wire [31:0] mark_value;
  wire        send_ready;
  wire        send_valid;
  wire        beat_done;
  integer     index;

  assign run_rise = run_state && !run_last;

  // GROUP CHOICE
  // A replay opens with CH_CTRL forced to 0 and ends with its master value.
  // A channel left aligned and holding a descriptor by fab_rst_n alone then
  // drops both before any other register changes, and is enabled again only
  // after the rest of its configuration has arrived.
  always @(*) begin
    mark_index = 4'd0;
    for (index = 9; index >= 1; index = index - 1) begin
      if (marks[index]) begin
        mark_index = index[3:0];
      end
    end
    if ((!replay && marks[0]) || replay_disable) begin
      mark_index = 4'd0;
    end
  end

  assign mark_value = replay_disable ? 32'd0 : config_words[32 * mark_index +: 32];

  assign start         = run_state && !busy && !run_rise;
  assign start_drop    = start && drop_marked;
  assign start_queued  = start && !drop_marked;
  assign start_beam    = start_queued && beam_valid;
  assign start_config  = start_queued && !beam_valid && (marks != 10'd0);
  assign start_disable = start_config && replay_disable;
  assign start_master  = start_config && !replay_disable;
  assign start_read    = start_queued && !beam_valid && (marks == 10'd0) && read_valid;
  assign start_dwell   = start_queued && !beam_valid && (marks == 10'd0) && !read_valid && !replay
                         && descriptor_valid && credit && seq_enable && config_words[0];

  // A BEAM_INIT is queued only when no register is marked. It then carries the
  // INIT words written before it and goes ahead of later marks. In the cycle
  // the run state rises the replay's marks are not yet set, so it waits there
  // too and goes behind the replay.
  assign beam_init_accept = beam_init_request && run_state && !run_rise && !beam_valid && (marks == 10'd0);

  // SLOTS AND MARKS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_last       <= 1'b0;
      marks          <= 10'd0;
      replay         <= 1'b0;
      replay_disable <= 1'b0;
      beam_valid     <= 1'b0;
      beam           <= 5'd0;
      read_valid     <= 1'b0;
      word           <= 10'd0;
      tag            <= 1'b0;
    end else begin
      run_last <= run_state;

      if (run_rise) begin
        marks          <= {10{1'b1}};
        replay         <= 1'b1;
        replay_disable <= 1'b1;
      end else begin
        for (index = 0; index < 10; index = index + 1) begin
          if (config_written[index]) begin
            marks[index] <= 1'b1;
          end else if (start_master && (mark_index == index[3:0])) begin
            marks[index] <= 1'b0;
          end
        end
        if (start_disable) begin
          replay_disable <= 1'b0;
        end
        if (start_master && (mark_index == 4'd0)) begin
          replay <= 1'b0;
        end
      end

      if (!run_state || start_beam) begin
        beam_valid <= 1'b0;
      end else if (beam_init_accept) begin
        beam_valid <= 1'b1;
        beam       <= beam_init_beam;
      end

      if (read_start) begin
        tag <= !tag;
      end
      if (!run_state || start_read) begin
        read_valid <= 1'b0;
      end else if (read_start) begin
        read_valid <= 1'b1;
        word       <= read_word;
      end
    end
  end

  // NEWEST READ
  // A reply is taken only once the newest read's READ beat has gone out. A
  // reply of a read cut by a stop or by fab_rst_n reaches the top before
  // that, since the channel answers in order and the replay after the
  // restart goes ahead of any READ.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else if (!run_state || read_start) begin
      sent <= 1'b0;
    end else if (beat_done && (beat_index == 2'd2) && (final_type == READ)) begin
      sent <= 1'b1;
    end
  end

  // DROP
  // A DROP goes before every other command, but never inside a group. It
  // counts as pending until its handshake has completed, because by then the
  // channel has taken it and acts on it in the next cycle, or it is stopping
  // and starts no dwell. A stopped channel needs none, since its hold clears
  // the descriptor and the replay's CH_CTRL drops any still on its way.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_marked  <= 1'b0;
      drop_sending <= 1'b0;
    end else if (!run_state) begin
      drop_marked  <= 1'b0;
      drop_sending <= 1'b0;
    end else begin
      if (sequence_stop) begin
        drop_marked <= 1'b1;
      end else if (start_drop) begin
        drop_marked <= 1'b0;
      end
      if (start_drop) begin
        drop_sending <= 1'b1;
      end else if (!busy && send_ready) begin
        drop_sending <= 1'b0;
      end
    end
  end

  // DESCRIPTOR CREDIT
  // The channel holds one descriptor. TAKEN frees it, and so does a CH_CTRL
  // with ENABLE low, which makes the channel drop the one it holds.
  // Every credit returned without a TAKEN moves the epoch on, so a TAKEN
  // still in flight from an older descriptor is ignored when it arrives.
  assign enable_off_sent = start_config && (mark_index == 4'd0) && !mark_value[0];
  assign credit_return   = run_rise || sequence_start || enable_off_sent;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 1'b1;
      epoch  <= 2'd0;
    end else if (credit_return) begin
      credit <= 1'b1;
      epoch  <= epoch + 2'd1;
    end else if (start_dwell) begin
      credit <= 1'b0;
    end else if (taken && (taken_epoch == epoch)) begin
      credit <= 1'b1;
    end
  end

  // GROUP ENGINE
  // A group left unfinished by a stop is abandoned, because the replay after
  // the restart rewrites the channel's staging word anyway.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      group_config <= 1'b0;
      beat_index   <= 2'd0;
      group_value  <= 32'd0;
      final_type   <= 3'd0;
      final_data   <= 16'd0;
    end else if (!run_state) begin
      busy <= 1'b0;
    end else if (start_drop) begin
      busy         <= 1'b1;
      group_config <= 1'b0;
      beat_index   <= 2'd2;
      final_type   <= DROP;
      final_data   <= 16'd0;
    end else if (start_beam) begin
      busy         <= 1'b1;
      group_config <= 1'b0;
      beat_index   <= 2'd2;
      final_type   <= BEAM_INIT;
      final_data   <= {11'd0, beam};
    end else if (start_config) begin
      busy         <= 1'b1;
      group_config <= 1'b1;
      beat_index   <= 2'd0;
      group_value  <= mark_value;
      final_type   <= CFG_WRITE;
      final_data   <= {12'd0, mark_index};
    end else if (start_read) begin
      busy         <= 1'b1;
      group_config <= 1'b0;
      beat_index   <= 2'd2;
      final_type   <= READ;
      final_data   <= {tag, 5'd0, word};
    end else if (start_dwell) begin
      busy         <= 1'b1;
      group_config <= 1'b0;
      beat_index   <= 2'd0;
      group_value  <= {12'd0, descriptor[19:0]};
      final_type   <= DWELL;
      final_data   <= {4'd0, epoch, descriptor[29:20]};
    end else if (beat_done) begin
      if (beat_index == 2'd2) begin
        busy <= 1'b0;
      end else begin
        beat_index <= beat_index + 2'd1;
      end
    end
  end

  // BEATS
  always @(*) begin
    case (beat_index)
      2'd0: begin
        beat_type = DATA_LO;
        beat_data = group_value[15:0];
      end
      2'd1: begin
        beat_type = DATA_HI;
        beat_data = group_value[31:16];
      end
      default: begin
        beat_type = final_type;
        beat_data = final_data;
      end
    endcase
  end

  assign send_valid = busy && run_state;
  assign beat_done  = send_valid && send_ready;

  bhs_msg_send u_send (
    .clk        (clk),
    .rst_n      (rst_n),
    .send_valid (send_valid),
    .send_type  (beat_type),
    .send_data  (beat_data),
    .send_ready (send_ready),
    .req        (msg_req),
    .msg_type   (msg_type),
    .msg_data   (msg_data),
    .ack        (msg_ack)
  );

  // The marks are set one cycle after the run state rises, so that cycle
  // counts as pending too, or STATUS could show a running channel whose
  // replay has not begun.
  assign pending         = run_rise || (marks != 10'd0) || (busy && group_config) || drop_marked || drop_sending;
  assign read_tag        = tag;
  assign read_sent       = sent;
  assign descriptor_take = start_dwell;

endmodule
