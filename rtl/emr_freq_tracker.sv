// Three-point complex interpolation of the pen frequency and the pressure map.
module emr_freq_tracker #(
  parameter int BINS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [2:0]  peak_bin,
  input  logic [11:0] press_zero,
  input  logic        sample_valid,   // corrected values of bins k*-1, k*, k*+1 in turn
  input  logic [15:0] sample_re,
  input  logic [15:0] sample_im,
  output logic        div_start,
  output logic [47:0] div_dividend,
  output logic [39:0] div_divisor,
  input  logic        div_done,
  input  logic [47:0] div_quotient,
  output logic        done,
  output logic [7:0]  frac,
  output logic [10:0] pressure
);

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    LOAD,
    MULTIPLY,
    DIVIDE_START,
    DIVIDE,
    FINISH
  } state_t;

  state_t     state;
  logic [1:0] sample_count;
  logic [2:0] bin;
  logic       edge_bin;
  logic       last_sample;

  assign edge_bin    = (peak_bin == 3'd0) | (peak_bin == 3'(BINS - 1));
  assign last_sample = sample_valid & (sample_count == 2'd2);

  // INTERPOLATION OPERANDS
  // a = X(k-1) - X(k+1) and b = 2 X(k) - X(k-1) - X(k+1), built as the
  // three samples arrive.

  logic [16:0] a_re;
  logic [16:0] a_im;
  logic [17:0] b_re;
  logic [17:0] b_im;
  logic [17:0] x_re;
  logic [17:0] x_im;
  logic        operand_clk;

  assign x_re = {{2{sample_re[15]}}, sample_re};
  assign x_im = {{2{sample_im[15]}}, sample_im};

  emr_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (start | (state == COLLECT & sample_valid)),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_re <= '0;
      a_im <= '0;
      b_re <= '0;
      b_im <= '0;
      bin  <= '0;
    end else if (start) begin
      a_re <= '0;
      a_im <= '0;
      b_re <= '0;
      b_im <= '0;
      bin  <= peak_bin;
    end else if (sample_count == 2'd0) begin
      a_re <= x_re[16:0];
      a_im <= x_im[16:0];
      b_re <= 18'd0 - x_re;
      b_im <= 18'd0 - x_im;
    end else if (sample_count == 2'd1) begin
      b_re <= b_re + {x_re[16:0], 1'b0};
      b_im <= b_im + {x_im[16:0], 1'b0};
    end else begin
      a_re <= a_re - x_re[16:0];
      a_im <= a_im - x_im[16:0];
      b_re <= b_re - x_re;
      b_im <= b_im - x_im;
    end
  end

  // SEQUENTIAL MULTIPLY-ACCUMULATE
  // Products 0 and 1 give num = Re(a) Re(b) + Im(a) Im(b), products 2 and 3
  // den = Re(b)^2 + Im(b)^2. One multiplier bit a cycle, the sign bit with
  // negative weight.

  logic [36:0] accumulator;
  logic [36:0] multiplicand;
  logic [17:0] multiplier;
  logic [4:0]  step;
  logic [1:0]  product;
  logic        product_end;
  logic [36:0] partial;
  logic [36:0] accumulated;
  logic [17:0] next_multiplicand;
  logic [17:0] next_multiplier;
  logic        mac_clk;

  assign product_end = (step == 5'd17);
  assign partial     = multiplier[0] ? multiplicand : 37'd0;
  assign accumulated = product_end ? accumulator - partial : accumulator + partial;

  always_comb begin
    case (product)
      2'd0:    next_multiplicand = {a_im[16], a_im};
      2'd1:    next_multiplicand = b_re;
      default: next_multiplicand = b_im;
    endcase
    case (product)
      2'd0:    next_multiplier = b_im;
      2'd1:    next_multiplier = b_re;
      default: next_multiplier = b_im;
    endcase
  end

  emr_clock_gate u_mac_gate (
    .clk         (clk),
    .enable      ((state == LOAD) | (state == MULTIPLY)),
    .test_enable (scan_en),
    .gclk        (mac_clk)
  );

  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator  <= '0;
      multiplicand <= '0;
      multiplier   <= '0;
      step         <= '0;
      product      <= '0;
    end else if (state != MULTIPLY) begin
      accumulator  <= '0;
      multiplicand <= {{20{a_re[16]}}, a_re};
      multiplier   <= b_re;
      step         <= '0;
      product      <= '0;
    end else if (product_end) begin
      accumulator  <= (product == 2'd1) ? 37'd0 : accumulated;
      multiplicand <= {{19{next_multiplicand[17]}}, next_multiplicand};
      multiplier   <= next_multiplier;
      step         <= '0;
      product      <= product + 2'd1;
    end else begin
      accumulator  <= accumulated;
      multiplicand <= {multiplicand[35:0], 1'b0};
      multiplier   <= {multiplier[17], multiplier[17:1]};
      step         <= step + 5'd1;
    end
  end

  logic [35:0] numerator;
  logic        numerator_clk;

  emr_clock_gate u_numerator_gate (
    .clk         (clk),
    .enable      (state == MULTIPLY & product_end & (product == 2'd1)),
    .test_enable (scan_en),
    .gclk        (numerator_clk)
  );

  always_ff @(posedge numerator_clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator <= '0;
    end else begin
      numerator <= accumulated[35:0];
    end
  end

  // DIVISION
  // frac = clamp(trunc(256 num / den), -128, 127)

  logic zero_denominator;

  assign zero_denominator = (accumulator == 37'd0);
  assign div_start        = (state == DIVIDE_START) & ~zero_denominator;
  assign div_dividend     = {{4{numerator[35]}}, numerator, 8'd0};
  assign div_divisor      = {3'd0, accumulator};

  // CONTROL

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      sample_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          sample_count <= '0;
          if (start) begin
            state <= edge_bin ? FINISH : COLLECT;
          end
        end
        COLLECT: begin
          if (sample_valid) begin
            sample_count <= sample_count + 2'd1;
          end
          if (last_sample) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          if (product_end & (product == 2'd3)) begin
            state <= DIVIDE_START;
          end
        end
        DIVIDE_START: begin
          state <= zero_denominator ? FINISH : DIVIDE;
        end
        DIVIDE: begin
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
  // pressure = clamp(PRESS_ZERO - (256 k* + frac), 0, 2047)

  logic        frac_clk;
  logic        frac_load;
  logic [7:0]  frac_value;
  logic [13:0] frequency;
  logic [13:0] pressure_value;
  logic        pressure_clk;

  assign frac_load = start | (state == DIVIDE_START & zero_denominator) | (state == DIVIDE & div_done);

  always_comb begin
    if (state != DIVIDE) begin
      frac_value = 8'd0;
    end else if (~div_quotient[47] & (div_quotient[46:7] != '0)) begin
      frac_value = 8'h7f;
    end else if (div_quotient[47] & (div_quotient[46:7] != '1)) begin
      frac_value = 8'h80;
    end else begin
      frac_value = div_quotient[7:0];
    end
  end

  emr_clock_gate u_frac_gate (
    .clk         (clk),
    .enable      (frac_load),
    .test_enable (scan_en),
    .gclk        (frac_clk)
  );

  always_ff @(posedge frac_clk or negedge rst_n) begin
    if (!rst_n) begin
      frac <= '0;
    end else begin
      frac <= frac_value;
    end
  end

  assign frequency      = {3'd0, bin, 8'd0} + {{6{frac[7]}}, frac};
  assign pressure_value = {2'd0, press_zero} - frequency;

  emr_clock_gate u_pressure_gate (
    .clk         (clk),
    .enable      (state == FINISH),
    .test_enable (scan_en),
    .gclk        (pressure_clk)
  );

  always_ff @(posedge pressure_clk or negedge rst_n) begin
    if (!rst_n) begin
      pressure <= '0;
    end else if (pressure_value[13]) begin
      pressure <= '0;
    end else if (pressure_value[12:11] != 2'd0) begin
      pressure <= 11'h7ff;
    end else begin
      pressure <= pressure_value[10:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (state == FINISH);
    end
  end

endmodule
