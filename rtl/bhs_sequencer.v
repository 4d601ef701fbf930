// Hop-plan sequencer walking the dwell table with one cursor per channel.
module bhs_sequencer (
  input          clk,
  input          rst_n,
  input          enable,
  input  [8:0]   table_length,
  input  [3:0]   run_state,
  input  [3:0]   channel_enable,    // CH_CTRL.ENABLE of each channel in the master copy
  output         sequence_start,
  output         sequence_stop,

  // next descriptor of each channel
  output [3:0]   descriptor_valid,
  output [119:0] descriptors,       // {segments, beam, start} of channel N in bits 30N+29:30N
  input  [3:0]   descriptor_take,

  // AHB-Lite reads from the address phase, writes in the data phase
  input          read_start,
  input  [7:0]   read_entry,
  output         read_capture,
  output [31:0]  read_data,
  input          write,
  input  [7:0]   write_entry,
  input  [31:0]  write_data
);

  reg         enable_last;
  reg  [3:0]  run_last;
  reg  [3:0]  channel_enable_last;
  reg  [7:0]  cursor [0:3];
  reg  [3:0]  buffer_valid;
  reg  [29:0] buffer [0:3];
  reg  [1:0]  last_fetched;
  reg         issued;           // a fetch read the SRAM at the last edge
  reg  [1:0]  issued_channel;
  reg         captured;         // its entry is in table_data
  reg  [1:0]  captured_channel;
  reg         pending;
  reg  [7:0]  pending_entry;
  reg         capture_reg;
  reg  [31:0] table_data;
  reg  [1:0]  fetch_channel;
  reg  [3:0]  restart;
  reg  [3:0]  busy;
  reg  [3:0]  wanting;
  wire        any_wanting;
  wire        fetch;
  wire        read_go;
  wire [7:0]  read_go_entry;
  wire [8:0]  cursor_step;
  wire [7:0]  cursor_next;
  wire        entry_match;
  wire [31:0] sram_dout;
  integer     channel;
  integer     step;

  // RESTART EVENTS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_last         <= 1'b0;
      run_last            <= 4'd0;
      channel_enable_last <= 4'd0;
    end else begin
      enable_last         <= enable;
      run_last            <= run_state;
      channel_enable_last <= channel_enable;
    end
  end

  assign sequence_start = enable && !enable_last;
  assign sequence_stop  = !enable && enable_last;

  always @(*) begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      restart[channel] = sequence_start || (run_state[channel] && !run_last[channel])
                         || (channel_enable[channel] && !channel_enable_last[channel])
                         || !enable || !run_state[channel];
      busy[channel]    = (issued && (issued_channel == channel[1:0])) || (captured && (captured_channel == channel[1:0]));
      wanting[channel] = !restart[channel] && !buffer_valid[channel] && !busy[channel] && (table_length != 9'd0);
    end
  end

  // FETCH ARBITRATION
  // Each channel has at most one fetch in flight, which keeps its entries in
  // table order.
  always @(*) begin
    fetch_channel = last_fetched;
    for (step = 4; step >= 1; step = step - 1) begin
      if (wanting[(last_fetched + step[1:0]) & 2'd3]) begin
        fetch_channel = (last_fetched + step[1:0]) & 2'd3;
      end
    end
  end

  assign any_wanting = |wanting;

  // Port order: AHB-Lite write, a read that already waited, fetch, new read.
  assign fetch         = any_wanting && !write && !pending;
  assign read_go       = !write && (pending || (read_start && !any_wanting));
  assign read_go_entry = pending ? pending_entry : read_entry;

  assign cursor_step = {1'b0, cursor[fetch_channel]} + 9'd1;
  assign cursor_next = (cursor_step >= table_length) ? 8'd0 : cursor_step[7:0];

  bhs_sram_1p_256x32 u_table (
    .clk          (clk),
    .read_enable  (fetch || read_go),
    .write_enable (write),
    .address      (write ? write_entry : (fetch ? cursor[fetch_channel] : read_go_entry)),
    .write_data   (write_data),
    .read_data    (sram_dout)
  );

  // DOUT CAPTURE
  // DOUT changes only after a read, so the capture flops load only in the
  // cycle after one, and in the first cycle after reset, when they take the
  // macro's power-up DOUT as before. The enable comes straight from flops,
  // because nothing else may sit in the DOUT cycle.
  reg  table_loaded;
  wire table_load;

  assign table_load = issued || capture_reg || !table_loaded;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_loaded <= 1'b0;
      table_data   <= 32'd0;
    end else begin
      table_loaded <= 1'b1;
      if (table_load) begin
        table_data <= sram_dout;
      end
    end
  end

  // AHB-LITE READ
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      pending_entry <= 8'd0;
      capture_reg   <= 1'b0;
    end else begin
      pending     <= (read_start || pending) && !read_go;
      capture_reg <= read_go;
      if (read_start) begin
        pending_entry <= read_entry;
      end
    end
  end

  // FETCH PIPELINE
  assign entry_match = (table_data[26:25] == captured_channel) && (table_data[31:27] != 5'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_fetched     <= 2'd3;
      issued           <= 1'b0;
      issued_channel   <= 2'd0;
      captured         <= 1'b0;
      captured_channel <= 2'd0;
    end else begin
      issued   <= fetch;
      captured <= issued && !restart[issued_channel];
      if (fetch) begin
        last_fetched   <= fetch_channel;
        issued_channel <= fetch_channel;
      end
      captured_channel <= issued_channel;
    end
  end

  // CURSORS AND DESCRIPTORS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (channel = 0; channel < 4; channel = channel + 1) begin
        buffer[channel] <= 30'd0;
      end
      buffer_valid <= 4'd0;
    end else begin
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (restart[channel]) begin
          buffer_valid[channel] <= 1'b0;
        end else if (descriptor_take[channel]) begin
          buffer_valid[channel] <= 1'b0;
        end else if (captured && (captured_channel == channel[1:0]) && entry_match) begin
          buffer_valid[channel] <= 1'b1;
          buffer[channel]       <= {table_data[31:27], table_data[24:0]};
        end
      end
    end
  end

  // Each cursor is written by its own index, so that it gets an enable of
  // its own. A channel that fetches is never restarting.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (channel = 0; channel < 4; channel = channel + 1) begin
        cursor[channel] <= 8'd0;
      end
    end else begin
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (fetch && (fetch_channel == channel[1:0])) begin
          cursor[channel] <= cursor_next;
        end else if (restart[channel]) begin
          cursor[channel] <= 8'd0;
        end
      end
    end
  end

  assign descriptor_valid = buffer_valid;
  assign descriptors      = {buffer[3], buffer[2], buffer[1], buffer[0]};
  assign read_capture     = capture_reg;
  assign read_data        = table_data;

endmodule
