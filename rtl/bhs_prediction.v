// Beam state port and the dwell-start prediction of the NCO's starting values.
module bhs_prediction (
  input             clk,
  input             rst_n,

  input             strobe,
  input      [4:0]  strobe_beam,
  input      [19:0] strobe_sample,
  input             strobe_initialized,

  output     [31:0] working_frequency,
  output     [15:0] working_rate,
  output     [6:0]  working_phase,
  output     [3:0]  working_generation,
  output reg        load_ready,
  output reg [6:0]  load_phase,
  output reg [31:0] load_next_phase,
  output reg [31:0] load_next_frequency,
  output reg [15:0] load_rate,
  input             load_taken,

  input             detector_request,
  input      [4:0]  detector_beam,
  input      [63:0] detector_word,
  output            detector_grant,

  input             init_request,
  input             init_allowed,
  input      [4:0]  init_beam,
  input      [63:0] init_word,
  output            init_grant,

  input             window_request,
  input      [5:0]  window_address,
  output            window_grant,
  output reg        window_valid,
  output reg [63:0] window_data,

  output reg        state_enable,
  output reg        state_write_enable,
  output reg [5:0]  state_address,
  output reg [63:0] state_write_data,
  input      [63:0] state_read_data,

  output            busy
);

  // SEQUENCER
  localparam [2:0] IDLE           = 3'd0;
  localparam [2:0] READ_COMMITTED = 3'd1;
  localparam [2:0] READ_PENDING   = 3'd2;
  localparam [2:0] WAIT_READS     = 3'd3;
  localparam [2:0] ZERO_COMMITTED = 3'd4;
  localparam [2:0] ZERO_PENDING   = 3'd5;

  localparam [1:0] OWNER_NONE      = 2'd0;
  localparam [1:0] OWNER_COMMITTED = 2'd1;
  localparam [1:0] OWNER_PENDING   = 2'd2;
  localparam [1:0] OWNER_WINDOW    = 2'd3;

  reg [63:0] working_word;
  reg [2:0]  state;
  reg [4:0]  beam;
  reg [20:0] first_sample;
  reg        commit_request;
  reg        init_second;
  reg [4:0]  init_second_beam;
  reg [1:0]  issue_owner;
  reg [1:0]  macro_owner;
  reg [1:0]  capture_owner;
  reg [63:0] capture;
  reg        product_start;

  wire prediction_request;
  wire prediction_grant;
  wire init_blocked;
  wire init_first_grant;

  assign prediction_request = (state == READ_COMMITTED) || (state == READ_PENDING)
                              || (state == ZERO_COMMITTED) || (state == ZERO_PENDING)
                              || commit_request;

  // PORT PRIORITY
  // An initialization's second write follows its first without a gap, so a
  // dwell start never reads one new and one old word. Then come the
  // prediction, the detector's buffered write, a new initialization and
  // window reads. An initialization waits while the prediction still has to
  // commit the same beam.
  assign init_blocked     = (state != IDLE || commit_request) && (beam == init_beam);
  assign prediction_grant = !init_second && prediction_request;
  assign detector_grant   = !init_second && !prediction_request && detector_request;
  assign init_first_grant = !init_second && !prediction_request && !detector_request
                            && init_request && init_allowed && !init_blocked;
  assign window_grant     = !init_second && !prediction_request && !detector_request
                            && !(init_request && init_allowed && !init_blocked) && window_request;
  assign init_grant       = init_first_grant;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_second      <= 1'b0;
      init_second_beam <= 5'd0;
    end else begin
      init_second      <= init_first_grant;
      init_second_beam <= init_beam;
    end
  end

  // STATE PORT
  // Every macro input comes straight from these flops. The data flops keep
  // the initialization word for its second write.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_enable       <= 1'b0;
      state_write_enable <= 1'b0;
      state_address      <= 6'd0;
      state_write_data   <= 64'd0;
      issue_owner        <= OWNER_NONE;
    end else begin
      state_enable       <= 1'b0;
      state_write_enable <= 1'b0;
      issue_owner        <= OWNER_NONE;
      if (init_second) begin
        state_enable       <= 1'b1;
        state_write_enable <= 1'b1;
        state_address      <= {init_second_beam, 1'b1};
      end else if (prediction_grant) begin
        state_enable <= 1'b1;
        case (state)
          READ_COMMITTED: begin
            state_address <= {beam, 1'b0};
            issue_owner   <= OWNER_COMMITTED;
          end
          READ_PENDING: begin
            state_address <= {beam, 1'b1};
            issue_owner   <= OWNER_PENDING;
          end
          ZERO_COMMITTED: begin
            state_write_enable <= 1'b1;
            state_address      <= {beam, 1'b0};
            state_write_data   <= 64'd0;
          end
          ZERO_PENDING: begin
            state_write_enable <= 1'b1;
            state_address      <= {beam, 1'b1};
            state_write_data   <= 64'd0;
          end
          default: begin
            state_write_enable <= 1'b1;
            state_address      <= {beam, 1'b0};
            state_write_data   <= working_word;
          end
        endcase
      end else if (detector_grant) begin
        state_enable       <= 1'b1;
        state_write_enable <= 1'b1;
        state_address      <= {detector_beam, 1'b1};
        state_write_data   <= detector_word;
      end else if (init_first_grant) begin
        state_enable       <= 1'b1;
        state_write_enable <= 1'b1;
        state_address      <= {init_beam, 1'b0};
        state_write_data   <= init_word;
      end else if (window_grant) begin
        state_enable  <= 1'b1;
        state_address <= window_address;
        issue_owner   <= OWNER_WINDOW;
      end
    end
  end

  // CAPTURE
  // Nothing else happens in the cycle that brings DOUT to these flops.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_owner   <= OWNER_NONE;
      capture_owner <= OWNER_NONE;
      capture       <= 64'd0;
    end else begin
      macro_owner   <= issue_owner;
      capture_owner <= macro_owner;
      if (macro_owner != OWNER_NONE) begin
        capture <= state_read_data;
      end
    end
  end

  always @(*) begin
    window_valid = (capture_owner == OWNER_WINDOW);
    window_data  = capture;
  end

  // NEWER-THAN COMPARE
  wire [3:0] generation_step;
  wire       pending_newer;

  assign generation_step = capture[63:60] - working_word[63:60];
  assign pending_newer   = (generation_step != 4'd0) && !generation_step[3];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      beam           <= 5'd0;
      first_sample   <= 21'd0;
      working_word   <= 64'd0;
      commit_request <= 1'b0;
      product_start  <= 1'b0;
    end else begin
      product_start <= 1'b0;
      if (commit_request && prediction_grant) begin
        commit_request <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (strobe) begin
            beam         <= strobe_beam;
            first_sample <= {1'b0, strobe_sample} + 21'd16;
            state        <= strobe_initialized ? READ_COMMITTED : ZERO_COMMITTED;
          end
        end
        READ_COMMITTED: begin
          if (prediction_grant) begin
            state <= READ_PENDING;
          end
        end
        READ_PENDING: begin
          if (prediction_grant) begin
            state <= WAIT_READS;
          end
        end
        WAIT_READS: begin
          if (capture_owner == OWNER_COMMITTED) begin
            working_word <= capture;
          end
          if (capture_owner == OWNER_PENDING) begin
            if (pending_newer) begin
              working_word   <= capture;
              commit_request <= 1'b1;
            end
            product_start <= 1'b1;
            state         <= IDLE;
          end
        end
        ZERO_COMMITTED: begin
          if (prediction_grant) begin
            working_word <= 64'd0;
            state        <= ZERO_PENDING;
          end
        end
        default: begin
          if (prediction_grant) begin
            product_start <= 1'b1;
            state         <= IDLE;
          end
        end
      endcase
    end
  end

  // PRODUCT
  // F(0) = FREQ + sext(RATE) * (S + 16) modulo 2^32. The load values add
  // RATE or the phase to F(0), and all three come out of one carry-save
  // tree so that no 32-bit carry has to ripple within a cycle.
  wire [15:0] rate;
  wire [31:0] frequency;
  wire [31:0] rate_extended;
  wire [31:0] frequency_sum;
  wire [31:0] frequency_carry;
  wire [31:0] phase_sum;
  wire [31:0] phase_carry;
  reg         product_valid;
  reg  [31:0] product_sum;
  reg  [31:0] product_carry;
  reg         low_valid;
  reg  [16:0] frequency_low;
  reg  [15:0] frequency_sum_high;
  reg  [15:0] frequency_carry_high;
  reg  [16:0] phase_low;
  reg  [15:0] phase_sum_high;
  reg  [15:0] phase_carry_high;
  wire [15:0] frequency_high;
  wire [15:0] phase_high;

  assign rate          = working_word[47:32];
  assign frequency     = working_word[31:0];
  assign rate_extended = {{16{rate[15]}}, rate};

  assign working_frequency  = working_word[31:0];
  assign working_rate       = working_word[47:32];
  assign working_phase      = working_word[59:53];
  assign working_generation = working_word[63:60];

  function [31:0] majority;
    input [31:0] first;
    input [31:0] second;
    input [31:0] third;
    begin
      majority = (first & second) | (first & third) | (second & third);
    end
  endfunction

  // CARRY-SAVE TREE
  // Row 0 is FREQ and row k + 1 is RATE shifted by k where bit k of S + 16
  // is set. Each step takes the three oldest vectors and appends their sum
  // and carry, which keeps the tree seven compressors deep.
  localparam ROWS  = 22;
  localparam STEPS = ROWS - 2;

  reg [31:0] tree [0:ROWS+2*STEPS-1];
  integer    row;
  integer    step;

  always @(*) begin
    tree[0] = frequency;
    for (row = 1; row < ROWS; row = row + 1) begin
      tree[row] = first_sample[row-1] ? rate_extended << (row - 1) : 32'd0;
    end

    for (step = 0; step < STEPS; step = step + 1) begin
      tree[ROWS+2*step]   = tree[3*step] ^ tree[3*step+1] ^ tree[3*step+2];
      tree[ROWS+2*step+1] = majority(tree[3*step], tree[3*step+1], tree[3*step+2]) << 1;
    end
  end

  // LOAD VALUE ROWS
  // The next frequency adds RATE once more, and the next phase adds the
  // starting phase at bit 25.
  assign frequency_sum   = product_sum ^ product_carry ^ rate_extended;
  assign frequency_carry = majority(product_sum, product_carry, rate_extended) << 1;
  assign phase_sum       = product_sum ^ product_carry ^ {working_word[59:53], 25'd0};
  assign phase_carry     = majority(product_sum, product_carry, {working_word[59:53], 25'd0}) << 1;

  // PIPELINE
  // The carry-propagate adds are split into 16-bit halves over two cycles.
  // Each stage loads only in the cycle that sets its valid flag, since the
  // load values are read at low_valid alone.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      low_valid     <= 1'b0;
    end else begin
      product_valid <= product_start;
      low_valid     <= product_valid;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum   <= 32'd0;
      product_carry <= 32'd0;
    end else if (product_start) begin
      product_sum   <= tree[ROWS+2*STEPS-2];
      product_carry <= tree[ROWS+2*STEPS-1];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_low        <= 17'd0;
      frequency_sum_high   <= 16'd0;
      frequency_carry_high <= 16'd0;
      phase_low            <= 17'd0;
      phase_sum_high       <= 16'd0;
      phase_carry_high     <= 16'd0;
    end else if (product_valid) begin
      frequency_low        <= {1'b0, frequency_sum[15:0]} + {1'b0, frequency_carry[15:0]};
      frequency_sum_high   <= frequency_sum[31:16];
      frequency_carry_high <= frequency_carry[31:16];
      phase_low            <= {1'b0, phase_sum[15:0]} + {1'b0, phase_carry[15:0]};
      phase_sum_high       <= phase_sum[31:16];
      phase_carry_high     <= phase_carry[31:16];
    end
  end

  // NCO LOAD VALUES
  assign frequency_high = frequency_sum_high + frequency_carry_high + {15'd0, frequency_low[16]};
  assign phase_high     = phase_sum_high + phase_carry_high + {15'd0, phase_low[16]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_ready          <= 1'b0;
      load_phase          <= 7'd0;
      load_next_phase     <= 32'd0;
      load_next_frequency <= 32'd0;
      load_rate           <= 16'd0;
    end else begin
      if (low_valid) begin
        load_ready          <= 1'b1;
        load_phase          <= working_word[59:53];
        load_next_phase     <= {phase_high, phase_low[15:0]};
        load_next_frequency <= {frequency_high, frequency_low[15:0]};
        load_rate           <= rate;
      end else if (strobe || load_taken) begin
        load_ready          <= 1'b0;
      end
    end
  end

  assign busy = (state != IDLE) || commit_request || init_second || state_enable
                || (macro_owner != OWNER_NONE) || (capture_owner != OWNER_NONE)
                || product_start || product_valid || low_valid;

endmodule
