// Round-robin merge of channel reports into the detection log.
module bhs_merge (
  input         clk,
  input         rst_n,

  // reports from the four channels
  input  [3:0]   report_valid,
  input  [187:0] reports,      // channel N in bits 47N+46:47N
  output [3:0]   report_taken,
  input  [13:0]  superframe_count,

  // register port
  input         clear,
  output [8:0]  count,
  output [31:0] dropped,

  // AHB-Lite reads, started in the address phase
  input         read_start,
  input         read_high,
  input  [7:0]  read_entry,
  output        read_capture,
  output [31:0] read_low_word,
  output [31:0] read_high_word
);

  reg  [1:0]  last_served;
  reg  [8:0]  count_reg;
  reg  [31:0] dropped_reg;
  reg         pending;
  reg         pending_high;
  reg  [7:0]  pending_entry;
  reg         capture_reg;
  reg         capture_high;
  reg         capture_zero;
  reg  [31:0] low_word;
  reg  [31:0] high_word;
  reg         low_zero;
  reg         high_zero;
  reg  [1:0]  winner;
  reg  [3:0]  taken;
  wire [8:0]  count_now;
  wire        any_report;
  wire        log_write;
  wire        log_drop;
  wire        read_go;
  wire        read_go_high;
  wire [7:0]  read_go_entry;
  wire        sram_read;
  wire [46:0] winner_report;
  wire [63:0] entry;
  wire [63:0] sram_dout;
  integer     step;

  // ROUND ROBIN
  always @(*) begin
    winner = last_served;
    for (step = 4; step >= 1; step = step - 1) begin
      if (report_valid[(last_served + step[1:0]) & 2'd3]) begin
        winner = (last_served + step[1:0]) & 2'd3;
      end
    end
  end

  // A clear goes before a report in the same cycle, and the report becomes entry 0.
  assign count_now  = clear ? 9'd0 : count_reg;
  assign any_report = |report_valid;

  // A read that has already waited a cycle goes ahead of the next write.
  assign log_write = any_report && !count_now[8] && !pending;
  assign log_drop  = any_report && count_now[8];

  always @(*) begin
    taken = 4'd0;
    if (log_write || log_drop) begin
      taken[winner] = 1'b1;
    end
  end

  assign winner_report = reports[47 * winner +: 47];
  assign entry         = {1'b1, superframe_count, winner, winner_report};

  // COUNTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_served <= 2'd3;
      count_reg   <= 9'd0;
      dropped_reg <= 32'd0;
    end else begin
      if (log_write || log_drop) begin
        last_served <= winner;
      end
      if (log_write) begin
        count_reg <= count_now + 9'd1;
      end else begin
        count_reg <= count_now;
      end
      if (clear) begin
        dropped_reg <= 32'd0;
      end else if (log_drop) begin
        dropped_reg <= dropped_reg + 32'd1;
      end
    end
  end

  // READ PORT
  // A new read meets the merge's write in its address phase and waits one cycle.
  assign read_go       = pending || (read_start && !log_write);
  assign read_go_high  = pending ? pending_high : read_high;
  assign read_go_entry = pending ? pending_entry : read_entry;
  assign sram_read     = read_go && !read_go_high;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      pending_high  <= 1'b0;
      pending_entry <= 8'd0;
      capture_reg   <= 1'b0;
      capture_high  <= 1'b0;
      capture_zero  <= 1'b0;
    end else begin
      if (read_start && log_write) begin
        pending       <= 1'b1;
        pending_high  <= read_high;
        pending_entry <= read_entry;
      end else begin
        pending <= 1'b0;
      end
      capture_reg  <= read_go;
      capture_high <= read_go_high;
      capture_zero <= {1'b0, read_go_entry} >= count_now;
    end
  end

  bhs_sram_1p_256x64 u_log (
    .clk          (clk),
    .read_enable  (sram_read),
    .write_enable (log_write),
    .address      (log_write ? count_now[7:0] : read_go_entry),
    .write_data   (entry),
    .read_data    (sram_dout)
  );

  // DOUT CAPTURE
  // Entries at or above the count read as zero. The zero flags are captured
  // beside the words and applied after the flops, which keeps the DOUT cycle
  // free of logic.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_word  <= 32'd0;
      high_word <= 32'd0;
      low_zero  <= 1'b1;
      high_zero <= 1'b1;
    end else if (capture_reg && !capture_high) begin
      low_word  <= sram_dout[31:0];
      high_word <= sram_dout[63:32];
      low_zero  <= capture_zero;
      high_zero <= capture_zero;
    end
  end

  assign report_taken   = taken;
  assign count          = count_reg;
  assign dropped        = dropped_reg;
  assign read_capture   = capture_reg;
  assign read_low_word  = low_zero ? 32'd0 : low_word;
  assign read_high_word = high_zero ? 32'd0 : high_word;

endmodule
