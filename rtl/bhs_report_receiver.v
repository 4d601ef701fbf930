// Fabric end of one channel's report crossing.
module bhs_report_receiver (
  input         clk,
  input         rst_n,

  // channel crossing
  input         msg_req,
  input  [2:0]  msg_type,
  input  [15:0] msg_data,
  output        msg_ack,

  // complete reports to the merge
  output        report_valid,
  output [46:0] report,        // log entry bits 46:0
  input         report_taken,

  // descriptor credit
  output        taken,
  output [1:0]  taken_epoch,

  // read window replies
  input         read_start,
  input         read_tag,
  input         read_sent,
  output        reply_valid,
  output [31:0] reply_data
);

  // MESSAGE TYPES
  localparam [2:0] REPORT0 = 3'd0;
  localparam [2:0] REPORT1 = 3'd1;
  localparam [2:0] REPORT2 = 3'd2;
  localparam [2:0] TAKEN   = 3'd3;

  wire        beat_valid;
  wire [2:0]  beat_type;
  wire [15:0] beat_data;
  wire        beat_ready;
  wire        beat;

  bhs_msg_recv u_recv (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (msg_req),
    .msg_type   (msg_type),
    .msg_data   (msg_data),
    .ack        (msg_ack),
    .recv_valid (beat_valid),
    .recv_type  (beat_type),
    .recv_data  (beat_data),
    .recv_ready (beat_ready)
  );

  reg        have_report0;
  reg        have_report1;
  reg [15:0] start_low;
  reg [15:0] second_beat;
  reg        buffer_valid;
  reg [46:0] buffer;
  reg        taken_reg;
  reg [1:0]  taken_epoch_reg;
  reg        reply_low_seen;
  reg [15:0] reply_low;
  reg        reply_valid_reg;
  reg [31:0] reply_data_reg;
  wire       report_done;

  // The last beat of a report stays in the receiver while the buffer still
  // holds the previous report.
  assign report_done = beat_valid && (beat_type == REPORT2) && have_report1;
  assign beat_ready  = !(report_done && buffer_valid);
  assign beat        = beat_valid && beat_ready;

  // REPORT ASSEMBLY
  // Only REPORT0, REPORT1, REPORT2 in that order make a report. A beat out of
  // order drops the partial report, and other message types may come between.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_report0 <= 1'b0;
      have_report1 <= 1'b0;
      start_low    <= 16'd0;
      second_beat  <= 16'd0;
    end else if (beat) begin
      case (beat_type)
        REPORT0: begin
          have_report0 <= 1'b1;
          have_report1 <= 1'b0;
          start_low    <= beat_data;
        end
        REPORT1: begin
          have_report0 <= 1'b0;
          have_report1 <= have_report0;
          second_beat  <= beat_data;
        end
        REPORT2: begin
          have_report0 <= 1'b0;
          have_report1 <= 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  // REPORT BUFFER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer       <= 47'd0;
    end else if (beat && report_done) begin
      buffer_valid <= 1'b1;
      buffer       <= {second_beat[15:14], beat_data[14:0], second_beat[13:9], second_beat[8:4], second_beat[3:0], start_low};
    end else if (report_taken) begin
      buffer_valid <= 1'b0;
    end
  end

  // DESCRIPTOR TAKEN
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_reg       <= 1'b0;
      taken_epoch_reg <= 2'd0;
    end else begin
      taken_reg       <= beat && (beat_type == TAKEN);
      taken_epoch_reg <= beat_data[1:0];
    end
  end

  // READ REPLIES
  // Type bit 1 carries the tag. A reply that comes before the newest read's
  // READ has gone out, or tagged otherwise, belongs to a cut read and is
  // dropped.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_low_seen  <= 1'b0;
      reply_low       <= 16'd0;
      reply_valid_reg <= 1'b0;
      reply_data_reg  <= 32'd0;
    end else begin
      reply_valid_reg <= 1'b0;
      if (read_start || !read_sent) begin
        reply_low_seen <= 1'b0;
      end else if (beat && beat_type[2] && (beat_type[1] == read_tag)) begin
        if (!beat_type[0]) begin
          reply_low_seen <= 1'b1;
          reply_low      <= beat_data;
        end else if (reply_low_seen) begin
          reply_low_seen  <= 1'b0;
          reply_valid_reg <= 1'b1;
          reply_data_reg  <= {beat_data, reply_low};
        end
      end
    end
  end

  assign report_valid = buffer_valid;
  assign report       = buffer;
  assign taken        = taken_reg;
  assign taken_epoch  = taken_epoch_reg;
  assign reply_valid  = reply_valid_reg;
  assign reply_data   = reply_data_reg;

endmodule
