// Seven-coil raised-cosine centroid and tilt of one axis.
module emr_position (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [5:0]  center,         // strongest coil on the axis
  input  logic        sample_valid,   // offsets -3, -2, -1, 0, 3, 2, 1 in turn
  input  logic        sample_zero,
  input  logic [15:0] sample_re,
  input  logic [15:0] sample_im,
  output logic        div_start,
  output logic [47:0] div_dividend,
  output logic [39:0] div_divisor,
  input  logic        div_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] div_quotient,   // the quotients here fit 16 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        done,
  output logic [15:0] position,
  output logic [7:0]  tilt
);

  typedef enum logic [2:0] {
    IDLE,
    ACCUMULATE,
    POSITION_START,
    POSITION_DIVIDE,
    TILT_START,
    TILT_DIVIDE,
    FINISH
  } state_t;

  state_t state;

  // Sample n has offset -3, -2, -1, 0, 3, 2, 1, so each side is taken from
  // its outer coil inwards.
  function automatic logic [1:0] distance_of(input logic [2:0] index);
    case (index)
      3'd0, 3'd4: return 2'd3;
      3'd1, 3'd5: return 2'd2;
      3'd2, 3'd6: return 2'd1;
      default:    return 2'd0;
    endcase
  endfunction

  // SAMPLE MAGNITUDE

  logic [2:0]  sample_count;
  logic        magnitude_valid;
  logic [2:0]  magnitude_index;
  logic [15:0] magnitude;
  logic [15:0] abs_re;
  logic [15:0] abs_im;
  logic [15:0] larger;
  logic [15:0] smaller;
  logic        magnitude_clk;

  assign abs_re  = sample_re[15] ? 16'd0 - sample_re : sample_re;
  assign abs_im  = sample_im[15] ? 16'd0 - sample_im : sample_im;
  assign larger  = (abs_re > abs_im) ? abs_re : abs_im;
  assign smaller = (abs_re > abs_im) ? abs_im : abs_re;

  emr_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gclk        (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude       <= '0;
      magnitude_index <= '0;
    end else begin
      magnitude       <= sample_zero ? 16'd0 : larger + (smaller >> 1);
      magnitude_index <= sample_count;
    end
  end

  // WEIGHTED MAGNITUDE
  // W = 37, 128, 219, 256 for distance 3, 2, 1, 0, with 219 m = 256 m - 37 m.

  logic        scale_valid;
  logic [2:0]  scale_index;
  logic [15:0] scale_magnitude;
  logic [21:0] times_37;
  logic        scale_clk;

  emr_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (magnitude_valid),
    .test_enable (scan_en),
    .gclk        (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      times_37        <= '0;
      scale_magnitude <= '0;
      scale_index     <= '0;
    end else begin
      times_37        <= {magnitude, 5'd0} + {4'd0, magnitude, 2'd0} + {6'd0, magnitude};
      scale_magnitude <= magnitude;
      scale_index     <= magnitude_index;
    end
  end

  logic        weighted_valid;
  logic [2:0]  weighted_index;
  logic [23:0] weighted;
  logic [23:0] weighted_value;
  logic        weighted_clk;

  always_comb begin
    case (distance_of(scale_index))
      2'd3:    weighted_value = {2'd0, times_37};
      2'd2:    weighted_value = {1'b0, scale_magnitude, 7'd0};
      2'd1:    weighted_value = {scale_magnitude, 8'd0} - {2'd0, times_37};
      default: weighted_value = {scale_magnitude, 8'd0};
    endcase
  end

  emr_clock_gate u_weighted_gate (
    .clk         (clk),
    .enable      (scale_valid),
    .test_enable (scan_en),
    .gclk        (weighted_clk)
  );

  always_ff @(posedge weighted_clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted       <= '0;
      weighted_index <= '0;
    end else begin
      weighted       <= weighted_value;
      weighted_index <= scale_index;
    end
  end

  // SUMS
  // den = sum W m, and L and R per side. The moment num = sum o W m is
  // built from the partial side sums: after each left sample num -= L, and
  // after each right sample num += R, which weights a sample by its distance.

  logic        sum_valid;
  logic [2:0]  sum_index;
  logic [25:0] denominator;
  logic [24:0] left;
  logic [24:0] right;
  logic [26:0] moment;
  logic        weighted_left;
  logic        weighted_right;
  logic        sum_left;
  logic        sum_right;
  logic        sum_clk;
  logic        moment_clk;

  assign weighted_left  = (weighted_index < 3'd3);
  assign weighted_right = (weighted_index > 3'd3);
  assign sum_left       = (sum_index < 3'd3);
  assign sum_right      = (sum_index > 3'd3);

  emr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (start | weighted_valid),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      denominator <= '0;
      left        <= '0;
      right       <= '0;
      sum_index   <= '0;
    end else if (start) begin
      denominator <= '0;
      left        <= '0;
      right       <= '0;
      sum_index   <= '0;
    end else begin
      denominator <= denominator + {2'd0, weighted};
      if (weighted_left) begin
        left <= left + {1'b0, weighted};
      end
      if (weighted_right) begin
        right <= right + {1'b0, weighted};
      end
      sum_index <= weighted_index;
    end
  end

  emr_clock_gate u_moment_gate (
    .clk         (clk),
    .enable      (start | sum_valid),
    .test_enable (scan_en),
    .gclk        (moment_clk)
  );

  always_ff @(posedge moment_clk or negedge rst_n) begin
    if (!rst_n) begin
      moment <= '0;
    end else if (start) begin
      moment <= '0;
    end else if (sum_left) begin
      moment <= moment - {2'd0, left};
    end else if (sum_right) begin
      moment <= moment + {2'd0, right};
    end
  end

  // DIVISIONS
  // position = 256 center + trunc(256 num / den), tilt = trunc(127 (R - L) / (R + L))

  logic [25:0] side;
  logic [25:0] difference;
  logic [32:0] tilt_dividend;
  logic        zero_denominator;
  logic        zero_side;
  logic        last_sum;

  assign side             = {1'b0, right} + {1'b0, left};
  assign difference       = {1'b0, right} - {1'b0, left};
  assign tilt_dividend    = {difference, 7'd0} - {{7{difference[25]}}, difference};
  assign zero_denominator = (denominator == 26'd0);
  assign zero_side        = (side == 26'd0);
  assign last_sum         = sum_valid & (sum_index == 3'd6);

  assign div_start    = ((state == POSITION_START) & ~zero_denominator) | ((state == TILT_START) & ~zero_side);
  assign div_dividend = (state == POSITION_START) ? {{13{moment[26]}}, moment, 8'd0}
                                                  : {{15{tilt_dividend[32]}}, tilt_dividend};
  assign div_divisor  = (state == POSITION_START) ? {14'd0, denominator} : {14'd0, side};

  // CONTROL

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      sample_count    <= '0;
      magnitude_valid <= 1'b0;
      scale_valid     <= 1'b0;
      weighted_valid  <= 1'b0;
      sum_valid       <= 1'b0;
      done            <= 1'b0;
    end else begin
      magnitude_valid <= sample_valid;
      scale_valid     <= magnitude_valid;
      weighted_valid  <= scale_valid;
      sum_valid       <= weighted_valid;
      done            <= (state == FINISH);
      if (start) begin
        sample_count <= '0;
      end else if (sample_valid) begin
        sample_count <= sample_count + 3'd1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= ACCUMULATE;
          end
        end
        ACCUMULATE: begin
          if (last_sum) begin
            state <= POSITION_START;
          end
        end
        POSITION_START: begin
          state <= zero_denominator ? TILT_START : POSITION_DIVIDE;
        end
        POSITION_DIVIDE: begin
          if (div_done) begin
            state <= TILT_START;
          end
        end
        TILT_START: begin
          state <= zero_side ? FINISH : TILT_DIVIDE;
        end
        TILT_DIVIDE: begin
          if (div_done) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESULTS

  logic result_clk;
  logic result_load;

  assign result_load = start | (state == POSITION_START) | (state == POSITION_DIVIDE & div_done)
                       | (state == TILT_DIVIDE & div_done);

  emr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      tilt     <= '0;
    end else if (start) begin
      tilt     <= '0;
    end else if (state == POSITION_START) begin
      position <= {2'd0, center, 8'd0};
    end else if (state == POSITION_DIVIDE) begin
      position <= position + div_quotient[15:0];
    end else begin
      tilt     <= div_quotient[7:0];
    end
  end

endmodule
