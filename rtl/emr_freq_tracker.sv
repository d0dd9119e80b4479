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
  input  logic        sample_valid,     // corrected values of bins k*-1, k*, k*+1 in turn
  input  logic [16:0] sample_re,        // before saturation to 16 bits
  input  logic [16:0] sample_im,
  output logic        div_load_divisor,
  output logic [34:0] div_divisor,
  output logic        div_start,
  output logic [41:0] div_dividend,
  input  logic        div_done,
  input  logic [9:0]  div_quotient,
  input  logic        div_exact_next,
  output logic        done,
  output logic [7:0]  frac,
  output logic [10:0] pressure
);

  typedef enum logic [3:0] {
    IDLE,
    COLLECT,
    LOAD,
    DENOMINATOR,
    DIVISOR,
    NUMERATOR,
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

  // sat16 of a corrected value, sign-extended to 18 bits
  function automatic logic [17:0] saturate(input logic [16:0] value);
    if (value[16] == value[15]) begin
      return {{2{value[15]}}, value[15:0]};
    end
    return value[16] ? 18'h38000 : 18'h07fff;
  endfunction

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

  assign x_re = saturate(sample_re);
  assign x_im = saturate(sample_im);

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
  // den = Re(b)^2 + Im(b)^2 first, then num = Re(a) Re(b) + Im(a) Im(b).
  // Each multiplier bit takes two cycles, one for the real and one for the
  // imaginary product, and the sum then shifts right by one, so the adder
  // spans only the multiplicand width. Bit 17 has negative weight.

  logic [20:0] product_high;
  logic [17:0] product_low;
  logic [4:0]  mac_step;
  logic        mac_imaginary;
  logic        mac_bit;
  logic        mac_sign_step;
  logic        mac_setup;
  logic        mac_end;
  logic [17:0] multiplicand;
  logic [17:0] partial;
  logic [20:0] addend;
  logic [20:0] accumulated;
  logic [4:0]  next_step;
  logic        mac_clk;

  function automatic logic bit_of(input logic [17:0] value, input logic [4:0] index);
    logic selected;
    selected = 1'b0;
    for (int i = 0; i < 18; i++) begin
      if (index == 5'(i)) begin
        selected = value[i];
      end
    end
    return selected;
  endfunction

  assign mac_setup = (state == LOAD) | (state == DIVISOR);
  assign mac_end   = mac_imaginary & (mac_step == 5'd17);
  assign next_step = mac_step + 5'd1;

  always_comb begin
    case ({state == NUMERATOR, mac_imaginary})
      2'b00:   multiplicand = b_re;
      2'b01:   multiplicand = b_im;
      2'b10:   multiplicand = {a_re[16], a_re};
      default: multiplicand = {a_im[16], a_im};
    endcase
  end

  assign partial     = mac_bit ? multiplicand : 18'd0;
  assign addend      = {{3{partial[17]}}, partial} ^ {21{mac_sign_step}};
  assign accumulated = product_high + addend + {20'd0, mac_sign_step};

  emr_clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (mac_setup | (state == DENOMINATOR) | (state == NUMERATOR)),
    .test_enable (scan_en),
    .gclk        (mac_clk)
  );

  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high  <= '0;
      product_low   <= '0;
      mac_step      <= '0;
      mac_imaginary <= 1'b0;
      mac_bit       <= 1'b0;
      mac_sign_step <= 1'b0;
    end else if (mac_setup) begin
      product_high  <= '0;
      product_low   <= '0;
      mac_step      <= '0;
      mac_imaginary <= 1'b0;
      mac_bit       <= b_re[0];
      mac_sign_step <= 1'b0;
    end else if (~mac_imaginary) begin
      product_high  <= accumulated;
      mac_imaginary <= 1'b1;
      mac_bit       <= bit_of(b_im, mac_step);
    end else begin
      product_high  <= {accumulated[20], accumulated[20:1]};
      product_low   <= {accumulated[0], product_low[17:1]};
      mac_step      <= next_step;
      mac_imaginary <= 1'b0;
      mac_bit       <= bit_of(b_re, next_step);
      mac_sign_step <= (next_step == 5'd17);
    end
  end

  // DIVISION
  // frac = clamp(trunc(256 num / den), -128, 127). A negative numerator is
  // divided as its complement 256 |num| - 1, which needs no carry chain, and
  // the quotient then gains one when the remainder reaches den - 1.

  logic [38:0] product;
  logic        zero_denominator;
  logic        negative;

  // The product registers hold the numerator until the next frame, so its
  // sign is read from them when the quotient arrives.
  assign product          = {product_high, product_low};
  assign negative         = product[38];
  assign zero_denominator = (product == 39'd0);
  assign div_load_divisor = (state == DIVISOR) & ~zero_denominator;
  assign div_divisor      = product[34:0];
  assign div_start        = (state == DIVIDE_START);
  assign div_dividend     = {product[33:0] ^ {34{negative}}, {8{negative}}};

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
            if (edge_bin) begin
              state <= FINISH;
            end else begin
              state <= COLLECT;
            end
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
          state <= DENOMINATOR;
        end
        DENOMINATOR: begin
          if (mac_end) begin
            state <= DIVISOR;
          end
        end
        DIVISOR: begin
          if (zero_denominator) begin
            state <= FINISH;
          end else begin
            state <= NUMERATOR;
          end
        end
        NUMERATOR: begin
          if (mac_end) begin
            state <= DIVIDE_START;
          end
        end
        DIVIDE_START: begin
          state <= DIVIDE;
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
  logic        round_up;
  logic [7:0]  frac_value;
  logic [13:0] frequency;
  logic [13:0] pressure_value;
  logic        pressure_clk;

  // With q the quotient and e the remainder correction, a negative result
  // -(q + e) is ~q + (1 - e), so one carry chain serves both signs.
  assign frac_load = start | (state == DIVISOR & zero_denominator) | (state == DIVIDE & div_done);
  assign round_up  = negative & div_exact_next;

  always_comb begin
    if (state != DIVIDE) begin
      frac_value = 8'd0;
    end else if (negative) begin
      if ((div_quotient > 10'd128) | ((div_quotient == 10'd128) & round_up)) begin
        frac_value = 8'h80;
      end else begin
        frac_value = ~div_quotient[7:0] + {7'd0, ~round_up};
      end
    end else begin
      frac_value = (div_quotient > 10'd127) ? 8'h7f : div_quotient[7:0];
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
