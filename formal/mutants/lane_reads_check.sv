// Proof that a lane reads a state word into its state or readout only after writing it.
module emr_dft_lane_reads_check (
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

  emr_dft_lane u_lane (
    .*,
    .readout_valid (),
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

  // SEQUENCER SCHEDULE
  // A separate proof shows that the sequencer drives these inputs so.
  logic pass_spaced;
  logic source_filled;

  emr_lane_schedule_monitor u_schedule (.*);

  always_comb begin
    assume (pass_spaced);
    assume (source_filled);
  end

  // STATE READS
  // The real and imaginary macros share their addresses and enables.
  logic read_written;

  emr_lane_state_written u_written (
    .clk           (clk),
    .write_enable  (u_lane.u_state_re.write_enable),
    .write_address (u_lane.u_state_re.write_address),
    .read_address  (u_lane.u_state_re.read_address),
    .read_written  (read_written)
  );

  always_comb begin
    if (u_lane.issue_valid & (u_lane.issue_readout | (u_lane.issue_update & ~u_lane.issue_zero))) begin
      assert (read_written);
    end
  end

  // INDUCTION STRENGTHENING
  // The pass that first fills a bank has an entry of that bank in flight
  // until its write, and the issue counter counts the cycles since the pass
  // start.
  logic [1:0] fill_issuing;   // the pass now issuing is the first to fill the bank

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_issuing <= 2'b00;
    end else if (u_schedule.pass_start) begin
      fill_issuing[0] <= next_update & (next_bank == 1'b0) & ~u_schedule.filled[0];
      fill_issuing[1] <= next_update & (next_bank == 1'b1) & ~u_schedule.filled[1];
    end else if (u_schedule.since_start == 7'd64) begin
      fill_issuing <= 2'b00;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar entry = 0; entry < 64; entry++) begin : g_entry
      logic issue_pending;
      logic access_pending;
      logic read_pending;
      logic product_pending;
      logic sum_pending;

      assign issue_pending   = fill_issuing[bank] & (6'(entry) >= u_lane.issue_entry);
      assign access_pending  = u_lane.access_valid & u_lane.access_update
                             & (u_lane.access_write_bank == 1'(bank)) & (u_lane.access_entry == 6'(entry));
      assign read_pending    = u_lane.read_update
                             & (u_lane.read_write_bank == 1'(bank)) & (u_lane.readout_entry == 6'(entry));
      assign product_pending = u_lane.product_valid
                             & (u_lane.product_bank == 1'(bank)) & (u_lane.product_entry == 6'(entry));
      assign sum_pending     = u_lane.sum_valid & (u_lane.sum_address == {1'b0, 1'(bank), 6'(entry)});

      always_comb begin
        if (u_schedule.filled[bank]) begin
          assert (u_written.written[{1'(bank), 6'(entry)}]
                  | issue_pending | access_pending | read_pending | product_pending | sum_pending);
        end
      end
    end
  end

  always_comb begin
    if (rst_n) begin
      if (u_schedule.since_start != 7'd64) assert (u_lane.issue_valid & (u_lane.issue_entry == 6'(u_schedule.since_start - 7'd1)));
      if (u_lane.issue_valid & (u_schedule.since_start == 7'd64)) assert (u_lane.issue_entry == 6'd63);
      assert ((u_schedule.since_start != 7'd0) & (u_schedule.since_start <= 7'd64));
      if (u_lane.issue_valid & (u_lane.issue_readout | (u_lane.issue_update & ~u_lane.issue_zero))) assert (u_schedule.filled[u_lane.issue_bank]);
      for (int bank = 0; bank < 2; bank++) begin
        if (fill_issuing[bank]) assert (u_lane.issue_valid & u_lane.issue_update & (u_lane.issue_write_bank == 1'(bank)));
        if (fill_issuing[bank] & (u_lane.issue_readout | ~u_lane.issue_zero)) assert (u_lane.issue_bank != 1'(bank));
      end
    end
  end

endmodule
