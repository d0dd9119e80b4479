// Equivalence miter of a DFT lane and its mutant copy, whose entries swap state addresses.
module emr_dft_lane_miter (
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
  input  logic [103:0] difference,
  input  logic [11:0]  twiddle_cos,
  input  logic [11:0]  twiddle_sin
);

  logic         original_readout_valid;
  logic [5:0]   original_readout_entry;
  logic [31:0]  original_readout_re;
  logic [31:0]  original_readout_im;

  logic         mutant_readout_valid;
  logic [5:0]   mutant_readout_entry;
  logic [31:0]  mutant_readout_re;
  logic [31:0]  mutant_readout_im;

  emr_dft_lane u_original (
    .*,
    .readout_valid (original_readout_valid),
    .readout_entry (original_readout_entry),
    .readout_re    (original_readout_re),
    .readout_im    (original_readout_im)
  );

  emr_dft_lane_mutant u_mutant (
    .*,
    .readout_valid (mutant_readout_valid),
    .readout_entry (mutant_readout_entry),
    .readout_re    (mutant_readout_re),
    .readout_im    (mutant_readout_im)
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

  // ENTRY SWAP
  // Inverting bit 1 of the issue counter's output swaps entries 0 and 2 of
  // each group of four.
  function automatic logic [5:0] swapped(input logic [5:0] entry);
    return {entry[5:2], entry[1] ^ ~entry[0], entry[0]};
  endfunction

  // An entry register that has not loaded since reset holds 0 in both copies.
  function automatic logic entry_matches(input logic [5:0] original_entry, input logic [5:0] mutant_entry);
    return (swapped(original_entry) == mutant_entry) | ((original_entry == 6'd0) & (mutant_entry == 6'd0));
  endfunction

  // SHARED STATE MACROS
  // The copy's read data is taken from the original's macro in the proof
  // script, so every access of the copy must go to the swapped address of
  // the original's, with the same data. The two macros then hold the same
  // word at swapped addresses wherever it has been written since power-up.
  always_comb begin
    assert (u_mutant.u_state_re.read_enable == u_original.u_state_re.read_enable);
    assert (u_mutant.u_state_re.write_enable == u_original.u_state_re.write_enable);
    if (u_original.u_state_re.read_enable) begin
      assert (u_mutant.u_state_re.read_address == {u_original.u_state_re.read_address[7:6], swapped(u_original.u_state_re.read_address[5:0])});
    end
    if (u_original.u_state_re.write_enable) begin
      assert (u_mutant.u_state_re.write_address == {u_original.u_state_re.write_address[7:6], swapped(u_original.u_state_re.write_address[5:0])});
      assert (u_mutant.u_state_re.write_data == u_original.u_state_re.write_data);
      assert (u_mutant.u_state_im.write_data == u_original.u_state_im.write_data);
    end
  end

  // UNWRITTEN WORDS
  // Power-up contents differ between the macros, so a word not yet written
  // reads as a value of its own in the copy. The real and imaginary macros
  // share their addresses and enables.
  logic        read_written;
  logic        read_tied;
  logic [31:0] untied_re;          // left undriven, so the solver picks it
  logic [31:0] untied_im;
  logic [31:0] untied_re_data;
  logic [31:0] untied_im_data;

  (* keep *) logic [31:0] mutant_re_data;
  (* keep *) logic [31:0] mutant_im_data;

  emr_lane_state_written u_written (
    .clk           (clk),
    .write_enable  (u_original.u_state_re.write_enable),
    .write_address (u_original.u_state_re.write_address),
    .read_address  (u_original.u_state_re.read_address),
    .read_written  (read_written)
  );

  always_ff @(posedge clk) begin
    if (u_original.u_state_re.read_enable) begin
      read_tied      <= read_written;
      untied_re_data <= untied_re;
      untied_im_data <= untied_im;
    end
  end

  assign mutant_re_data = read_tied ? u_original.u_state_re.u_macro.A_DOUT : untied_re_data;
  assign mutant_im_data = read_tied ? u_original.u_state_im.u_macro.A_DOUT : untied_im_data;

  // A separate proof shows that, with the sequencer driving the lane, a read
  // whose data reaches the readout or the state is of a written word.
  always_comb begin
    if (u_original.issue_valid & (u_original.issue_readout | (u_original.issue_update & ~u_original.issue_zero))) begin
      assume (read_written);
    end
  end

  // OUTPUTS
  // Lane 1's readout_entry is read by nothing in the block, and lane 0's
  // is not mutated. The mutant's is the swapped entry. Separate proofs show
  // that lane 1's readout_valid equals lane 0's and that the readout loads
  // lane 1's read data only while lane 0's is high.
  always_comb begin
    assert (original_readout_valid == mutant_readout_valid);
    assert (entry_matches(original_readout_entry, mutant_readout_entry));
    if (original_readout_valid) begin
      assert (original_readout_re == mutant_readout_re);
      assert (original_readout_im == mutant_readout_im);
    end
  end

  // LOCKSTEP STATE
  // Every register holds the same value in both copies, except that the
  // entry numbers of the mutant are the swapped ones.
  always_comb begin
    assert (u_original.issue_valid == u_mutant.issue_valid);
    assert (u_original.issue_bin == u_mutant.issue_bin);
    assert (u_original.issue_channel == u_mutant.issue_channel);
    assert (u_original.issue_bank == u_mutant.issue_bank);
    assert (u_original.issue_write_bank == u_mutant.issue_write_bank);
    assert (u_original.issue_update == u_mutant.issue_update);
    assert (u_original.issue_zero == u_mutant.issue_zero);
    assert (u_original.issue_readout == u_mutant.issue_readout);
    assert (u_original.access_channel == u_mutant.access_channel);
    assert (u_original.access_first_bin == u_mutant.access_first_bin);
    assert (u_original.access_write_bank == u_mutant.access_write_bank);
    assert (u_original.access_update == u_mutant.access_update);
    assert (u_original.access_zero == u_mutant.access_zero);
    assert (u_original.access_readout == u_mutant.access_readout);
    assert (u_original.access_valid == u_mutant.access_valid);
    assert (u_original.read_update == u_mutant.read_update);
    assert (u_original.product_valid == u_mutant.product_valid);
    assert (u_original.sum_valid == u_mutant.sum_valid);
    assert (u_original.read_zero == u_mutant.read_zero);
    assert (u_original.read_write_bank == u_mutant.read_write_bank);
    assert (u_original.operand_difference == u_mutant.operand_difference);
    assert (u_original.operand_cos == u_mutant.operand_cos);
    assert (u_original.operand_sin == u_mutant.operand_sin);
    assert (u_original.partial_low_re == u_mutant.partial_low_re);
    assert (u_original.partial_low_im == u_mutant.partial_low_im);
    assert (u_original.partial_sum_re == u_mutant.partial_sum_re);
    assert (u_original.partial_sum_im == u_mutant.partial_sum_im);
    assert (u_original.partial_carry_re == u_mutant.partial_carry_re);
    assert (u_original.partial_carry_im == u_mutant.partial_carry_im);
    assert (u_original.product_bank == u_mutant.product_bank);
    assert (u_original.sum_re == u_mutant.sum_re);
    assert (u_original.sum_im == u_mutant.sum_im);
    assert (swapped(u_original.issue_entry) == u_mutant.issue_entry);
    assert (entry_matches(u_original.access_entry, u_mutant.access_entry));
    assert (entry_matches(u_original.product_entry, u_mutant.product_entry));
    assert (u_original.sum_address[7:6] == u_mutant.sum_address[7:6]);
    assert (entry_matches(u_original.sum_address[5:0], u_mutant.sum_address[5:0]));
    if (u_original.access_valid) assert (swapped(u_original.access_entry) == u_mutant.access_entry);
    if (u_original.access_valid & (u_original.access_readout | (u_original.access_update & ~u_original.access_zero))) assert (read_tied);
    if (u_original.read_update & ~u_original.read_zero) assert (u_original.readout_re == u_mutant.readout_re);
    if (u_original.read_update & ~u_original.read_zero) assert (u_original.readout_im == u_mutant.readout_im);
    if (u_original.read_update | u_original.readout_valid) assert (swapped(u_original.readout_entry) == u_mutant.readout_entry);
    if (u_original.product_valid) assert (swapped(u_original.product_entry) == u_mutant.product_entry);
    if (u_original.sum_valid) assert (swapped(u_original.sum_address[5:0]) == u_mutant.sum_address[5:0]);
  end

endmodule
