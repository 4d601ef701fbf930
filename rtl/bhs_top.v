// Top level of Plumbago-BHS with its four channel partitions.
module bhs_top (
  input         ch_clk0,
  input         ch_clk1,
  input         ch_clk2,
  input         ch_clk3,
  input         fab_clk,
  input         fab_rst_n,
  input         ch0_rst_n,
  input         ch1_rst_n,
  input         ch2_rst_n,
  input         ch3_rst_n,

  // samples
  input  [15:0] ch0_axis_tdata,
  input         ch0_axis_tvalid,
  input  [15:0] ch1_axis_tdata,
  input         ch1_axis_tvalid,
  input  [15:0] ch2_axis_tdata,
  input         ch2_axis_tvalid,
  input  [15:0] ch3_axis_tdata,
  input         ch3_axis_tvalid,

  // stop handshakes
  input         ch0_stop_req,
  output        ch0_stop_ack,
  input         ch1_stop_req,
  output        ch1_stop_ack,
  input         ch2_stop_req,
  output        ch2_stop_ack,
  input         ch3_stop_req,
  output        ch3_stop_ack,

  input         superframe_pulse,

  // AHB-Lite
  input         ahb_hsel,
  input  [15:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  output        ahb_hreadyout,
  output [31:0] ahb_hrdata,
  output        ahb_hresp,

  // scan
  input         scan_en,
  input         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [19:0] scan_in,            // bits 19:16 are joined when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output [19:0] scan_out
);

  // FABRIC SIGNALS
  wire [3:0]    running;
  wire [3:0]    run_state;
  wire          sf_mark;
  wire [31:0]   superframe_count;
  wire          seq_enable;
  wire [8:0]    table_length;
  wire          sequence_start;
  wire          sequence_stop;
  wire [3:0]    descriptor_valid;
  wire [119:0]  descriptors;
  wire [3:0]    descriptor_take;
  wire          register_write;
  wire [7:0]    select_global;
  wire [39:0]   select_config;
  wire [31:0]   register_read_data;
  wire [1279:0] config_words;
  wire [39:0]   config_written;
  wire [3:0]    pending;
  wire [3:0]    channel_enable;
  wire          log_clear;
  wire [8:0]    log_count;
  wire [31:0]   log_dropped;
  wire          table_read_start;
  wire [7:0]    table_read_entry;
  wire          table_read_capture;
  wire [31:0]   table_read_data;
  wire          table_write;
  wire [7:0]    table_write_entry;
  wire          log_read_start;
  wire          log_read_high;
  wire [7:0]    log_read_entry;
  wire          log_read_capture;
  wire [31:0]   log_low_word;
  wire [31:0]   log_high_word;
  wire [3:0]    window_read_start;
  wire [9:0]    window_read_word;
  wire [3:0]    read_tag;
  wire [3:0]    read_sent;
  wire [3:0]    reply_valid;
  wire [127:0]  reply_data;
  wire [3:0]    beam_init_request;
  wire [4:0]    beam_init_beam;
  wire [3:0]    beam_init_accept;
  wire [3:0]    report_valid;
  wire [187:0]  reports;
  wire [3:0]    report_taken;
  wire [3:0]    taken;
  wire [7:0]    taken_epoch;

  // CHANNEL SIGNALS
  wire [3:0]    ch_clk;
  wire [3:0]    ch_rst_n;
  wire [63:0]   axis_tdata;
  wire [3:0]    axis_tvalid;
  wire [3:0]    stop_req;
  wire [3:0]    stop_ack;
  wire [3:0]    clk_en;
  wire [3:0]    hold;
  wire [3:0]    stop;
  wire [3:0]    idle;
  wire [3:0]    command_req;
  wire [11:0]   command_type;
  wire [63:0]   command_data;
  wire [3:0]    command_ack;
  wire [3:0]    message_req;
  wire [11:0]   message_type;
  wire [63:0]   message_data;
  wire [3:0]    message_ack;

  assign ch_clk      = {ch_clk3, ch_clk2, ch_clk1, ch_clk0};
  assign ch_rst_n    = {ch3_rst_n, ch2_rst_n, ch1_rst_n, ch0_rst_n};
  assign axis_tdata  = {ch3_axis_tdata, ch2_axis_tdata, ch1_axis_tdata, ch0_axis_tdata};
  assign axis_tvalid = {ch3_axis_tvalid, ch2_axis_tvalid, ch1_axis_tvalid, ch0_axis_tvalid};
  assign stop_req    = {ch3_stop_req, ch2_stop_req, ch1_stop_req, ch0_stop_req};

  assign ch0_stop_ack = stop_ack[0];
  assign ch1_stop_ack = stop_ack[1];
  assign ch2_stop_ack = stop_ack[2];
  assign ch3_stop_ack = stop_ack[3];

  assign scan_out[19:16] = 4'd0;

  // CHANNEL 0
  bhs_stop_control u_stop_control0 (
    .clk      (ch_clk[0]),
    .rst_n    (ch_rst_n[0]),
    .stop_req (stop_req[0]),
    .idle     (idle[0]),
    .stop     (stop[0]),
    .hold     (hold[0]),
    .clk_en   (clk_en[0]),
    .stop_ack (stop_ack[0]),
    .running  (running[0])
  );

  bhs_channel u_channel0 (
    .ch_clk       (ch_clk[0]),
    .rst_n        (ch_rst_n[0]),
    .axis_tdata   (axis_tdata[15:0]),
    .axis_tvalid  (axis_tvalid[0]),
    .clk_en       (clk_en[0]),
    .hold         (hold[0]),
    .stop         (stop[0]),
    .idle         (idle[0]),
    .msg_in_req   (command_req[0]),
    .msg_in_type  (command_type[2:0]),
    .msg_in_data  (command_data[15:0]),
    .msg_in_ack   (command_ack[0]),
    .msg_out_req  (message_req[0]),
    .msg_out_type (message_type[2:0]),
    .msg_out_data (message_data[15:0]),
    .msg_out_ack  (message_ack[0]),
    .sf_mark      (sf_mark),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  bhs_command_sender u_command_sender0 (
    .clk               (fab_clk),
    .rst_n             (fab_rst_n),
    .run_state         (run_state[0]),
    .seq_enable        (seq_enable),
    .sequence_start    (sequence_start),
    .sequence_stop     (sequence_stop),
    .config_words      (config_words[319:0]),
    .config_written    (config_written[9:0]),
    .pending           (pending[0]),
    .beam_init_request (beam_init_request[0]),
    .beam_init_beam    (beam_init_beam),
    .beam_init_accept  (beam_init_accept[0]),
    .read_start        (window_read_start[0]),
    .read_word         (window_read_word),
    .read_tag          (read_tag[0]),
    .read_sent         (read_sent[0]),
    .descriptor_valid  (descriptor_valid[0]),
    .descriptor        (descriptors[29:0]),
    .descriptor_take   (descriptor_take[0]),
    .taken             (taken[0]),
    .taken_epoch       (taken_epoch[1:0]),
    .msg_req           (command_req[0]),
    .msg_type          (command_type[2:0]),
    .msg_data          (command_data[15:0]),
    .msg_ack           (command_ack[0])
  );

  bhs_report_receiver u_report_receiver0 (
    .clk          (fab_clk),
    .rst_n        (fab_rst_n),
    .msg_req      (message_req[0]),
    .msg_type     (message_type[2:0]),
    .msg_data     (message_data[15:0]),
    .msg_ack      (message_ack[0]),
    .report_valid (report_valid[0]),
    .report       (reports[46:0]),
    .report_taken (report_taken[0]),
    .taken        (taken[0]),
    .taken_epoch  (taken_epoch[1:0]),
    .read_start   (window_read_start[0]),
    .read_tag     (read_tag[0]),
    .read_sent    (read_sent[0]),
    .reply_valid  (reply_valid[0]),
    .reply_data   (reply_data[31:0])
  );

  // CHANNEL 1
  bhs_stop_control u_stop_control1 (
    .clk      (ch_clk[1]),
    .rst_n    (ch_rst_n[1]),
    .stop_req (stop_req[1]),
    .idle     (idle[1]),
    .stop     (stop[1]),
    .hold     (hold[1]),
    .clk_en   (clk_en[1]),
    .stop_ack (stop_ack[1]),
    .running  (running[1])
  );

  bhs_channel u_channel1 (
    .ch_clk       (ch_clk[1]),
    .rst_n        (ch_rst_n[1]),
    .axis_tdata   (axis_tdata[31:16]),
    .axis_tvalid  (axis_tvalid[1]),
    .clk_en       (clk_en[1]),
    .hold         (hold[1]),
    .stop         (stop[1]),
    .idle         (idle[1]),
    .msg_in_req   (command_req[1]),
    .msg_in_type  (command_type[5:3]),
    .msg_in_data  (command_data[31:16]),
    .msg_in_ack   (command_ack[1]),
    .msg_out_req  (message_req[1]),
    .msg_out_type (message_type[5:3]),
    .msg_out_data (message_data[31:16]),
    .msg_out_ack  (message_ack[1]),
    .sf_mark      (sf_mark),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  bhs_command_sender u_command_sender1 (
    .clk               (fab_clk),
    .rst_n             (fab_rst_n),
    .run_state         (run_state[1]),
    .seq_enable        (seq_enable),
    .sequence_start    (sequence_start),
    .sequence_stop     (sequence_stop),
    .config_words      (config_words[639:320]),
    .config_written    (config_written[19:10]),
    .pending           (pending[1]),
    .beam_init_request (beam_init_request[1]),
    .beam_init_beam    (beam_init_beam),
    .beam_init_accept  (beam_init_accept[1]),
    .read_start        (window_read_start[1]),
    .read_word         (window_read_word),
    .read_tag          (read_tag[1]),
    .read_sent         (read_sent[1]),
    .descriptor_valid  (descriptor_valid[1]),
    .descriptor        (descriptors[59:30]),
    .descriptor_take   (descriptor_take[1]),
    .taken             (taken[1]),
    .taken_epoch       (taken_epoch[3:2]),
    .msg_req           (command_req[1]),
    .msg_type          (command_type[5:3]),
    .msg_data          (command_data[31:16]),
    .msg_ack           (command_ack[1])
  );

  bhs_report_receiver u_report_receiver1 (
    .clk          (fab_clk),
    .rst_n        (fab_rst_n),
    .msg_req      (message_req[1]),
    .msg_type     (message_type[5:3]),
    .msg_data     (message_data[31:16]),
    .msg_ack      (message_ack[1]),
    .report_valid (report_valid[1]),
    .report       (reports[93:47]),
    .report_taken (report_taken[1]),
    .taken        (taken[1]),
    .taken_epoch  (taken_epoch[3:2]),
    .read_start   (window_read_start[1]),
    .read_tag     (read_tag[1]),
    .read_sent    (read_sent[1]),
    .reply_valid  (reply_valid[1]),
    .reply_data   (reply_data[63:32])
  );

  // CHANNEL 2
  bhs_stop_control u_stop_control2 (
    .clk      (ch_clk[2]),
    .rst_n    (ch_rst_n[2]),
    .stop_req (stop_req[2]),
    .idle     (idle[2]),
    .stop     (stop[2]),
    .hold     (hold[2]),
    .clk_en   (clk_en[2]),
    .stop_ack (stop_ack[2]),
    .running  (running[2])
  );

  bhs_channel u_channel2 (
    .ch_clk       (ch_clk[2]),
    .rst_n        (ch_rst_n[2]),
    .axis_tdata   (axis_tdata[47:32]),
    .axis_tvalid  (axis_tvalid[2]),
    .clk_en       (clk_en[2]),
    .hold         (hold[2]),
    .stop         (stop[2]),
    .idle         (idle[2]),
    .msg_in_req   (command_req[2]),
    .msg_in_type  (command_type[8:6]),
    .msg_in_data  (command_data[47:32]),
    .msg_in_ack   (command_ack[2]),
    .msg_out_req  (message_req[2]),
    .msg_out_type (message_type[8:6]),
    .msg_out_data (message_data[47:32]),
    .msg_out_ack  (message_ack[2]),
    .sf_mark      (sf_mark),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  bhs_command_sender u_command_sender2 (
    .clk               (fab_clk),
    .rst_n             (fab_rst_n),
    .run_state         (run_state[2]),
    .seq_enable        (seq_enable),
    .sequence_start    (sequence_start),
    .sequence_stop     (sequence_stop),
    .config_words      (config_words[959:640]),
    .config_written    (config_written[29:20]),
    .pending           (pending[2]),
    .beam_init_request (beam_init_request[2]),
    .beam_init_beam    (beam_init_beam),
    .beam_init_accept  (beam_init_accept[2]),
    .read_start        (window_read_start[2]),
    .read_word         (window_read_word),
    .read_tag          (read_tag[2]),
    .read_sent         (read_sent[2]),
    .descriptor_valid  (descriptor_valid[2]),
    .descriptor        (descriptors[89:60]),
    .descriptor_take   (descriptor_take[2]),
    .taken             (taken[2]),
    .taken_epoch       (taken_epoch[5:4]),
    .msg_req           (command_req[2]),
    .msg_type          (command_type[8:6]),
    .msg_data          (command_data[47:32]),
    .msg_ack           (command_ack[2])
  );

  bhs_report_receiver u_report_receiver2 (
    .clk          (fab_clk),
    .rst_n        (fab_rst_n),
    .msg_req      (message_req[2]),
    .msg_type     (message_type[8:6]),
    .msg_data     (message_data[47:32]),
    .msg_ack      (message_ack[2]),
    .report_valid (report_valid[2]),
    .report       (reports[140:94]),
    .report_taken (report_taken[2]),
    .taken        (taken[2]),
    .taken_epoch  (taken_epoch[5:4]),
    .read_start   (window_read_start[2]),
    .read_tag     (read_tag[2]),
    .read_sent    (read_sent[2]),
    .reply_valid  (reply_valid[2]),
    .reply_data   (reply_data[95:64])
  );

  // CHANNEL 3
  bhs_stop_control u_stop_control3 (
    .clk      (ch_clk[3]),
    .rst_n    (ch_rst_n[3]),
    .stop_req (stop_req[3]),
    .idle     (idle[3]),
    .stop     (stop[3]),
    .hold     (hold[3]),
    .clk_en   (clk_en[3]),
    .stop_ack (stop_ack[3]),
    .running  (running[3])
  );

  bhs_channel u_channel3 (
    .ch_clk       (ch_clk[3]),
    .rst_n        (ch_rst_n[3]),
    .axis_tdata   (axis_tdata[63:48]),
    .axis_tvalid  (axis_tvalid[3]),
    .clk_en       (clk_en[3]),
    .hold         (hold[3]),
    .stop         (stop[3]),
    .idle         (idle[3]),
    .msg_in_req   (command_req[3]),
    .msg_in_type  (command_type[11:9]),
    .msg_in_data  (command_data[63:48]),
    .msg_in_ack   (command_ack[3]),
    .msg_out_req  (message_req[3]),
    .msg_out_type (message_type[11:9]),
    .msg_out_data (message_data[63:48]),
    .msg_out_ack  (message_ack[3]),
    .sf_mark      (sf_mark),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  bhs_command_sender u_command_sender3 (
    .clk               (fab_clk),
    .rst_n             (fab_rst_n),
    .run_state         (run_state[3]),
    .seq_enable        (seq_enable),
    .sequence_start    (sequence_start),
    .sequence_stop     (sequence_stop),
    .config_words      (config_words[1279:960]),
    .config_written    (config_written[39:30]),
    .pending           (pending[3]),
    .beam_init_request (beam_init_request[3]),
    .beam_init_beam    (beam_init_beam),
    .beam_init_accept  (beam_init_accept[3]),
    .read_start        (window_read_start[3]),
    .read_word         (window_read_word),
    .read_tag          (read_tag[3]),
    .read_sent         (read_sent[3]),
    .descriptor_valid  (descriptor_valid[3]),
    .descriptor        (descriptors[119:90]),
    .descriptor_take   (descriptor_take[3]),
    .taken             (taken[3]),
    .taken_epoch       (taken_epoch[7:6]),
    .msg_req           (command_req[3]),
    .msg_type          (command_type[11:9]),
    .msg_data          (command_data[63:48]),
    .msg_ack           (command_ack[3])
  );

  bhs_report_receiver u_report_receiver3 (
    .clk          (fab_clk),
    .rst_n        (fab_rst_n),
    .msg_req      (message_req[3]),
    .msg_type     (message_type[11:9]),
    .msg_data     (message_data[63:48]),
    .msg_ack      (message_ack[3]),
    .report_valid (report_valid[3]),
    .report       (reports[187:141]),
    .report_taken (report_taken[3]),
    .taken        (taken[3]),
    .taken_epoch  (taken_epoch[7:6]),
    .read_start   (window_read_start[3]),
    .read_tag     (read_tag[3]),
    .read_sent    (read_sent[3]),
    .reply_valid  (reply_valid[3]),
    .reply_data   (reply_data[127:96])
  );

  // RUN STATE INTO THE FABRIC DOMAIN
  bhs_sync #(
    .WIDTH (4)
  ) u_run_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (running),
    .q     (run_state)
  );

  // REGISTER PORT
  bhs_ahb_slave u_ahb_slave (
    .clk                (fab_clk),
    .rst_n              (fab_rst_n),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hreadyout          (ahb_hreadyout),
    .hrdata             (ahb_hrdata),
    .hresp              (ahb_hresp),
    .seq_enable         (seq_enable),
    .run_state          (run_state),
    .register_write     (register_write),
    .select_global      (select_global),
    .select_config      (select_config),
    .register_read_data (register_read_data),
    .table_read_start   (table_read_start),
    .table_read_entry   (table_read_entry),
    .table_read_capture (table_read_capture),
    .table_read_data    (table_read_data),
    .table_write        (table_write),
    .table_write_entry  (table_write_entry),
    .log_read_start     (log_read_start),
    .log_read_high      (log_read_high),
    .log_read_entry     (log_read_entry),
    .log_read_capture   (log_read_capture),
    .log_low_word       (log_low_word),
    .log_high_word      (log_high_word),
    .window_read_start  (window_read_start),
    .window_read_word   (window_read_word),
    .reply_valid        (reply_valid),
    .reply_data         (reply_data),
    .beam_init_request  (beam_init_request),
    .beam_init_beam     (beam_init_beam),
    .beam_init_accept   (beam_init_accept)
  );

  bhs_register_file u_register_file (
    .clk              (fab_clk),
    .rst_n            (fab_rst_n),
    .write            (register_write),
    .write_data       (ahb_hwdata),
    .select_global    (select_global),
    .select_config    (select_config),
    .read_data        (register_read_data),
    .seq_enable       (seq_enable),
    .table_length     (table_length),
    .log_clear        (log_clear),
    .run_state        (run_state),
    .pending          (pending),
    .log_count        (log_count),
    .log_dropped      (log_dropped),
    .superframe_count (superframe_count),
    .config_words     (config_words),
    .config_written   (config_written)
  );

  // HOP PLAN
  bhs_superframe u_superframe (
    .clk              (fab_clk),
    .rst_n            (fab_rst_n),
    .superframe_pulse (superframe_pulse),
    .mark             (sf_mark),
    .count            (superframe_count)
  );

  assign channel_enable = {config_words[960], config_words[640], config_words[320], config_words[0]};

  bhs_sequencer u_sequencer (
    .clk              (fab_clk),
    .rst_n            (fab_rst_n),
    .enable           (seq_enable),
    .table_length     (table_length),
    .run_state        (run_state),
    .channel_enable   (channel_enable),
    .sequence_start   (sequence_start),
    .sequence_stop    (sequence_stop),
    .descriptor_valid (descriptor_valid),
    .descriptors      (descriptors),
    .descriptor_take  (descriptor_take),
    .read_start       (table_read_start),
    .read_entry       (table_read_entry),
    .read_capture     (table_read_capture),
    .read_data        (table_read_data),
    .write            (table_write),
    .write_entry      (table_write_entry),
    .write_data       (ahb_hwdata)
  );

  // DETECTION LOG
  bhs_merge u_merge (
    .clk              (fab_clk),
    .rst_n            (fab_rst_n),
    .report_valid     (report_valid),
    .reports          (reports),
    .report_taken     (report_taken),
    .superframe_count (superframe_count[13:0]),
    .clear            (log_clear),
    .count            (log_count),
    .dropped          (log_dropped),
    .read_start       (log_read_start),
    .read_high        (log_read_high),
    .read_entry       (log_read_entry),
    .read_capture     (log_read_capture),
    .read_low_word    (log_low_word),
    .read_high_word   (log_high_word)
  );

endmodule
