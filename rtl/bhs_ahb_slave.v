// AHB-Lite slave of the register port.
module bhs_ahb_slave (
  input          clk,
  input          rst_n,

  // AHB-Lite
  input          hsel,
  input  [15:0]  haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [1:0]   htrans,            // IDLE and BUSY differ only in bit 0
  input          hwrite,
  input  [2:0]   hsize,
  input  [31:0]  hwdata,            // only CTRL and BEAM_INIT fields are read here
  /* verilator lint_on UNUSEDSIGNAL */
  input          hready,
  output         hreadyout,
  output [31:0]  hrdata,
  output         hresp,

  // state that decides a response
  input          seq_enable,
  input  [3:0]   run_state,

  // registers
  output         register_write,
  output [7:0]   select_global,
  output [39:0]  select_config,
  input  [31:0]  register_read_data,

  // dwell table
  output         table_read_start,
  output [7:0]   table_read_entry,
  input          table_read_capture,
  input  [31:0]  table_read_data,
  output         table_write,
  output [7:0]   table_write_entry,

  // detection log
  output         log_read_start,
  output         log_read_high,
  output [7:0]   log_read_entry,
  input          log_read_capture,
  input  [31:0]  log_low_word,
  input  [31:0]  log_high_word,

  // channel read windows
  output [3:0]   window_read_start,
  output [9:0]   window_read_word,
  input  [3:0]   reply_valid,
  input  [127:0] reply_data,

  // beam initialization
  output [3:0]   beam_init_request,
  output [4:0]   beam_init_beam,
  input  [3:0]   beam_init_accept
);

  // GLOBAL WORDS
  localparam [3:0] WORD_CTRL        = 4'd1;
  localparam [3:0] WORD_TABLE_LEN   = 4'd2;
  localparam [3:0] WORD_LOG_CLEAR   = 4'd6;
  localparam [3:0] WORD_BEAM_INIT   = 4'd8;

  reg         ready_reg;
  reg         resp_reg;
  reg  [7:0]  global_select;
  reg  [39:0] config_select;
  reg         data_register_write;
  reg         data_table_read;
  reg         data_table_write;
  reg         data_log_read;
  reg         data_log_high;
  reg         data_window_read;
  reg         data_beam_init;
  reg  [1:0]  data_channel;
  reg  [9:0]  data_word;
  reg         window_start;
  reg  [31:0] window_data;
  reg         beam_captured;
  reg  [1:0]  beam_channel;
  reg  [4:0]  beam;
  reg  [7:0]  global_onehot;
  reg  [39:0] config_onehot;
  wire        accept;
  wire [3:0]  word;
  wire        is_global;
  wire        is_config;
  wire        is_table;
  wire        is_log;
  wire        is_window;
  wire        read_only;
  wire        writable;
  wire        seq_enable_now;
  wire        read_error;
  wire        error;
  wire        good;
  wire        waits;
  wire        waiting;
  wire        complete;
  wire        abort;
  integer     index;

  // ADDRESS PHASE DECODE
  assign accept = hsel && htrans[1] && hready && ready_reg;
  assign word   = haddr[5:2];

  assign is_global = (haddr[15:6] == 10'd0) && (word <= WORD_BEAM_INIT);
  assign is_config = (haddr[15:8] == 8'h01) && (word <= 4'd9);
  assign is_table  = (haddr[15:10] == 6'b000100);
  assign is_log    = (haddr[15:11] == 5'b00100);
  assign is_window = (haddr[15:14] == 2'b01);

  assign writable  = is_config || (is_global && ((word == WORD_CTRL) || (word == WORD_TABLE_LEN)
                                                 || (word == WORD_LOG_CLEAR) || (word == WORD_BEAM_INIT)));
  assign read_only = is_log || is_window || (is_global && !writable);

  // A CTRL write still in its data phase decides a table write queued behind it.
  assign seq_enable_now = (data_register_write && global_select[WORD_CTRL[2:0]]) ? hwdata[0] : seq_enable;

  assign read_error = (hsize != 3'b010) || (haddr[1:0] != 2'b00);
  assign error      = read_error
                      || !(is_global || is_config || is_table || is_log || is_window)
                      || (hwrite && read_only)
                      || (hwrite && is_table && seq_enable_now)
                      || (!hwrite && is_window && !run_state[haddr[13:12]]);

  assign good  = accept && !error;
  assign waits = (is_table && !hwrite) || is_log || is_window || (is_global && hwrite && (word == WORD_BEAM_INIT));

  always @(*) begin
    global_onehot = 8'd0;
    config_onehot = 40'd0;
    if (is_global && !word[3]) begin
      global_onehot[word[2:0]] = 1'b1;
    end
    for (index = 0; index < 40; index = index + 1) begin
      if (is_config && ({2'd0, haddr[7:6]} * 4'd10 + {2'd0, word[3:0]} == index[5:0])) begin
        config_onehot[index] = 1'b1;
      end
    end
  end

  // DATA PHASE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      global_select       <= 8'd0;
      config_select       <= 40'd0;
      data_register_write <= 1'b0;
      data_table_read     <= 1'b0;
      data_table_write    <= 1'b0;
      data_log_read       <= 1'b0;
      data_log_high       <= 1'b0;
      data_window_read    <= 1'b0;
      data_beam_init      <= 1'b0;
      data_channel        <= 2'd0;
      data_word           <= 10'd0;
      window_start        <= 1'b0;
    end else begin
      window_start <= 1'b0;
      if (ready_reg) begin
        global_select       <= good ? global_onehot : 8'd0;
        config_select       <= good ? config_onehot : 40'd0;
        data_register_write <= good && hwrite && writable && !(is_global && (word == WORD_BEAM_INIT));
        data_table_read     <= good && is_table && !hwrite;
        data_table_write    <= good && is_table && hwrite;
        data_log_read       <= good && is_log;
        data_log_high       <= haddr[2];
        data_window_read    <= good && is_window;
        data_beam_init      <= good && is_global && hwrite && (word == WORD_BEAM_INIT);
        data_channel        <= haddr[13:12];
        data_word           <= haddr[11:2];
        window_start        <= good && is_window;
      end
    end
  end

  // RESPONSE
  // hreadyout and hresp come straight from flops to meet the output budget.
  assign waiting  = !ready_reg && !resp_reg;
  assign complete = (data_table_read && table_read_capture)
                    || (data_log_read && log_read_capture)
                    || (data_window_read && reply_valid[data_channel])
                    || (data_beam_init && (beam_init_accept != 4'd0));
  assign abort    = (data_window_read && !run_state[data_channel])
                    || (data_beam_init && beam_captured && !run_state[beam_channel]);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_reg <= 1'b1;
      resp_reg  <= 1'b0;
    end else if (ready_reg) begin
      ready_reg <= !(accept && (error || waits));
      resp_reg  <= accept && error;
    end else if (resp_reg) begin
      ready_reg <= 1'b1;
    end else if (complete) begin
      ready_reg <= 1'b1;
    end else if (abort) begin
      resp_reg  <= 1'b1;
    end
  end

  // WINDOW REPLY
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_data <= 32'd0;
    end else if (waiting && data_window_read && reply_valid[data_channel]) begin
      window_data <= reply_data[32 * data_channel +: 32];
    end
  end

  // BEAM INIT
  // The channel and beam come on hwdata. They are taken in the first wait
  // cycle, and the run state is checked from the next one.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_captured <= 1'b0;
      beam_channel  <= 2'd0;
      beam          <= 5'd0;
    end else if (ready_reg) begin
      beam_captured <= 1'b0;
    end else if (waiting && data_beam_init && !beam_captured) begin
      beam_captured <= 1'b1;
      beam_channel  <= hwdata[9:8];
      beam          <= hwdata[4:0];
    end
  end

  assign beam_init_request[0] = waiting && data_beam_init && beam_captured && (beam_channel == 2'd0) && run_state[0];
  assign beam_init_request[1] = waiting && data_beam_init && beam_captured && (beam_channel == 2'd1) && run_state[1];
  assign beam_init_request[2] = waiting && data_beam_init && beam_captured && (beam_channel == 2'd2) && run_state[2];
  assign beam_init_request[3] = waiting && data_beam_init && beam_captured && (beam_channel == 2'd3) && run_state[3];
  assign beam_init_beam       = beam;

  // UNIT REQUESTS
  assign register_write    = data_register_write;
  assign select_global     = global_select;
  assign select_config     = config_select;
  // A read can fail only on size or alignment, so the read starts skip the
  // full error check, which waits on hwdata of a CTRL write in its data phase.
  assign table_read_start  = accept && !read_error && is_table && !hwrite;
  assign table_read_entry  = haddr[9:2];
  assign table_write       = data_table_write;
  assign table_write_entry = data_word[7:0];
  assign log_read_start    = accept && !read_error && is_log && !hwrite;
  assign log_read_high     = haddr[2];
  assign log_read_entry    = haddr[10:3];

  assign window_read_start[0] = window_start && (data_channel == 2'd0);
  assign window_read_start[1] = window_start && (data_channel == 2'd1);
  assign window_read_start[2] = window_start && (data_channel == 2'd2);
  assign window_read_start[3] = window_start && (data_channel == 2'd3);
  assign window_read_word     = data_word;

  // READ DATA
  assign hrdata = register_read_data
                  | (data_table_read ? table_read_data : 32'd0)
                  | ((data_log_read && !data_log_high) ? log_low_word : 32'd0)
                  | ((data_log_read && data_log_high) ? log_high_word : 32'd0)
                  | (data_window_read ? window_data : 32'd0);

  assign hreadyout = ready_reg;
  assign hresp     = resp_reg;

endmodule
