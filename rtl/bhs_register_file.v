// Control registers and the master copy of every channel's configuration.
module bhs_register_file (
  input           clk,
  input           rst_n,

  // data phase of the AHB-Lite slave
  input           write,
  input  [31:0]   write_data,
  input  [7:0]    select_global,   // words 0x00 to 0x1C
  input  [39:0]   select_config,   // channel N register i at bit 10N+i
  output [31:0]   read_data,

  // control
  output          seq_enable,
  output [8:0]    table_length,
  output          log_clear,

  // status
  input  [3:0]    run_state,
  input  [3:0]    pending,
  input  [8:0]    log_count,
  input  [31:0]   log_dropped,
  input  [31:0]   superframe_count,

  // master copy
  output [1279:0] config_words,    // channel N register i in bits 320N+32i+31:320N+32i
  output [39:0]   config_written
);

  // GLOBAL WORDS
  localparam GLOBAL_ID          = 0;
  localparam GLOBAL_CTRL        = 1;
  localparam GLOBAL_TABLE_LEN   = 2;
  localparam GLOBAL_STATUS      = 3;
  localparam GLOBAL_LOG_COUNT   = 4;
  localparam GLOBAL_LOG_DROPPED = 5;
  localparam GLOBAL_LOG_CLEAR   = 6;
  localparam GLOBAL_SF_COUNT    = 7;

  localparam [31:0] IDENTIFIER = 32'h4248_5301;

  reg        seq_enable_reg;
  reg [8:0]  table_length_reg;
  reg [31:0] config_reg [0:39];
  reg [31:0] config_read;
  reg [31:0] global_read;
  integer    slot;

  // Implemented bits
  function [31:0] implemented;
    input integer index;
    begin
      case (index)
        0:       implemented = 32'h0000_0003;
        1:       implemented = 32'h000F_FFFF;
        2:       implemented = 32'h0001_FFFF;
        3:       implemented = 32'h0000_00F7;
        default: implemented = 32'hFFFF_FFFF;
      endcase
    end
  endfunction

  // CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_enable_reg   <= 1'b0;
      table_length_reg <= 9'd0;
    end else if (write) begin
      if (select_global[GLOBAL_CTRL]) begin
        seq_enable_reg <= write_data[0];
      end
      if (select_global[GLOBAL_TABLE_LEN]) begin
        table_length_reg <= write_data[8:0];
      end
    end
  end

  // MASTER COPY
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (slot = 0; slot < 40; slot = slot + 1) begin
        config_reg[slot] <= 32'd0;
      end
    end else if (write) begin
      for (slot = 0; slot < 40; slot = slot + 1) begin
        if (select_config[slot]) begin
          config_reg[slot] <= write_data & implemented(slot % 10);
        end
      end
    end
  end

  genvar word;
  generate
    for (word = 0; word < 40; word = word + 1) begin : gen_config
      assign config_words[32 * word +: 32] = config_reg[word];
    end
  endgenerate

  // READ
  // The selects are one-hot and registered in the address phase. Each word
  // then reaches ahb_hrdata through one AND gate and an OR tree, within the
  // output budget.
  always @(*) begin
    config_read = 32'd0;
    for (slot = 0; slot < 40; slot = slot + 1) begin
      config_read = config_read | (select_config[slot] ? config_reg[slot] : 32'd0);
    end
  end

  always @(*) begin
    global_read = 32'd0;
    if (select_global[GLOBAL_ID]) begin
      global_read = global_read | IDENTIFIER;
    end
    if (select_global[GLOBAL_CTRL]) begin
      global_read = global_read | {31'd0, seq_enable_reg};
    end
    if (select_global[GLOBAL_TABLE_LEN]) begin
      global_read = global_read | {23'd0, table_length_reg};
    end
    if (select_global[GLOBAL_STATUS]) begin
      global_read = global_read | {24'd0, pending, run_state};
    end
    if (select_global[GLOBAL_LOG_COUNT]) begin
      global_read = global_read | {23'd0, log_count};
    end
    if (select_global[GLOBAL_LOG_DROPPED]) begin
      global_read = global_read | log_dropped;
    end
    if (select_global[GLOBAL_SF_COUNT]) begin
      global_read = global_read | superframe_count;
    end
  end

  assign read_data      = config_read | global_read;
  assign seq_enable     = seq_enable_reg;
  assign table_length   = table_length_reg;
  assign log_clear      = write && select_global[GLOBAL_LOG_CLEAR];
  assign config_written = write ? select_config : 40'd0;

endmodule
