// Sequential divider of magnitudes giving ten quotient bits, two cycles a bit.
module emr_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_divisor,
  input  logic [34:0] divisor,     // nonzero
  input  logic        start,
  input  logic [41:0] dividend,    // dividend >> 10 must be below the divisor
  output logic        done,        // pulse; the results hold until the next start
  output logic [9:0]  quotient,    // floor(dividend / divisor)
  output logic [25:0] remainder,   // low bits of dividend mod divisor
  output logic        exact_next   // remainder + 1 == divisor
);

  // CONTROL
  // Each quotient bit takes a borrow cycle and a decision cycle, and one
  // more cycle registers the remainder check.

  logic       busy;
  logic       decide;
  logic       finish;
  logic [3:0] step;
  logic       last_step;

  assign last_step = (step == 4'd9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      decide <= 1'b0;
      finish <= 1'b0;
      step   <= '0;
      done   <= 1'b0;
    end else begin
      finish <= busy & decide & last_step;
      done   <= finish;
      if (start) begin
        busy   <= 1'b1;
        decide <= 1'b0;
        step   <= '0;
      end else if (busy) begin
        decide <= ~decide;
        if (decide) begin
          busy <= ~last_step;
          step <= step + 4'd1;
        end
      end
    end
  end

  // RESTORING DIVISION
  // The partial remainder stays below the divisor. The trial subtraction is
  // split at bit 18: the borrow of the low half is registered in the first
  // cycle, so no carry chain is longer than 19 bits.

  logic [34:0] partial;
  logic [34:0] denominator;
  logic [9:0]  work;          // dividend bits shift out, quotient bits shift in
  logic        borrow;
  logic [17:0] shifted_low;
  logic [18:0] low_trial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] high_sum;      // bit 18 is the cleared top bit of the trial, bit 0 the carry-in slot
  /* verilator lint_on UNUSEDSIGNAL */
  logic        take;
  logic        data_clk;
  logic        divisor_clk;

  assign shifted_low = {partial[16:0], work[9]};
  assign low_trial   = {1'b0, shifted_low} - {1'b0, denominator[17:0]};

  // partial[34:17] - denominator[34:18] - borrow, with the borrow as carry-in
  assign high_sum = {1'b0, partial[34:17], 1'b1} + {1'b0, ~{1'b0, denominator[34:18]}, ~borrow};
  assign take     = high_sum[19];

  emr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      work    <= '0;
      borrow  <= 1'b0;
    end else if (start) begin
      partial <= {3'd0, dividend[41:10]};
      work    <= dividend[9:0];
    end else if (~decide) begin
      borrow  <= low_trial[18];
    end else begin
      partial <= take ? {high_sum[17:1], low_trial[17:0]} : {partial[33:0], work[9]};
      work    <= {work[8:0], take};
    end
  end

  emr_clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (load_divisor),
    .test_enable (scan_en),
    .gclk        (divisor_clk)
  );

  always_ff @(posedge divisor_clk or negedge rst_n) begin
    if (!rst_n) begin
      denominator <= '0;
    end else begin
      denominator <= divisor;
    end
  end

  // RESULTS
  // partial + 1 == denominator is checked bit by bit: bit i of the sum
  // matches when its carry-in, partial[i-1] & ~denominator[i-1], equals
  // partial[i] ^ denominator[i].

  logic [34:0] sum_match;
  logic        exact_clk;

  assign sum_match[0] = partial[0] ^ denominator[0];
  for (genvar i = 1; i < 35; i++) begin : g_match
    assign sum_match[i] = (partial[i] ^ denominator[i]) == (partial[i-1] & ~denominator[i-1]);
  end

  emr_clock_gate u_exact_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gclk        (exact_clk)
  );

  always_ff @(posedge exact_clk or negedge rst_n) begin
    if (!rst_n) begin
      exact_next <= 1'b0;
    end else begin
      exact_next <= &sum_match;
    end
  end

  assign quotient  = work;
  assign remainder = partial[25:0];

endmodule
