// Equivalence miter of the readout and its mutant copy.
module emr_readout_miter #(
  parameter bit LANE1_DATA_APART = 1'b0   // copy's lane 1 data only equal under readout_valid
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  phase,
  input  logic        next_readout,
  input  logic [31:0] readout_coil_sel,
  input  logic [11:0] readout_frame,
  input  logic [1:0]  readout_wpos,
  input  logic        readout_last,
  input  logic        readout_error,
  input  logic [1:0]  readout_mode,
  input  logic        readout_valid,
  input  logic [5:0]  readout_entry,
  input  logic [31:0] readout_re0,
  input  logic [31:0] readout_im0,
  input  logic [31:0] readout_re1,
  input  logic [31:0] readout_im1,
  input  logic [31:0] other_readout_re1,
  input  logic [31:0] other_readout_im1,
  input  logic [15:0] threshold,
  input  logic [63:0] base_valid,
  input  logic [63:0] baseline_data
);

  logic        original_spectrum_write;
  logic [7:0]  original_spectrum_address;
  logic [63:0] original_spectrum_data;
  logic        original_baseline_read;
  logic [7:0]  original_baseline_address;
  logic        original_pass_busy;
  logic        original_frame_end;
  logic [11:0] original_frame_end_number;
  logic [1:0]  original_frame_end_mode;
  logic [2:0]  original_frame_end_windows;
  logic [63:0] original_frame_measured;
  logic [63:0] original_frame_eligible;
  logic [63:0] original_frame_qualify;
  logic        original_frame_x_found;
  logic [15:0] original_frame_x_magnitude;
  logic [5:0]  original_frame_x_coil;
  logic [2:0]  original_frame_x_bin;
  logic        original_frame_y_found;
  logic [15:0] original_frame_y_magnitude;
  logic [5:0]  original_frame_y_coil;
  logic [2:0]  original_frame_y_bin;
  logic        original_channel_write;
  logic [3:0]  original_channel_index;
  logic [63:0] original_channel_data;

  logic        mutant_spectrum_write;
  logic [7:0]  mutant_spectrum_address;
  logic [63:0] mutant_spectrum_data;
  logic        mutant_baseline_read;
  logic [7:0]  mutant_baseline_address;
  logic        mutant_pass_busy;
  logic        mutant_frame_end;
  logic [11:0] mutant_frame_end_number;
  logic [1:0]  mutant_frame_end_mode;
  logic [2:0]  mutant_frame_end_windows;
  logic [63:0] mutant_frame_measured;
  logic [63:0] mutant_frame_eligible;
  logic [63:0] mutant_frame_qualify;
  logic        mutant_frame_x_found;
  logic [15:0] mutant_frame_x_magnitude;
  logic [5:0]  mutant_frame_x_coil;
  logic [2:0]  mutant_frame_x_bin;
  logic        mutant_frame_y_found;
  logic [15:0] mutant_frame_y_magnitude;
  logic [5:0]  mutant_frame_y_coil;
  logic [2:0]  mutant_frame_y_bin;
  logic        mutant_channel_write;
  logic [3:0]  mutant_channel_index;
  logic [63:0] mutant_channel_data;

  emr_readout u_original (
    .*,
    .spectrum_write    (original_spectrum_write),
    .spectrum_address  (original_spectrum_address),
    .spectrum_data     (original_spectrum_data),
    .baseline_read     (original_baseline_read),
    .baseline_address  (original_baseline_address),
    .pass_busy         (original_pass_busy),
    .frame_end         (original_frame_end),
    .frame_end_number  (original_frame_end_number),
    .frame_end_mode    (original_frame_end_mode),
    .frame_end_windows (original_frame_end_windows),
    .frame_measured    (original_frame_measured),
    .frame_eligible    (original_frame_eligible),
    .frame_qualify     (original_frame_qualify),
    .frame_x_found     (original_frame_x_found),
    .frame_x_magnitude (original_frame_x_magnitude),
    .frame_x_coil      (original_frame_x_coil),
    .frame_x_bin       (original_frame_x_bin),
    .frame_y_found     (original_frame_y_found),
    .frame_y_magnitude (original_frame_y_magnitude),
    .frame_y_coil      (original_frame_y_coil),
    .frame_y_bin       (original_frame_y_bin),
    .channel_write     (original_channel_write),
    .channel_index     (original_channel_index),
    .channel_data      (original_channel_data)
  );

  logic [31:0] mutant_readout_re1;
  logic [31:0] mutant_readout_im1;

  assign mutant_readout_re1 = LANE1_DATA_APART ? other_readout_re1 : readout_re1;
  assign mutant_readout_im1 = LANE1_DATA_APART ? other_readout_im1 : readout_im1;

  emr_readout_mutant u_mutant (
    .*,
    .readout_re1       (mutant_readout_re1),
    .readout_im1       (mutant_readout_im1),
    .spectrum_write    (mutant_spectrum_write),
    .spectrum_address  (mutant_spectrum_address),
    .spectrum_data     (mutant_spectrum_data),
    .baseline_read     (mutant_baseline_read),
    .baseline_address  (mutant_baseline_address),
    .pass_busy         (mutant_pass_busy),
    .frame_end         (mutant_frame_end),
    .frame_end_number  (mutant_frame_end_number),
    .frame_end_mode    (mutant_frame_end_mode),
    .frame_end_windows (mutant_frame_end_windows),
    .frame_measured    (mutant_frame_measured),
    .frame_eligible    (mutant_frame_eligible),
    .frame_qualify     (mutant_frame_qualify),
    .frame_x_found     (mutant_frame_x_found),
    .frame_x_magnitude (mutant_frame_x_magnitude),
    .frame_x_coil      (mutant_frame_x_coil),
    .frame_x_bin       (mutant_frame_x_bin),
    .frame_y_found     (mutant_frame_y_found),
    .frame_y_magnitude (mutant_frame_y_magnitude),
    .frame_y_coil      (mutant_frame_y_coil),
    .frame_y_bin       (mutant_frame_y_bin),
    .channel_write     (mutant_channel_write),
    .channel_index     (mutant_channel_index),
    .channel_data      (mutant_channel_data)
  );

  // RESET IN THE FIRST CYCLE
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // The test enable is high in reset, whatever the scan pins do.
  always_comb begin
    if (!started) assume (!rst_n);
    if (!rst_n) assume (scan_en);
  end

  // LANE 1 DATA
  // Lane 1's data need match only while lane 0's readout_valid is high,
  // since lane 1's own readout_valid follows it. The scan pins are low in
  // functional use, so the test enable is the complement of the reset.
  always_comb begin
    if (LANE1_DATA_APART) assume (scan_en == !rst_n);
    if (LANE1_DATA_APART & readout_valid) begin
      assume (other_readout_re1 == readout_re1);
      assume (other_readout_im1 == readout_im1);
    end
  end

  // OUTPUTS
  // The store is the only reader of pass_busy, and a separate proof shows
  // that it ignores pass_busy in reset.
  always_comb begin
    assert (original_spectrum_write == mutant_spectrum_write);
    assert (original_spectrum_address == mutant_spectrum_address);
    assert (original_spectrum_data == mutant_spectrum_data);
    assert (original_baseline_read == mutant_baseline_read);
    assert (original_baseline_address == mutant_baseline_address);
    if (rst_n) assert (original_pass_busy == mutant_pass_busy);
    assert (original_frame_end == mutant_frame_end);
    assert (original_frame_end_number == mutant_frame_end_number);
    assert (original_frame_end_mode == mutant_frame_end_mode);
    assert (original_frame_end_windows == mutant_frame_end_windows);
    assert (original_frame_measured == mutant_frame_measured);
    assert (original_frame_eligible == mutant_frame_eligible);
    assert (original_frame_qualify == mutant_frame_qualify);
    assert (original_frame_x_found == mutant_frame_x_found);
    assert (original_frame_x_magnitude == mutant_frame_x_magnitude);
    assert (original_frame_x_coil == mutant_frame_x_coil);
    assert (original_frame_x_bin == mutant_frame_x_bin);
    assert (original_frame_y_found == mutant_frame_y_found);
    assert (original_frame_y_magnitude == mutant_frame_y_magnitude);
    assert (original_frame_y_coil == mutant_frame_y_coil);
    assert (original_frame_y_bin == mutant_frame_y_bin);
    assert (original_channel_write == mutant_channel_write);
    assert (original_channel_index == mutant_channel_index);
    assert (original_channel_data == mutant_channel_data);
  end

  // LOCKSTEP STATE
  // Every register that no output shows directly holds the same value in
  // both copies, which makes the equality of the outputs inductive. The
  // mutated flop may differ only while reset is asserted.
  always_comb begin
    assert (u_original.pass_period == u_mutant.pass_period);
    assert (u_original.tail_coil_sel == u_mutant.tail_coil_sel);
    assert (u_original.tail_frame == u_mutant.tail_frame);
    assert (u_original.tail_wpos == u_mutant.tail_wpos);
    assert (u_original.tail_last == u_mutant.tail_last);
    assert (u_original.tail_error == u_mutant.tail_error);
    assert (u_original.tail_mode == u_mutant.tail_mode);
    assert (u_original.baseline_hold == u_mutant.baseline_hold);
    assert (u_original.read_delayed == u_mutant.read_delayed);
    assert (u_original.hold_load == u_mutant.hold_load);
    assert (u_original.summary_valid == u_mutant.summary_valid);
    assert (u_original.summary_old == u_mutant.summary_old);
    assert (u_original.summary_channel == u_mutant.summary_channel);
    assert (u_original.summary_coil == u_mutant.summary_coil);
    assert (u_original.summary_base_valid == u_mutant.summary_base_valid);
    assert (u_original.summary_error == u_mutant.summary_error);
    assert (u_original.summary_magnitude == u_mutant.summary_magnitude);
    assert (u_original.summary_raw == u_mutant.summary_raw);
    assert (u_original.summary_bin == u_mutant.summary_bin);
    assert (u_original.window_count == u_mutant.window_count);
    assert (u_original.clear_due == u_mutant.clear_due);
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_state
    always_comb begin
      assert (u_original.g_lane[lane].round_valid == u_mutant.g_lane[lane].round_valid);
      assert (u_original.g_lane[lane].round_old == u_mutant.g_lane[lane].round_old);
      assert (u_original.g_lane[lane].round_write == u_mutant.g_lane[lane].round_write);
      assert (u_original.g_lane[lane].round_bin == u_mutant.g_lane[lane].round_bin);
      assert (u_original.g_lane[lane].round_channel == u_mutant.g_lane[lane].round_channel);
      assert (u_original.g_lane[lane].round_coil == u_mutant.g_lane[lane].round_coil);
      assert (u_original.g_lane[lane].round_base_valid == u_mutant.g_lane[lane].round_base_valid);
      assert (u_original.g_lane[lane].round_error == u_mutant.g_lane[lane].round_error);
      assert (u_original.g_lane[lane].round_re == u_mutant.g_lane[lane].round_re);
      assert (u_original.g_lane[lane].round_im == u_mutant.g_lane[lane].round_im);
      assert (u_original.g_lane[lane].mag_valid == u_mutant.g_lane[lane].mag_valid);
      assert (u_original.g_lane[lane].mag_old == u_mutant.g_lane[lane].mag_old);
      assert (u_original.g_lane[lane].mag_bin == u_mutant.g_lane[lane].mag_bin);
      assert (u_original.g_lane[lane].mag_re == u_mutant.g_lane[lane].mag_re);
      assert (u_original.g_lane[lane].mag_im == u_mutant.g_lane[lane].mag_im);
      assert (u_original.g_lane[lane].mag_raw == u_mutant.g_lane[lane].mag_raw);
      assert (u_original.g_lane[lane].last_channel == u_mutant.g_lane[lane].last_channel);
      assert (u_original.g_lane[lane].last_coil == u_mutant.g_lane[lane].last_coil);
      assert (u_original.g_lane[lane].last_base_valid == u_mutant.g_lane[lane].last_base_valid);
      assert (u_original.g_lane[lane].last_error == u_mutant.g_lane[lane].last_error);
      assert (u_original.g_lane[lane].spectrum_hold == u_mutant.g_lane[lane].spectrum_hold);
      assert (u_original.g_lane[lane].peak_valid == u_mutant.g_lane[lane].peak_valid);
      assert (u_original.g_lane[lane].peak_old == u_mutant.g_lane[lane].peak_old);
      assert (u_original.g_lane[lane].peak_bin == u_mutant.g_lane[lane].peak_bin);
      assert (u_original.g_lane[lane].peak_magnitude == u_mutant.g_lane[lane].peak_magnitude);
      assert (u_original.g_lane[lane].peak_raw == u_mutant.g_lane[lane].peak_raw);
      assert (u_original.g_lane[lane].best_magnitude == u_mutant.g_lane[lane].best_magnitude);
      assert (u_original.g_lane[lane].best_raw == u_mutant.g_lane[lane].best_raw);
      assert (u_original.g_lane[lane].best_bin == u_mutant.g_lane[lane].best_bin);
    end
  end

  always_comb begin
    assert (u_original.g_lane[1].sub_old == u_mutant.g_lane[1].sub_old);
    assert (u_original.g_lane[1].sub_write == u_mutant.g_lane[1].sub_write);
    assert (u_original.g_lane[1].sub_bin == u_mutant.g_lane[1].sub_bin);
    assert (u_original.g_lane[1].sub_channel == u_mutant.g_lane[1].sub_channel);
    assert (u_original.g_lane[1].sub_coil == u_mutant.g_lane[1].sub_coil);
    assert (u_original.g_lane[1].sub_base_valid == u_mutant.g_lane[1].sub_base_valid);
    assert (u_original.g_lane[1].sub_error == u_mutant.g_lane[1].sub_error);
    assert (u_original.g_lane[1].sub_re == u_mutant.g_lane[1].sub_re);
    assert (u_original.g_lane[1].sub_im == u_mutant.g_lane[1].sub_im);
    if (rst_n) assert (u_original.g_lane[1].sub_valid == u_mutant.g_lane[1].sub_valid);
  end

endmodule
