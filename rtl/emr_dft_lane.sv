// Sliding-DFT lane with its real and imaginary state macros.
module emr_dft_lane #(
  parameter int BINS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [5:0]   phase,
  input  logic         next_update,
  input  logic [6:0]   next_pos,
  input  logic         next_fresh,
  input  logic         next_bank,
  input  logic         next_readout,
  input  logic         next_readout_bank,
  input  logic [103:0] difference,     // local channel l in bits 13l+12:13l
  input  logic [11:0]  twiddle_cos,
  input  logic [11:0]  twiddle_sin,
  output logic         readout_valid,
  output logic [5:0]   readout_entry,
  output logic [31:0]  readout_re,
  output logic [31:0]  readout_im
);

  localparam int ENTRIES = 8 * BINS;
  localparam logic [5:0] LAST_ENTRY = 6'(ENTRIES - 1);
  localparam logic [2:0] LAST_BIN = 3'(BINS - 1);

  // Issue stage, drives port A in phase e
  logic       issue_valid;
  logic [5:0] issue_entry;
  logic [2:0] issue_bin;
  logic [2:0] issue_channel;
  logic       issue_bank;         // bank read
  logic       issue_write_bank;
  logic       issue_update;
  logic       issue_zero;         // first update of a fresh window
  logic       issue_readout;

  // Access stage, the macro holds the read in phase e+1
  logic       access_valid;
  logic [5:0] access_entry;
  logic [2:0] access_channel;
  logic       access_first_bin;
  logic       access_write_bank;
  logic       access_update;
  logic       access_zero;
  logic       access_readout;

  // Read stage, read data registered at the macro pins
  logic       read_update;
  logic       read_zero;
  logic       read_write_bank;
  logic [31:0] re_read_data;
  logic [31:0] im_read_data;

  // Operand registers
  logic signed [12:0] operand_difference;
  logic signed [11:0] operand_cos;
  logic signed [11:0] operand_sin;

  // Product stage, state plus products in carry-save form with the low bits resolved
  localparam int LOW_BITS = 8;
  localparam int HIGH_BITS = 32 - LOW_BITS;

  logic                 product_valid;
  logic [5:0]           product_entry;
  logic                 product_bank;
  logic [LOW_BITS:0]    partial_low_re;     // with the carry into the high part
  logic [LOW_BITS:0]    partial_low_im;
  logic [HIGH_BITS-1:0] partial_sum_re;
  logic [HIGH_BITS-1:0] partial_sum_im;
  logic [HIGH_BITS-1:0] partial_carry_re;
  logic [HIGH_BITS-1:0] partial_carry_im;

  // Sum stage, drives port B in phase e+4
  logic               sum_valid;
  logic [7:0]         sum_address;
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;

  // CLOCK GATES
  logic start;
  logic root_enable;
  logic lane_clk;
  logic issue_clk;
  logic period_clk;
  logic access_clk;
  logic read_clk;
  logic difference_clk;
  logic twiddle_clk;
  logic product_clk;
  logic sum_clk;

  assign start = (phase == 6'd63) & (next_update | next_readout);
  assign root_enable = start | issue_valid | access_valid | readout_valid | read_update | product_valid | sum_valid;

  emr_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  emr_clock_gate u_issue_gate (
    .clk         (lane_clk),
    .enable      (start | issue_valid),
    .test_enable (scan_en),
    .gclk        (issue_clk)
  );

  emr_clock_gate u_period_gate (
    .clk         (lane_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (period_clk)
  );

  emr_clock_gate u_access_gate (
    .clk         (lane_clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  emr_clock_gate u_read_gate (
    .clk         (lane_clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  emr_clock_gate u_difference_gate (
    .clk         (lane_clk),
    .enable      (access_valid & access_update & access_first_bin),
    .test_enable (scan_en),
    .gclk        (difference_clk)
  );

  emr_clock_gate u_twiddle_gate (
    .clk         (lane_clk),
    .enable      (access_valid & access_update),
    .test_enable (scan_en),
    .gclk        (twiddle_clk)
  );

  emr_clock_gate u_product_gate (
    .clk         (lane_clk),
    .enable      (read_update),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  emr_clock_gate u_sum_gate (
    .clk         (lane_clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  // ISSUE
  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      issue_entry   <= 6'd0;
      issue_bin     <= 3'd0;
      issue_channel <= 3'd0;
    end else if (start) begin
      issue_valid   <= 1'b1;
      issue_entry   <= 6'd0;
      issue_bin     <= 3'd0;
      issue_channel <= 3'd0;
    end else begin
      issue_valid <= issue_entry != LAST_ENTRY;
      issue_entry <= issue_entry + 6'd1;
      if (issue_bin == LAST_BIN) begin
        issue_bin     <= 3'd0;
        issue_channel <= issue_channel + 3'd1;
      end else begin
        issue_bin <= issue_bin + 3'd1;
      end
    end
  end

  // PERIOD CONTROL
  // A window's first update reads the bank of the closed window, which is the
  // bank being read out when both fall in one period.
  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_bank       <= 1'b0;
      issue_write_bank <= 1'b0;
      issue_update     <= 1'b0;
      issue_zero       <= 1'b0;
      issue_readout    <= 1'b0;
    end else begin
      issue_bank       <= next_readout ? next_readout_bank : next_bank ^ (next_pos == 7'd0);
      issue_write_bank <= next_bank;
      issue_update     <= next_update;
      issue_zero       <= next_fresh & (next_pos == 7'd0);
      issue_readout    <= next_readout;
    end
  end

  // STATE MACROS
  emr_sram_state u_state_re (
    .clk           (lane_clk),
    .read_enable   (issue_valid),
    .read_address  ({1'b0, issue_bank, issue_entry}),
    .read_data     (re_read_data),
    .write_enable  (sum_valid),
    .write_address (sum_address),
    .write_data    (sum_re)
  );

  emr_sram_state u_state_im (
    .clk           (lane_clk),
    .read_enable   (issue_valid),
    .read_address  ({1'b0, issue_bank, issue_entry}),
    .read_data     (im_read_data),
    .write_enable  (sum_valid),
    .write_address (sum_address),
    .write_data    (sum_im)
  );

  // ACCESS
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_entry      <= 6'd0;
      access_channel    <= 3'd0;
      access_first_bin  <= 1'b0;
      access_write_bank <= 1'b0;
      access_update     <= 1'b0;
      access_zero       <= 1'b0;
      access_readout    <= 1'b0;
    end else begin
      access_entry      <= issue_entry;
      access_channel    <= issue_channel;
      access_first_bin  <= issue_bin == 3'd0;
      access_write_bank <= issue_write_bank;
      access_update     <= issue_update;
      access_zero       <= issue_zero;
      access_readout    <= issue_readout;
    end
  end

  // VALID BITS
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid  <= 1'b0;
      readout_valid <= 1'b0;
      read_update   <= 1'b0;
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      access_valid  <= issue_valid;
      readout_valid <= access_valid & access_readout;
      read_update   <= access_valid & access_update;
      product_valid <= read_update;
      sum_valid     <= product_valid;
    end
  end

  // READ DATA
  // The macro outputs settle late in the cycle, so they go straight into these flops.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_re      <= 32'd0;
      readout_im      <= 32'd0;
      readout_entry   <= 6'd0;
      read_zero       <= 1'b0;
      read_write_bank <= 1'b0;
    end else begin
      readout_re      <= re_read_data;
      readout_im      <= im_read_data;
      readout_entry   <= access_entry;
      read_zero       <= access_zero;
      read_write_bank <= access_write_bank;
    end
  end

  // OPERANDS
  // The differences settle at the end of phase 0, so slot e loads its operands
  // at the end of phase e+1, together with its read data.
  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_difference <= 13'sd0;
    end else begin
      operand_difference <= difference[13*access_channel +: 13];
    end
  end

  always_ff @(posedge twiddle_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_cos <= 12'sd0;
      operand_sin <= 12'sd0;
    end else begin
      operand_cos <= twiddle_cos;
      operand_sin <= twiddle_sin;
    end
  end

  // MULTIPLY AND ACCUMULATE
  // The operands load with the read data, so the state joins the products
  // here. The state and the six radix-4 Booth terms of each product are
  // reduced to two rows by carry-save adders, so no carry ripples through the
  // multiply. The low bits of the two rows are added here and the high bits in
  // the add stage.
  typedef struct packed {
    logic [31:0] sum;
    logic [31:0] carry;
  } redundant_t;

  // Each term keeps 14 bits with its sign bit inverted, and this constant
  // stands for the sign extension of all six terms (minus 2^(13+2i) each).
  localparam logic [31:0] SIGN_OFFSET = 32'hFF55_6000;

  function automatic logic [31:0] booth_term(input logic [12:0] multiplicand,
                                             input logic [2:0]  digit);
    logic        one;
    logic        two;
    logic [13:0] magnitude;
    logic [13:0] row;
    one       = digit[1] ^ digit[0];
    two       = (digit == 3'b011) | (digit == 3'b100);
    magnitude = one ? {multiplicand[12], multiplicand} : (two ? {multiplicand, 1'b0} : 14'd0);
    row       = magnitude ^ {14{digit[2]}};
    return {18'd0, ~row[13], row[12:0]};
  endfunction

  function automatic logic [31:0] carry_save_sum(input logic [31:0] a,
                                                 input logic [31:0] b,
                                                 input logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [31:0] carry_save_carry(input logic [31:0] a,
                                                   input logic [31:0] b,
                                                   input logic [31:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic redundant_t multiply_accumulate(input logic [31:0] state,
                                                     input logic [12:0] multiplicand,
                                                     input logic [11:0] multiplier);
    logic [12:0] digits;
    logic [31:0] rows [8];
    logic [31:0] sum1;
    logic [31:0] carry1;
    logic [31:0] sum2;
    logic [31:0] carry2;
    logic [31:0] sum3;
    logic [31:0] carry3;
    logic [31:0] sum4;
    logic [31:0] carry4;
    logic [31:0] sum5;
    logic [31:0] carry5;
    redundant_t  result;

    // Terms and the correction row
    digits  = {multiplier, 1'b0};
    rows[0] = state;
    rows[7] = SIGN_OFFSET;
    for (int i = 0; i < 6; i++) begin
      rows[i + 1]    = booth_term(multiplicand, digits[2 * i +: 3]) << (2 * i);
      rows[7][2 * i] = multiplier[2 * i + 1];
    end

    // Four levels of carry-save adders
    sum1         = carry_save_sum(rows[0], rows[1], rows[2]);
    carry1       = carry_save_carry(rows[0], rows[1], rows[2]);
    sum2         = carry_save_sum(rows[3], rows[4], rows[5]);
    carry2       = carry_save_carry(rows[3], rows[4], rows[5]);
    sum3         = carry_save_sum(sum1, carry1, sum2);
    carry3       = carry_save_carry(sum1, carry1, sum2);
    sum4         = carry_save_sum(carry2, rows[6], rows[7]);
    carry4       = carry_save_carry(carry2, rows[6], rows[7]);
    sum5         = carry_save_sum(sum3, carry3, sum4);
    carry5       = carry_save_carry(sum3, carry3, sum4);
    result.sum   = carry_save_sum(sum5, carry5, carry4);
    result.carry = carry_save_carry(sum5, carry5, carry4);
    return result;
  endfunction

  // CARRY TREES
  // Each of the four adds (low and high part, real and imaginary) takes its
  // carries from a Kogge-Stone prefix tree whose merged signals are kept as
  // nets of their own. Synthesis otherwise maps a carry chain to a ripple wherever
  // the design as a whole leaves slack, and the datapath, spread along the
  // macro edge, cannot afford that after placement. A group that reaches
  // bit 0 never propagates, since no carry enters below bit 0, and a group
  // propagate that no later level reads is not built.
  function automatic bit propagate_used(int level, int index, int width, int levels);
    int span;
    if (level >= levels) begin
      return 1'b0;
    end
    span = 1 << level;
    if (index >= span) begin
      return 1'b1;
    end
    if ((index + span < width) && propagate_used(level + 1, index + span, width, levels)) begin
      return 1'b1;
    end
    return propagate_used(level + 1, index, width, levels);
  endfunction

  logic [HIGH_BITS-1:0] add_first [4];    // adds 0 and 1 low, 2 and 3 high
  logic [HIGH_BITS-1:0] add_second [4];
  logic                 add_carry_in [4];
  logic [HIGH_BITS-1:0] add_sum [4];
  logic                 add_carry_out [4];

  for (genvar n = 0; n < 4; n++) begin : g_add
    localparam int WIDTH   = (n < 2) ? LOW_BITS - 2 : HIGH_BITS;
    localparam int CARRIES = (n < 2) ? WIDTH : WIDTH - 1;    // the high part needs no carry out
    localparam int LEVELS  = $clog2(CARRIES);

    logic [WIDTH-1:0]                half_sum;
    logic [LEVELS:0][CARRIES-1:0]    group_generate;
    logic [LEVELS-1:0][CARRIES-1:0]  group_propagate;

    assign half_sum = add_first[n][WIDTH-1:0] ^ add_second[n][WIDTH-1:0];

    // Bit 0 takes the carry in as a full adder
    assign group_generate[0][0]  = (add_first[n][0] & add_second[n][0]) | (half_sum[0] & add_carry_in[n]);
    assign group_propagate[0][0] = 1'b0;
    if (CARRIES > 1) begin : g_first
      assign group_generate[0][CARRIES-1:1]  = add_first[n][CARRIES-1:1] & add_second[n][CARRIES-1:1];
      assign group_propagate[0][CARRIES-1:1] = half_sum[CARRIES-1:1];
    end

    for (genvar l = 1; l <= LEVELS; l++) begin : g_level
      localparam int SPAN = 1 << (l - 1);
      for (genvar i = 0; i < CARRIES; i++) begin : g_bit
        if (i >= SPAN) begin : g_merge
          logic merged_generate;

          assign merged_generate      = group_generate[l-1][i]
                                      | (group_propagate[l-1][i] & group_generate[l-1][i-SPAN]);
          assign group_generate[l][i] = merged_generate;
          if (propagate_used(l, i, CARRIES, LEVELS)) begin : g_propagate
            logic merged_propagate;

            assign merged_propagate      = group_propagate[l-1][i] & group_propagate[l-1][i-SPAN];
            assign group_propagate[l][i] = merged_propagate;
          end else if (l < LEVELS) begin : g_unused
            assign group_propagate[l][i] = group_propagate[l-1][i];
          end
        end else begin : g_pass
          assign group_generate[l][i] = group_generate[l-1][i];
          if (l < LEVELS) begin : g_propagate
            assign group_propagate[l][i] = group_propagate[l-1][i];
          end
        end
      end
    end

    assign add_sum[n][WIDTH-1:0] = half_sum ^ {group_generate[LEVELS][WIDTH-2:0], add_carry_in[n]};
    if (n < 2) begin : g_low
      assign add_carry_out[n] = group_generate[LEVELS][CARRIES-1];
    end else begin : g_high
      assign add_carry_out[n] = 1'b0;
    end
    if (WIDTH < HIGH_BITS) begin : g_narrow
      assign add_sum[n][HIGH_BITS-1:WIDTH] = '0;
    end
  end

  // A fresh window's first update takes the state as zero here.
  logic [31:0] state_re;
  logic [31:0] state_im;
  redundant_t  reduced_re;
  redundant_t  reduced_im;

  assign state_re   = read_zero ? 32'd0 : readout_re;
  assign state_im   = read_zero ? 32'd0 : readout_im;
  assign reduced_re = multiply_accumulate(state_re, operand_difference, operand_cos);
  assign reduced_im = multiply_accumulate(state_im, operand_difference, operand_sin);

  // Only the state and one term reach column 0, so the last carry row is zero
  // in bits 1 and 0 and the sum row passes there unchanged.
  assign add_first[0]    = HIGH_BITS'(reduced_re.sum[LOW_BITS-1:2]);
  assign add_second[0]   = HIGH_BITS'(reduced_re.carry[LOW_BITS-1:2]);
  assign add_carry_in[0] = 1'b0;
  assign add_first[1]    = HIGH_BITS'(reduced_im.sum[LOW_BITS-1:2]);
  assign add_second[1]   = HIGH_BITS'(reduced_im.carry[LOW_BITS-1:2]);
  assign add_carry_in[1] = 1'b0;

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low_re   <= '0;
      partial_low_im   <= '0;
      partial_sum_re   <= '0;
      partial_sum_im   <= '0;
      partial_carry_re <= '0;
      partial_carry_im <= '0;
      product_entry    <= 6'd0;
      product_bank     <= 1'b0;
    end else begin
      partial_low_re   <= {add_carry_out[0], add_sum[0][LOW_BITS-3:0], reduced_re.sum[1:0]};
      partial_low_im   <= {add_carry_out[1], add_sum[1][LOW_BITS-3:0], reduced_im.sum[1:0]};
      partial_sum_re   <= reduced_re.sum[31:LOW_BITS];
      partial_sum_im   <= reduced_im.sum[31:LOW_BITS];
      partial_carry_re <= reduced_re.carry[31:LOW_BITS];
      partial_carry_im <= reduced_im.carry[31:LOW_BITS];
      product_entry    <= readout_entry;
      product_bank     <= read_write_bank;
    end
  end

  // ADD
  // The carry out of the low bits enters the high part as its carry in.
  assign add_first[2]    = partial_sum_re;
  assign add_second[2]   = partial_carry_re;
  assign add_carry_in[2] = partial_low_re[LOW_BITS];
  assign add_first[3]    = partial_sum_im;
  assign add_second[3]   = partial_carry_im;
  assign add_carry_in[3] = partial_low_im[LOW_BITS];

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re      <= 32'sd0;
      sum_im      <= 32'sd0;
      sum_address <= 8'd0;
    end else begin
      sum_re      <= {add_sum[2], partial_low_re[LOW_BITS-1:0]};
      sum_im      <= {add_sum[3], partial_low_im[LOW_BITS-1:0]};
      sum_address <= {1'b0, product_bank, product_entry};
    end
  end

  // CLOCK GATE COVERING
  // Each check fails only on a known violation, so the unknown enables of a
  // four-state start pass. access_valid marks the cycle after a port A read.
  // A two-state start can hold an enable under a closed gate until the
  // synchronizer passes the reset. Before that first reset every register and
  // macro word is arbitrary and is cleared or written before it is used, so the
  // checks wait for it. Synthesis skips the checks and their flags, because
  // even an unread new signal changes the mapped netlist.
  always @(posedge clk) begin
`ifndef SYNTHESIS
    logic reset_seen = 1'b0;  // reset asserted since power-up
    logic state_known;        // in reset, or reset since power-up

    state_known = reset_seen | ~rst_n;
    reset_seen <= state_known;

    assert ((state_known & u_issue_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("lane issue gate open under the closed root gate");
    assert ((state_known & u_period_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("lane period gate open under the closed root gate");
    assert ((state_known & u_access_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("lane access gate open under the closed root gate");
    assert ((state_known & u_read_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("lane read gate open under the closed root gate");
    assert ((state_known & u_difference_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("lane difference gate open under the closed root gate");
    assert ((state_known & u_twiddle_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("lane twiddle gate open under the closed root gate");
    assert ((state_known & u_product_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("lane product gate open under the closed root gate");
    assert ((state_known & u_sum_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("lane sum gate open under the closed root gate");

    assert ((state_known & (u_state_re.read_enable | u_state_im.read_enable)
             & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("state macro read with the lane root gate closed");
    assert ((state_known & (u_state_re.write_enable | u_state_im.write_enable)
             & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("state macro write with the lane root gate closed");
    assert ((state_known & access_valid & ~(u_read_gate.enable | u_read_gate.test_enable)) !== 1'b1)
      else $error("state read data edge removed by the read gate");
`endif
  end

endmodule
