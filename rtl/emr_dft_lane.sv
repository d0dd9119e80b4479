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

  // Product stage
  logic               product_valid;
  logic [5:0]         product_entry;
  logic               product_bank;
  logic signed [24:0] product_re;
  logic signed [24:0] product_im;
  logic signed [31:0] state_re;
  logic signed [31:0] state_im;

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

  // MULTIPLY
  // The operands load with the read data, so the state waits a cycle beside the
  // products. A fresh window's first update takes the state as zero here.
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re    <= 25'sd0;
      product_im    <= 25'sd0;
      state_re      <= 32'sd0;
      state_im      <= 32'sd0;
      product_entry <= 6'd0;
      product_bank  <= 1'b0;
    end else begin
      product_re    <= operand_difference * operand_cos;
      product_im    <= operand_difference * operand_sin;
      state_re      <= read_zero ? 32'sd0 : readout_re;
      state_im      <= read_zero ? 32'sd0 : readout_im;
      product_entry <= readout_entry;
      product_bank  <= read_write_bank;
    end
  end

  // ADD
  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re      <= 32'sd0;
      sum_im      <= 32'sd0;
      sum_address <= 8'd0;
    end else begin
      sum_re      <= state_re + {{7{product_re[24]}}, product_re};
      sum_im      <= state_im + {{7{product_im[24]}}, product_im};
      sum_address <= {1'b0, product_bank, product_entry};
    end
  end

endmodule
