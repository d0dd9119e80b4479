// Proof that two lanes with the same control inputs give the same readout_valid, whatever their data.
module emr_dft_lane_pair_check (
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
  input  logic [103:0] first_difference,
  input  logic [103:0] second_difference,
  input  logic [11:0]  twiddle_cos,
  input  logic [11:0]  twiddle_sin
);

  logic first_readout_valid;
  logic second_readout_valid;

  emr_dft_lane u_first (
    .*,
    .difference    (first_difference),
    .readout_valid (first_readout_valid),
    .readout_entry (),
    .readout_re    (),
    .readout_im    ()
  );

  emr_dft_lane u_second (
    .*,
    .difference    (second_difference),
    .readout_valid (second_readout_valid),
    .readout_entry (),
    .readout_re    (),
    .readout_im    ()
  );

  // RESET IN THE FIRST CYCLE
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // The scan pins are low in functional use, so the test enable is the
  // complement of the reset.
  always_comb begin
    if (!started) assume (!rst_n);
    assume (scan_en == !rst_n);
  end

  // OUTPUT
  always_comb begin
    assert (first_readout_valid == second_readout_valid);
  end

  // LOCKSTEP CONTROL
  always_comb begin
    assert (u_first.issue_valid == u_second.issue_valid);
    assert (u_first.issue_entry == u_second.issue_entry);
    assert (u_first.issue_bin == u_second.issue_bin);
    assert (u_first.issue_channel == u_second.issue_channel);
    assert (u_first.issue_update == u_second.issue_update);
    assert (u_first.issue_readout == u_second.issue_readout);
    assert (u_first.access_valid == u_second.access_valid);
    assert (u_first.access_update == u_second.access_update);
    assert (u_first.access_readout == u_second.access_readout);
    assert (u_first.read_update == u_second.read_update);
    assert (u_first.product_valid == u_second.product_valid);
    assert (u_first.sum_valid == u_second.sum_valid);
  end

endmodule
