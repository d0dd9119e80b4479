// Proof that the sequencer starts every lane pass on a bank that an earlier update pass has filled.
module emr_sequencer_schedule_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         strobe_q,
  input  logic [1:0]   shadow_mode,
  input  logic [2:0]   shadow_duty,
  input  logic [1:0]   shadow_frame_length,
  input  logic [7:0]   shadow_burst,
  input  logic [7:0]   shadow_settle,
  input  logic [7:0]   shadow_guard,
  input  logic [5:0]   shadow_tx_coil,
  input  logic [7:0]   shadow_tx_half,
  input  logic [127:0] shadow_coil_list,
  input  logic         apply_pending
);

  logic [5:0] phase;
  logic       next_update;
  logic [6:0] next_pos;
  logic       next_fresh;
  logic       next_bank;
  logic       next_readout;
  logic       next_readout_bank;

  emr_sequencer u_sequencer (
    .*,
    .commit_event       (),
    .strobe_error_event (),
    .active_mode        (),
    .resync             (),
    .fe_coil_sel_next   (),
    .fe_tx_en_next      (),
    .fe_tx_drive_next   (),
    .fe_tx_coil_next    (),
    .fe_rx_window_next  (),
    .fe_hold            (),
    .readout_coil_sel   (),
    .readout_frame      (),
    .readout_wpos       (),
    .readout_last       (),
    .readout_error      (),
    .readout_mode       ()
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

  // LANE PASSES
  logic pass_spaced;
  logic source_filled;

  emr_lane_schedule_monitor u_schedule (.*);

  always_comb begin
    assert (pass_spaced);
    assert (source_filled);
  end

  // INDUCTION STRENGTHENING
  // A window's first pass starts in phase 63 after the window enters its
  // segment, and fills the window's bank from then on. The state registers
  // hold through a pass period, so no strobe aligns the timer in it. In stop
  // mode a strobe can align the aligned period again without looking at its
  // readout flag, which is clear there as in the resync before it. An idle
  // period in a scan mode follows a commit, so its slot is active, and a
  // strobe that withdraws that slot in phase 63 finds its window started.
  localparam logic [1:0] MODE_STOP   = 2'd0;
  localparam logic [2:0] SEG_IDLE    = 3'd0;
  localparam logic [2:0] SEG_BURST   = 3'd1;
  localparam logic [2:0] SEG_SETTLE  = 3'd2;
  localparam logic [2:0] SEG_WINDOW  = 3'd3;
  localparam logic [2:0] SEG_RESYNC  = 3'd6;
  localparam logic [2:0] SEG_ALIGNED = 3'd7;

  logic window_first_start;
  logic window_waiting;

  assign window_first_start = (u_sequencer.segment == SEG_WINDOW) & (u_sequencer.count == 8'd0) & (phase == 6'd63);
  assign window_waiting     = u_sequencer.slot_active
                            & ((u_sequencer.segment == SEG_BURST) | (u_sequencer.segment == SEG_SETTLE) | window_first_start);

  always_comb begin
    if (rst_n) begin
      if (next_update & ~window_first_start) assert (u_schedule.filled[next_bank]);
      if (next_readout) assert (u_schedule.filled[next_readout_bank]);
      if (u_sequencer.slot_active & ~next_fresh) assert (u_schedule.filled[~next_bank]);
      if (~u_sequencer.fresh_pending) assert (next_bank != u_sequencer.window_parity);
      if (~u_sequencer.fresh_pending) assert (u_schedule.filled[next_bank] | window_waiting);
      if (u_sequencer.segment == SEG_RESYNC) assert (~next_readout);
      if (u_sequencer.segment == SEG_ALIGNED) assert (~next_readout);
      if ((u_sequencer.segment == SEG_IDLE) & (u_sequencer.mode != MODE_STOP)) assert (u_sequencer.restart);
      if ((phase == 6'd63) & u_sequencer.idle_ending & ~u_sequencer.idle_described)
        assert (u_sequencer.slot_active & ~u_sequencer.fresh_pending & ~next_readout);
      assert ((u_schedule.since_start != 7'd0) & (u_schedule.since_start <= 7'd64));
      if (u_schedule.since_start != 7'd64) assert (phase == 6'(u_schedule.since_start - 7'd1));
      if (u_schedule.since_start != 7'd64) assert (next_update | next_readout);
    end
  end

endmodule
