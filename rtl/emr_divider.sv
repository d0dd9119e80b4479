// Sequential signed divider, quotient truncated toward zero.
module emr_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [47:0] dividend,
  input  logic [39:0] divisor,
  output logic        done,      // pulse, the quotient holds until the next start
  output logic [47:0] quotient
);

  // CONTROL

  logic       busy;
  logic [5:0] step;
  logic       last_step;

  assign last_step = (step == 6'd47);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= busy & last_step;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= ~last_step;
        step <= step + 6'd1;
      end
    end
  end

  // RESTORING DIVISION ON MAGNITUDES
  // One quotient bit a cycle, MSB first. The remainder stays below the
  // divisor, so 40 bits hold it.

  logic [39:0] remainder;
  logic [47:0] work;          // dividend bits shift out, quotient bits shift in
  logic [39:0] denominator;
  logic        negate;
  logic [40:0] shifted;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [41:0] trial;         // bit 40 is always clear when the bit is taken
  /* verilator lint_on UNUSEDSIGNAL */
  logic        take;
  logic        data_clk;

  assign shifted = {remainder, work[47]};
  assign trial   = {1'b0, shifted} - {2'b00, denominator};
  assign take    = ~trial[41];

  emr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder   <= '0;
      work        <= '0;
      denominator <= '0;
      negate      <= 1'b0;
    end else if (start) begin
      remainder   <= '0;
      work        <= dividend[47] ? 48'd0 - dividend : dividend;
      denominator <= divisor[39] ? 40'd0 - divisor : divisor;
      negate      <= dividend[47] ^ divisor[39];
    end else begin
      remainder   <= take ? trial[39:0] : shifted[39:0];
      work        <= {work[46:0], take};
    end
  end

  assign quotient = negate ? 48'd0 - work : work;

endmodule
