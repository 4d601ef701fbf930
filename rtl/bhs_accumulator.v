// Cross-dwell read-add-write of the lag totals on the two accumulator banks.
module bhs_accumulator #(
  parameter LAGS = 16
) (
  input             clk,
  input             rst_n,

  input             select_valid,
  input      [3:0]  select_lag,
  input      [4:0]  select_beam,
  input             select_overwrite,
  input             select_last,
  input      [2:0]  select_scale,
  input             dump_valid,
  input      [14:0] dump_i,
  input      [14:0] dump_q,

  input             window_request,
  input             window_bank,
  input      [7:0]  window_address,
  output            window_grant,
  output reg        window_valid,
  output     [31:0] window_data,

  output reg        bank0_read_enable,
  output reg        bank1_read_enable,
  output reg [7:0]  read_address,
  input      [31:0] bank0_read_data,
  input      [31:0] bank1_read_data,
  output reg        bank0_write_enable,
  output reg        bank1_write_enable,
  output reg [7:0]  write_address,
  output reg [31:0] write_data,

  output            update_valid,
  output reg [3:0]  update_lag,
  output reg        update_last,
  output            segment_done,
  output            busy
);

  localparam [3:0] LAST_LAG = LAGS[3:0] - 4'd1;

  // READ ISSUE
  // Dump reads own port A on the cycle after a lag ends. A window read takes
  // a free cycle, and never the cycle in which port B of its bank is being
  // loaded, so the macro never reads and writes one word on one edge.
  reg        read_valid;
  reg [3:0]  read_lag;
  reg        read_bank;
  reg        read_overwrite;
  reg        read_last;
  reg [2:0]  read_scale;
  reg        read_window;
  reg        capture_valid;
  reg        capture_bank;

  assign window_grant = window_request && !select_valid
                        && !(capture_valid && capture_bank == window_bank);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_read_enable <= 1'b0;
      bank1_read_enable <= 1'b0;
      read_address      <= 8'd0;
      read_valid        <= 1'b0;
      read_lag          <= 4'd0;
      read_bank         <= 1'b0;
      read_overwrite    <= 1'b0;
      read_last         <= 1'b0;
      read_scale        <= 3'd0;
      read_window       <= 1'b0;
    end else begin
      read_valid     <= select_valid;
      read_window    <= window_grant;
      read_lag       <= select_lag;
      read_bank      <= select_lag[3];
      read_overwrite <= select_overwrite;
      read_last      <= select_last;
      read_scale     <= select_scale;
      if (select_valid) begin
        bank0_read_enable <= !select_lag[3];
        bank1_read_enable <= select_lag[3];
        read_address      <= {select_lag[2:0], select_beam};
      end else if (window_grant) begin
        bank0_read_enable <= !window_bank;
        bank1_read_enable <= window_bank;
        read_address      <= window_address;
      end else begin
        bank0_read_enable <= 1'b0;
        bank1_read_enable <= 1'b0;
      end
    end
  end

  // SCALE
  wire [15:0] scaled_i;
  wire [15:0] scaled_q;

  assign scaled_i = $signed({dump_i[14], dump_i}) >>> read_scale;
  assign scaled_q = $signed({dump_q[14], dump_q}) >>> read_scale;

  reg        macro_valid;
  reg [3:0]  macro_lag;
  reg        macro_bank;
  reg        macro_overwrite;
  reg        macro_last;
  reg [15:0] macro_i;
  reg [15:0] macro_q;
  reg [7:0]  macro_address;
  reg        macro_read0;
  reg        macro_read1;
  reg        macro_window;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid     <= 1'b0;
      macro_lag       <= 4'd0;
      macro_bank      <= 1'b0;
      macro_overwrite <= 1'b0;
      macro_last      <= 1'b0;
      macro_i         <= 16'd0;
      macro_q         <= 16'd0;
      macro_address   <= 8'd0;
      macro_read0     <= 1'b0;
      macro_read1     <= 1'b0;
      macro_window    <= 1'b0;
    end else begin
      macro_valid     <= read_valid && dump_valid;
      macro_lag       <= read_lag;
      macro_bank      <= read_bank;
      macro_overwrite <= read_overwrite;
      macro_last      <= read_last;
      macro_i         <= scaled_i;
      macro_q         <= scaled_q;
      macro_address   <= read_address;
      macro_read0     <= bank0_read_enable;
      macro_read1     <= bank1_read_enable;
      macro_window    <= read_window;
    end
  end

  // CAPTURE
  // Nothing else happens in the cycle that brings DOUT to these flops.
  reg [31:0] capture0;
  reg [31:0] capture1;
  reg [3:0]  capture_lag;
  reg        capture_overwrite;
  reg        capture_last;
  reg [15:0] capture_i;
  reg [15:0] capture_q;
  reg [7:0]  capture_address;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture0 <= 32'd0;
      capture1 <= 32'd0;
    end else begin
      if (macro_read0) begin
        capture0 <= bank0_read_data;
      end
      if (macro_read1) begin
        capture1 <= bank1_read_data;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid     <= 1'b0;
      capture_bank      <= 1'b0;
      capture_lag       <= 4'd0;
      capture_overwrite <= 1'b0;
      capture_last      <= 1'b0;
      capture_i         <= 16'd0;
      capture_q         <= 16'd0;
      capture_address   <= 8'd0;
      window_valid      <= 1'b0;
    end else begin
      capture_valid     <= macro_valid;
      capture_bank      <= macro_bank;
      capture_lag       <= macro_lag;
      capture_overwrite <= macro_overwrite;
      capture_last      <= macro_last;
      capture_i         <= macro_i;
      capture_q         <= macro_q;
      capture_address   <= macro_address;
      window_valid      <= macro_window;
    end
  end

  reg window_bank_captured;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_bank_captured <= 1'b0;
    end else begin
      window_bank_captured <= macro_read1;
    end
  end

  assign window_data = window_bank_captured ? capture1 : capture0;

  // ADD AND SATURATE
  wire [31:0] old_total;
  wire [16:0] sum_i;
  wire [16:0] sum_q;
  reg  [15:0] new_i;
  reg  [15:0] new_q;

  assign old_total = capture_bank ? capture1 : capture0;
  assign sum_i     = {old_total[15], old_total[15:0]} + {capture_i[15], capture_i};
  assign sum_q     = {old_total[31], old_total[31:16]} + {capture_q[15], capture_q};

  always @(*) begin
    if (capture_overwrite) begin
      new_i = capture_i;
    end else if (sum_i[16] != sum_i[15]) begin
      new_i = sum_i[16] ? 16'h8000 : 16'h7fff;
    end else begin
      new_i = sum_i[15:0];
    end
  end

  always @(*) begin
    if (capture_overwrite) begin
      new_q = capture_q;
    end else if (sum_q[16] != sum_q[15]) begin
      new_q = sum_q[16] ? 16'h8000 : 16'h7fff;
    end else begin
      new_q = sum_q[15:0];
    end
  end

  // WRITE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_write_enable <= 1'b0;
      bank1_write_enable <= 1'b0;
      write_address      <= 8'd0;
      write_data         <= 32'd0;
      update_lag         <= 4'd0;
      update_last        <= 1'b0;
    end else begin
      bank0_write_enable <= capture_valid && !capture_bank;
      bank1_write_enable <= capture_valid && capture_bank;
      if (capture_valid) begin
        write_address <= capture_address;
        write_data    <= {new_q, new_i};
        update_lag    <= capture_lag;
        update_last   <= capture_last;
      end
    end
  end

  assign update_valid = bank0_write_enable || bank1_write_enable;
  assign segment_done = update_valid && (update_lag == LAST_LAG);

  assign busy = select_valid || read_valid || read_window || macro_valid || macro_window
                || capture_valid || window_valid || update_valid
                || bank0_read_enable || bank1_read_enable;

endmodule
