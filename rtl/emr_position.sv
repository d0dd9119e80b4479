// Seven-coil raised-cosine centroid and tilt of one axis.
module emr_position (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [5:0]  center,          // strongest coil on the axis
  input  logic        sample_valid,    // offsets -3, -2, -1, 0, 3, 2, 1 in turn
  input  logic        sample_zero,
  input  logic [16:0] sample_re,       // before saturation to 16 bits
  input  logic [16:0] sample_im,
  output logic        div_start,       // also loads the divisor
  output logic [41:0] div_dividend,
  output logic [34:0] div_divisor,
  input  logic        div_done,
  input  logic [9:0]  div_quotient,
  input  logic [25:0] div_remainder,
  input  logic        div_exact_next,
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
    TILT_CORRECT,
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

  // |sat16(value)|, with |-32768| = 32768
  function automatic logic [15:0] absolute(input logic [16:0] value);
    logic [15:0] saturated;
    if (value[16] == value[15]) begin
      saturated = value[15:0];
    end else begin
      saturated = value[16] ? 16'h8000 : 16'h7fff;
    end
    return saturated[15] ? 16'd0 - saturated : saturated;
  endfunction

  // ABSOLUTE VALUES

  logic [2:0]  sample_count;
  logic        absolute_valid;
  logic        absolute_zero;
  logic [2:0]  absolute_index;
  logic [15:0] absolute_re;
  logic [15:0] absolute_im;
  logic        absolute_clk;

  emr_clock_gate u_absolute_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gclk        (absolute_clk)
  );

  always_ff @(posedge absolute_clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_zero  <= 1'b0;
      absolute_index <= '0;
      absolute_re    <= '0;
      absolute_im    <= '0;
    end else begin
      absolute_zero  <= sample_zero;
      absolute_index <= sample_count;
      absolute_re    <= absolute(sample_re);
      absolute_im    <= absolute(sample_im);
    end
  end

  // MAGNITUDE
  // max + min / 2, with both sums formed beside the comparison

  logic        magnitude_valid;
  logic [2:0]  magnitude_index;
  logic [15:0] magnitude;
  logic [15:0] re_larger;
  logic [15:0] im_larger;
  logic        magnitude_clk;

  assign re_larger = absolute_re + {1'b0, absolute_im[15:1]};
  assign im_larger = absolute_im + {1'b0, absolute_re[15:1]};

  emr_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (absolute_valid),
    .test_enable (scan_en),
    .gclk        (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude       <= '0;
      magnitude_index <= '0;
    end else begin
      if (absolute_zero) begin
        magnitude <= 16'd0;
      end else begin
        magnitude <= (absolute_re > absolute_im) ? re_larger : im_larger;
      end
      magnitude_index <= absolute_index;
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
  // When the sums are complete, the side adders turn L and R into R + L and
  // R - L in place for the tilt.

  logic        sum_valid;
  logic [2:0]  sum_index;
  logic        sum_left;
  logic        sum_right;
  logic        combine;
  logic [25:0] denominator;
  logic [25:0] left;          // L, then R + L
  logic [25:0] right;         // R, then R - L
  logic [25:0] moment;
  logic [25:0] left_addend;
  logic [25:0] right_addend;
  logic        weighted_left;
  logic        weighted_right;
  logic        sum_clk;
  logic        moment_clk;

  assign weighted_left  = (weighted_index < 3'd3);
  assign weighted_right = (weighted_index > 3'd3);
  assign left_addend    = combine ? right : {2'd0, weighted};
  assign right_addend   = combine ? ~left : {2'd0, weighted};

  emr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (start | weighted_valid | combine),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      denominator <= '0;
      left        <= '0;
      right       <= '0;
    end else if (start) begin
      denominator <= '0;
      left        <= '0;
      right       <= '0;
    end else begin
      if (~combine) begin
        denominator <= denominator + {2'd0, weighted};
      end
      if (weighted_left | combine) begin
        left <= left + left_addend;
      end
      if (weighted_right | combine) begin
        right <= right + right_addend + {25'd0, combine};
      end
    end
  end

  emr_clock_gate u_moment_gate (
    .clk         (clk),
    .enable      (start | sum_left | sum_right),
    .test_enable (scan_en),
    .gclk        (moment_clk)
  );

  always_ff @(posedge moment_clk or negedge rst_n) begin
    if (!rst_n) begin
      moment <= '0;
    end else if (start) begin
      moment <= '0;
    end else begin
      moment <= moment + (sum_left ? ~left : right) + {25'd0, sum_left};
    end
  end

  // DIVISIONS
  // position = 256 center + trunc(256 num / den). A negative moment is divided
  // as its complement 256 |num| - 1, and the quotient gains one when the
  // remainder reaches den - 1.
  // tilt = trunc(127 (R - L) / (R + L)) = q - (r < |R - L|), with q and r the
  // quotient and remainder of 128 |R - L| / (R + L). A negative R - L is
  // divided as 128 |R - L| - 1 and compared with |R - L| - 1, which gives the
  // same q - (r < ...).

  logic        moment_negative;
  logic [25:0] moment_magnitude;   // |num|, or |num| - 1 when negative
  logic        side_negative;
  logic [25:0] side_magnitude;     // |R - L|, or |R - L| - 1 when negative
  logic        zero_denominator;
  logic        zero_side;
  logic        last_sum;
  logic        tilt_operands;

  assign moment_negative  = moment[25];
  assign moment_magnitude = moment ^ {26{moment_negative}};
  assign side_negative    = right[25];
  assign side_magnitude   = right ^ {26{side_negative}};
  assign zero_denominator = (denominator == 26'd0);
  assign zero_side        = (left == 26'd0);
  assign last_sum         = sum_valid & (sum_index == 3'd6);

  // The operands are chosen by a register that turns to the tilt once the
  // position division has started, so the selects do not wait on the state.
  assign div_start    = ((state == POSITION_START) & ~zero_denominator) | ((state == TILT_START) & ~zero_side);
  assign div_dividend = tilt_operands ? {9'd0, side_magnitude, {7{side_negative}}}
                                      : {8'd0, moment_magnitude, {8{moment_negative}}};
  assign div_divisor  = {9'd0, tilt_operands ? left : denominator};

  // CONTROL

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      sample_count    <= '0;
      absolute_valid  <= 1'b0;
      magnitude_valid <= 1'b0;
      scale_valid     <= 1'b0;
      weighted_valid  <= 1'b0;
      sum_valid       <= 1'b0;
      sum_index       <= '0;
      sum_left        <= 1'b0;
      sum_right       <= 1'b0;
      combine         <= 1'b0;
      tilt_operands   <= 1'b0;
      done            <= 1'b0;
    end else begin
      absolute_valid  <= sample_valid;
      magnitude_valid <= absolute_valid;
      scale_valid     <= magnitude_valid;
      weighted_valid  <= scale_valid;
      sum_valid       <= weighted_valid;
      if (weighted_valid) begin
        sum_index <= weighted_index;
      end
      sum_left        <= weighted_valid & weighted_left;
      sum_right       <= weighted_valid & weighted_right;
      combine         <= (state == ACCUMULATE) & last_sum;
      if (start) begin
        tilt_operands <= 1'b0;
      end else if (state == POSITION_START) begin
        tilt_operands <= 1'b1;
      end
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
          if (zero_denominator) begin
            state <= TILT_START;
          end else begin
            state <= POSITION_DIVIDE;
          end
        end
        POSITION_DIVIDE: begin
          if (div_done) begin
            state <= TILT_START;
          end
        end
        TILT_START: begin
          if (zero_side) begin
            state <= FINISH;
          end else begin
            state <= TILT_DIVIDE;
          end
        end
        TILT_DIVIDE: begin
          if (div_done) begin
            state <= TILT_CORRECT;
          end
        end
        TILT_CORRECT: begin
          state <= FINISH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESULTS

  logic        result_clk;
  logic        result_load;
  logic [15:0] quotient_term;
  logic        quotient_carry;
  logic        short;
  logic [7:0]  tilt_magnitude;

  assign result_load = start | (state == POSITION_START) | (state == POSITION_DIVIDE & div_done)
                       | (state == TILT_DIVIDE & div_done) | (state == TILT_CORRECT);

  // 256 center +/- (q + exact), the sign folded into the carry-in
  assign quotient_term  = {6'd0, div_quotient} ^ {16{moment_negative}};
  assign quotient_carry = moment_negative & ~div_exact_next;
  assign tilt_magnitude = div_quotient[7:0] - {7'd0, short};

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
      short    <= 1'b0;
    end else if (start) begin
      tilt     <= '0;
    end else if (state == POSITION_START) begin
      position <= {2'd0, center, 8'd0};
    end else if (state == POSITION_DIVIDE) begin
      position <= position + quotient_term + {15'd0, quotient_carry};
    end else if (state == TILT_DIVIDE) begin
      short    <= (div_remainder < side_magnitude);
    end else begin
      tilt     <= side_negative ? 8'd0 - tilt_magnitude : tilt_magnitude;
    end
  end

endmodule
