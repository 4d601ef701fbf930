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
  // F(0) = FREQ + sext(RATE) * (S + 16) modulo 2^32, with the 21-bit sample
  // number split into three 7-bit digits.
  wire [15:0] rate;
  wire [31:0] frequency;

  assign rate      = working_word[47:32];
  assign frequency = working_word[31:0];

  assign working_frequency  = working_word[31:0];
  assign working_rate       = working_word[47:32];
  assign working_phase      = working_word[59:53];
  assign working_generation = working_word[63:60];

  wire signed [23:0] partial0;
  wire signed [23:0] partial1;
  wire signed [23:0] partial2;

  assign partial0 = $signed(rate) * $signed({1'b0, first_sample[6:0]});
  assign partial1 = $signed(rate) * $signed({1'b0, first_sample[13:7]});
  assign partial2 = $signed(rate) * $signed({1'b0, first_sample[20:14]});

  reg         partial_valid;
  reg  [31:0] partial_low;
  reg  [31:0] partial_middle;
  reg  [31:0] partial_high;
  reg         product_valid;
  reg  [31:0] product;
  reg         first_valid;
  reg  [31:0] first_frequency;
  wire [31:0] first_sum;
  wire [31:0] next_frequency_sum;

  // The final sums sit alone in their cycles but feed wide enables, so they
  // use the prefix adder as well.
  bhs_prefix_adder #(
    .WIDTH (32)
  ) u_first_adder (
    .a        (frequency),
    .b        (product),
    .carry_in (1'b0),
    .sum      (first_sum)
  );

  bhs_prefix_adder #(
    .WIDTH (32)
  ) u_next_frequency_adder (
    .a        (first_frequency),
    .b        ({{16{rate[15]}}, rate}),
    .carry_in (1'b0),
    .sum      (next_frequency_sum)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid   <= 1'b0;
      partial_low     <= 32'd0;
      partial_middle  <= 32'd0;
      partial_high    <= 32'd0;
      product_valid   <= 1'b0;
      product         <= 32'd0;
      first_valid     <= 1'b0;
      first_frequency <= 32'd0;
    end else begin
      partial_valid   <= product_start;
      partial_low     <= {{8{partial0[23]}}, partial0};
      partial_middle  <= {{8{partial1[23]}}, partial1} << 7;
      partial_high    <= {{8{partial2[23]}}, partial2} << 14;
      product_valid   <= partial_valid;
      product         <= partial_low + partial_middle + partial_high;
      first_valid     <= product_valid;
      first_frequency <= first_sum;
    end
  end

  // NCO LOAD VALUES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_ready          <= 1'b0;
      load_phase          <= 7'd0;
      load_next_phase     <= 32'd0;
      load_next_frequency <= 32'd0;
      load_rate           <= 16'd0;
    end else begin
      if (first_valid) begin
        load_ready          <= 1'b1;
        load_phase          <= working_word[59:53];
        load_next_phase     <= {working_word[59:53], 25'd0} + first_frequency;
        load_next_frequency <= next_frequency_sum;
        load_rate           <= rate;
      end else if (strobe || load_taken) begin
        load_ready          <= 1'b0;
      end
    end
  end

  assign busy = (state != IDLE) || commit_request || init_second || state_enable
                || (macro_owner != OWNER_NONE) || (capture_owner != OWNER_NONE)
                || product_start || partial_valid || product_valid || first_valid;

endmodule
