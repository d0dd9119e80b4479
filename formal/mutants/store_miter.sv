// Equivalence miter of the spectrum store, with its compute units, and its mutant copy.
module emr_spectrum_store_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        spectrum_write,
  input  logic [7:0]  spectrum_address,
  input  logic [63:0] spectrum_data,
  input  logic        baseline_read,
  input  logic [7:0]  baseline_address,
  input  logic        pass_busy,
  input  logic        frame_end,
  input  logic [11:0] frame_end_number,
  input  logic [1:0]  frame_end_mode,
  input  logic [2:0]  frame_end_windows,
  input  logic [63:0] frame_measured,
  input  logic [63:0] frame_eligible,
  input  logic [63:0] frame_qualify,
  input  logic        frame_x_found,
  input  logic [15:0] frame_x_magnitude,
  input  logic [5:0]  frame_x_coil,
  input  logic [2:0]  frame_x_bin,
  input  logic        frame_y_found,
  input  logic [15:0] frame_y_magnitude,
  input  logic [5:0]  frame_y_coil,
  input  logic [2:0]  frame_y_bin,
  input  logic [15:0] threshold,
  input  logic [11:0] press_zero,
  input  logic        reload_request,
  input  logic        sb_request,
  input  logic        sb_macro,
  input  logic        sb_write,
  input  logic [7:0]  sb_address,
  input  logic        sb_half,
  input  logic [31:0] sb_wdata,
  input  logic [3:0]  sb_wstrb,
  input  logic [63:0] sbs_rdata,
  input  logic [63:0] sbb_rdata
);

  logic [63:0] original_baseline_data;
  logic        original_sb_ack;
  logic [31:0] original_sb_rdata;
  logic [63:0] original_base_valid;
  logic        original_frame_busy;
  logic [11:0] original_frames_ended;
  logic        original_frame_done;
  logic        original_frame_write;
  logic        original_frame_index;
  logic [63:0] original_frame_data;
  logic        original_sbs_enable;
  logic        original_sbs_clock_enable;
  logic        original_sbs_write;
  logic [7:0]  original_sbs_address;
  logic [63:0] original_sbs_wdata;
  logic [63:0] original_sbs_mask;
  logic        original_sbb_enable;
  logic        original_sbb_clock_enable;
  logic        original_sbb_write;
  logic [7:0]  original_sbb_address;
  logic [63:0] original_sbb_wdata;
  logic [63:0] original_sbb_mask;

  logic [63:0] mutant_baseline_data;
  logic        mutant_sb_ack;
  logic [31:0] mutant_sb_rdata;
  logic [63:0] mutant_base_valid;
  logic        mutant_frame_busy;
  logic [11:0] mutant_frames_ended;
  logic        mutant_frame_done;
  logic        mutant_frame_write;
  logic        mutant_frame_index;
  logic [63:0] mutant_frame_data;
  logic        mutant_sbs_enable;
  logic        mutant_sbs_clock_enable;
  logic        mutant_sbs_write;
  logic [7:0]  mutant_sbs_address;
  logic [63:0] mutant_sbs_wdata;
  logic [63:0] mutant_sbs_mask;
  logic        mutant_sbb_enable;
  logic        mutant_sbb_clock_enable;
  logic        mutant_sbb_write;
  logic [7:0]  mutant_sbb_address;
  logic [63:0] mutant_sbb_wdata;
  logic [63:0] mutant_sbb_mask;

  emr_spectrum_store u_original (
    .*,
    .baseline_data    (original_baseline_data),
    .sb_ack           (original_sb_ack),
    .sb_rdata         (original_sb_rdata),
    .base_valid       (original_base_valid),
    .frame_busy       (original_frame_busy),
    .frames_ended     (original_frames_ended),
    .frame_done       (original_frame_done),
    .frame_write      (original_frame_write),
    .frame_index      (original_frame_index),
    .frame_data       (original_frame_data),
    .sbs_enable       (original_sbs_enable),
    .sbs_clock_enable (original_sbs_clock_enable),
    .sbs_write        (original_sbs_write),
    .sbs_address      (original_sbs_address),
    .sbs_wdata        (original_sbs_wdata),
    .sbs_mask         (original_sbs_mask),
    .sbb_enable       (original_sbb_enable),
    .sbb_clock_enable (original_sbb_clock_enable),
    .sbb_write        (original_sbb_write),
    .sbb_address      (original_sbb_address),
    .sbb_wdata        (original_sbb_wdata),
    .sbb_mask         (original_sbb_mask)
  );

  emr_spectrum_store_mutant u_mutant (
    .*,
    .baseline_data    (mutant_baseline_data),
    .sb_ack           (mutant_sb_ack),
    .sb_rdata         (mutant_sb_rdata),
    .base_valid       (mutant_base_valid),
    .frame_busy       (mutant_frame_busy),
    .frames_ended     (mutant_frames_ended),
    .frame_done       (mutant_frame_done),
    .frame_write      (mutant_frame_write),
    .frame_index      (mutant_frame_index),
    .frame_data       (mutant_frame_data),
    .sbs_enable       (mutant_sbs_enable),
    .sbs_clock_enable (mutant_sbs_clock_enable),
    .sbs_write        (mutant_sbs_write),
    .sbs_address      (mutant_sbs_address),
    .sbs_wdata        (mutant_sbs_wdata),
    .sbs_mask         (mutant_sbs_mask),
    .sbb_enable       (mutant_sbb_enable),
    .sbb_clock_enable (mutant_sbb_clock_enable),
    .sbb_write        (mutant_sbb_write),
    .sbb_address      (mutant_sbb_address),
    .sbb_wdata        (mutant_sbb_wdata),
    .sbb_mask         (mutant_sbb_mask)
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

  // OUTPUTS
  always_comb begin
    assert (original_baseline_data == mutant_baseline_data);
    assert (original_sb_ack == mutant_sb_ack);
    assert (original_sb_rdata == mutant_sb_rdata);
    assert (original_base_valid == mutant_base_valid);
    assert (original_frame_busy == mutant_frame_busy);
    assert (original_frames_ended == mutant_frames_ended);
    assert (original_frame_done == mutant_frame_done);
    assert (original_frame_write == mutant_frame_write);
    assert (original_frame_index == mutant_frame_index);
    assert (original_frame_data == mutant_frame_data);
    assert (original_sbs_enable == mutant_sbs_enable);
    assert (original_sbs_clock_enable == mutant_sbs_clock_enable);
    assert (original_sbs_write == mutant_sbs_write);
    assert (original_sbs_address == mutant_sbs_address);
    assert (original_sbs_wdata == mutant_sbs_wdata);
    assert (original_sbs_mask == mutant_sbs_mask);
    assert (original_sbb_enable == mutant_sbb_enable);
    assert (original_sbb_clock_enable == mutant_sbb_clock_enable);
    assert (original_sbb_write == mutant_sbb_write);
    assert (original_sbb_address == mutant_sbb_address);
    assert (original_sbb_wdata == mutant_sbb_wdata);
    assert (original_sbb_mask == mutant_sbb_mask);
  end

  // AXI ACCESS BOOKKEEPING
  always_comb begin
    if (u_original.axi_read_issued | u_original.axi_read_data | u_original.axi_write_done | u_original.ack_seen) begin
      assert (u_original.axi_busy);
    end
  end

  // FRONT READS IN FLIGHT
  // Like the AXI bookkeeping above and the idle store below, these hold for
  // the original copy alone and make the lockstep inductive. Each unit runs
  // only in its own front states, and the samples on their way to it,
  // counted against the reads still to come and the samples taken, keep it
  // from finishing while one is in flight.
  localparam logic [3:0] TRACK_START     = 4'd2;
  localparam logic [3:0] TRACK_READ      = 4'd3;
  localparam logic [3:0] TRACK_WAIT      = 4'd4;
  localparam logic [3:0] AXIS_START      = 4'd5;
  localparam logic [3:0] AXIS_READ       = 4'd6;
  localparam logic [3:0] AXIS_WAIT       = 4'd7;
  localparam logic [3:0] TRACKER_IDLE    = 4'd0;
  localparam logic [3:0] TRACKER_COLLECT = 4'd1;
  localparam logic [2:0] POSITION_IDLE   = 3'd0;
  localparam logic [2:0] ACCUMULATE      = 3'd1;

  logic [2:0] in_flight;
  logic       tracking;
  logic       axis_reading;
  logic [2:0] tracker_reads_left;
  logic [3:0] position_reads_left;
  logic       position_stages;

  assign in_flight           = 3'(u_original.front_valid) + 3'(u_original.pipe_valid[0])
                               + 3'(u_original.pipe_valid[1]) + 3'(u_original.sample_valid);
  assign tracking            = (u_original.front_state == TRACK_READ) | (u_original.front_state == TRACK_WAIT);
  assign axis_reading        = (u_original.front_state == AXIS_READ) | (u_original.front_state == AXIS_WAIT);
  assign tracker_reads_left  = (u_original.front_state == TRACK_READ) ? 3'd3 - 3'(u_original.read_count) : 3'd0;
  assign position_reads_left = (u_original.front_state == AXIS_READ) ? 4'd7 - 4'(u_original.sample_index) : 4'd0;
  assign position_stages     = u_original.u_position.absolute_valid | u_original.u_position.magnitude_valid
                               | u_original.u_position.scale_valid | u_original.u_position.weighted_valid
                               | u_original.u_position.sum_valid;

  always_comb begin
    if ((u_original.front_state < TRACK_START) | (u_original.front_state > TRACK_WAIT)) assert (u_original.u_tracker.state == TRACKER_IDLE);
    if ((u_original.front_state < AXIS_START) | (u_original.front_state > AXIS_WAIT)) assert (u_original.u_position.state == POSITION_IDLE);
    if (in_flight != 3'd0) assert (tracking | axis_reading);
    if (tracking & (in_flight != 3'd0)) assert (u_original.u_tracker.state == TRACKER_COLLECT);
    if (u_original.u_tracker.state == TRACKER_COLLECT) begin
      assert (tracking);
      assert (3'(u_original.u_tracker.sample_count) + in_flight + tracker_reads_left == 3'd3);
    end
    if (u_original.front_state == AXIS_READ) assert (u_original.u_position.state == ACCUMULATE);
    if (axis_reading & (in_flight != 3'd0)) assert (u_original.u_position.state == ACCUMULATE);
    if (u_original.u_position.state == ACCUMULATE) begin
      assert (axis_reading);
      assert (4'(u_original.u_position.sample_count) + 4'(in_flight) + position_reads_left == 4'd7);
    end
    if (u_original.u_position.state != ACCUMULATE) assert (!position_stages);
    if (u_original.u_position.absolute_valid & (u_original.u_position.absolute_index == 3'd6)) assert (u_original.u_position.sample_count == 3'd7);
    if (u_original.u_position.magnitude_valid & (u_original.u_position.magnitude_index == 3'd6)) assert (u_original.u_position.sample_count == 3'd7);
    if (u_original.u_position.scale_valid & (u_original.u_position.scale_index == 3'd6)) assert (u_original.u_position.sample_count == 3'd7);
    if (u_original.u_position.weighted_valid & (u_original.u_position.weighted_index == 3'd6)) assert (u_original.u_position.sample_count == 3'd7);
    if (u_original.u_position.sum_valid & (u_original.u_position.sum_index == 3'd6)) assert (u_original.u_position.sample_count == 3'd7);
  end

  // DIVIDER OWNER
  // One unit owns the shared divider from its start to its done pulse.
  localparam logic [3:0] TRACKER_DIVIDE  = 4'd7;
  localparam logic [2:0] POSITION_DIVIDE = 3'd3;
  localparam logic [2:0] TILT_DIVIDE     = 3'd5;

  always_comb begin
    if (u_original.u_divider.busy | u_original.u_divider.finish | u_original.u_divider.done) begin
      assert ((u_original.u_position.state == POSITION_DIVIDE) | (u_original.u_position.state == TILT_DIVIDE)
              | (u_original.u_tracker.state == TRACKER_DIVIDE));
    end
    if (u_original.u_divider.finish) assert (!u_original.u_divider.busy);
    if (u_original.u_divider.done) assert (!u_original.u_divider.busy && !u_original.u_divider.finish);
  end

  // IDLE STORE
  // With its root gate closed, the store holds no request in flight.
  always_comb begin
    if (!u_original.root_enable) begin
      assert (!u_original.front_valid && !u_original.front_read);
      assert (!u_original.pipe_valid[0] && !u_original.pipe_valid[1] && !u_original.sample_valid);
      assert (!u_original.axi_read_issued && !u_original.axi_read_data && !u_original.axi_write_done);
      assert (!u_original.ack_seen);
      assert (!u_original.back_read && !u_original.back_write);
      assert (!u_original.back_valid[0] && !u_original.back_valid[1] && !u_original.back_valid[2] && !u_original.back_valid[3]);
    end
  end

  // LOCKSTEP STATE
  // Every register of the store and its compute units holds the same value
  // in both copies, which makes the equality of the outputs inductive.
  always_comb begin
    assert (u_original.ack_seen == u_mutant.ack_seen);
    assert (u_original.axi_busy == u_mutant.axi_busy);
    assert (u_original.axi_read_data == u_mutant.axi_read_data);
    assert (u_original.axi_read_issued == u_mutant.axi_read_issued);
    assert (u_original.axi_write_done == u_mutant.axi_write_done);
    assert (u_original.axis_work == u_mutant.axis_work);
    assert (u_original.axis_y == u_mutant.axis_y);
    assert (u_original.back_active == u_mutant.back_active);
    assert (u_original.back_address == u_mutant.back_address);
    assert (u_original.back_coil == u_mutant.back_coil);
    assert (u_original.back_pair == u_mutant.back_pair);
    assert (u_original.back_present == u_mutant.back_present);
    assert (u_original.back_primed == u_mutant.back_primed);
    assert (u_original.back_read == u_mutant.back_read);
    assert (u_original.back_request_load == u_mutant.back_request_load);
    assert (u_original.back_step == u_mutant.back_step);
    assert (u_original.back_valid[0] == u_mutant.back_valid[0]);
    assert (u_original.back_valid[1] == u_mutant.back_valid[1]);
    assert (u_original.back_valid[2] == u_mutant.back_valid[2]);
    assert (u_original.back_valid[3] == u_mutant.back_valid[3]);
    assert (u_original.back_write == u_mutant.back_write);
    assert (u_original.back_write_address == u_mutant.back_write_address);
    assert (u_original.back_write_load == u_mutant.back_write_load);
    assert (u_original.coil_load == u_mutant.coil_load);
    assert (u_original.coil_unloaded == u_mutant.coil_unloaded);
    assert (u_original.coil_visit == u_mutant.coil_visit);
    assert (u_original.frame_mode == u_mutant.frame_mode);
    assert (u_original.frame_number == u_mutant.frame_number);
    assert (u_original.frame_windows == u_mutant.frame_windows);
    assert (u_original.front_read == u_mutant.front_read);
    assert (u_original.front_state == u_mutant.front_state);
    assert (u_original.front_valid == u_mutant.front_valid);
    assert (u_original.look_coil == u_mutant.look_coil);
    assert (u_original.peak_bin == u_mutant.peak_bin);
    assert (u_original.peak_magnitude == u_mutant.peak_magnitude);
    assert (u_original.pipe_valid[0] == u_mutant.pipe_valid[0]);
    assert (u_original.pipe_valid[1] == u_mutant.pipe_valid[1]);
    assert (u_original.position_x == u_mutant.position_x);
    assert (u_original.position_y == u_mutant.position_y);
    assert (u_original.present == u_mutant.present);
    assert (u_original.queue_count == u_mutant.queue_count);
    assert (u_original.queue_mode[0] == u_mutant.queue_mode[0]);
    assert (u_original.queue_mode[1] == u_mutant.queue_mode[1]);
    assert (u_original.queue_mode[2] == u_mutant.queue_mode[2]);
    assert (u_original.queue_number[0] == u_mutant.queue_number[0]);
    assert (u_original.queue_number[1] == u_mutant.queue_number[1]);
    assert (u_original.queue_number[2] == u_mutant.queue_number[2]);
    assert (u_original.queue_windows[0] == u_mutant.queue_windows[0]);
    assert (u_original.queue_windows[1] == u_mutant.queue_windows[1]);
    assert (u_original.queue_windows[2] == u_mutant.queue_windows[2]);
    assert (u_original.read_count == u_mutant.read_count);
    assert (u_original.reload_pending == u_mutant.reload_pending);
    assert (u_original.sample_im == u_mutant.sample_im);
    assert (u_original.sample_index == u_mutant.sample_index);
    assert (u_original.sample_re == u_mutant.sample_re);
    assert (u_original.sample_tracker == u_mutant.sample_tracker);
    assert (u_original.sample_valid == u_mutant.sample_valid);
    assert (u_original.sample_zero == u_mutant.sample_zero);
    assert (u_original.strongest_coil == u_mutant.strongest_coil);
    assert (u_original.tilt_x == u_mutant.tilt_x);
    assert (u_original.tilt_y == u_mutant.tilt_y);
    assert (u_original.u_divider.borrow == u_mutant.u_divider.borrow);
    assert (u_original.u_divider.busy == u_mutant.u_divider.busy);
    assert (u_original.u_divider.decide == u_mutant.u_divider.decide);
    assert (u_original.u_divider.denominator == u_mutant.u_divider.denominator);
    assert (u_original.u_divider.done == u_mutant.u_divider.done);
    assert (u_original.u_divider.exact_next == u_mutant.u_divider.exact_next);
    assert (u_original.u_divider.finish == u_mutant.u_divider.finish);
    assert (u_original.u_divider.partial == u_mutant.u_divider.partial);
    assert (u_original.u_divider.step == u_mutant.u_divider.step);
    assert (u_original.u_divider.work == u_mutant.u_divider.work);
    assert (u_original.u_position.absolute_im == u_mutant.u_position.absolute_im);
    assert (u_original.u_position.absolute_index == u_mutant.u_position.absolute_index);
    assert (u_original.u_position.absolute_re == u_mutant.u_position.absolute_re);
    assert (u_original.u_position.absolute_valid == u_mutant.u_position.absolute_valid);
    assert (u_original.u_position.absolute_zero == u_mutant.u_position.absolute_zero);
    assert (u_original.u_position.combine == u_mutant.u_position.combine);
    assert (u_original.u_position.denominator == u_mutant.u_position.denominator);
    assert (u_original.u_position.done == u_mutant.u_position.done);
    assert (u_original.u_position.left == u_mutant.u_position.left);
    assert (u_original.u_position.magnitude == u_mutant.u_position.magnitude);
    assert (u_original.u_position.magnitude_index == u_mutant.u_position.magnitude_index);
    assert (u_original.u_position.magnitude_valid == u_mutant.u_position.magnitude_valid);
    assert (u_original.u_position.moment == u_mutant.u_position.moment);
    assert (u_original.u_position.position == u_mutant.u_position.position);
    assert (u_original.u_position.right == u_mutant.u_position.right);
    assert (u_original.u_position.sample_count == u_mutant.u_position.sample_count);
    assert (u_original.u_position.scale_index == u_mutant.u_position.scale_index);
    assert (u_original.u_position.scale_magnitude == u_mutant.u_position.scale_magnitude);
    assert (u_original.u_position.scale_valid == u_mutant.u_position.scale_valid);
    assert (u_original.u_position.short == u_mutant.u_position.short);
    assert (u_original.u_position.state == u_mutant.u_position.state);
    assert (u_original.u_position.sum_index == u_mutant.u_position.sum_index);
    assert (u_original.u_position.sum_left == u_mutant.u_position.sum_left);
    assert (u_original.u_position.sum_right == u_mutant.u_position.sum_right);
    assert (u_original.u_position.sum_valid == u_mutant.u_position.sum_valid);
    assert (u_original.u_position.tilt_operands == u_mutant.u_position.tilt_operands);
    assert (u_original.u_position.times_37 == u_mutant.u_position.times_37);
    assert (u_original.u_position.weighted == u_mutant.u_position.weighted);
    assert (u_original.u_position.weighted_index == u_mutant.u_position.weighted_index);
    assert (u_original.u_position.weighted_valid == u_mutant.u_position.weighted_valid);
    assert (u_original.u_tracker.a_im == u_mutant.u_tracker.a_im);
    assert (u_original.u_tracker.a_re == u_mutant.u_tracker.a_re);
    assert (u_original.u_tracker.b_im == u_mutant.u_tracker.b_im);
    assert (u_original.u_tracker.b_re == u_mutant.u_tracker.b_re);
    assert (u_original.u_tracker.bin == u_mutant.u_tracker.bin);
    assert (u_original.u_tracker.done == u_mutant.u_tracker.done);
    assert (u_original.u_tracker.frac == u_mutant.u_tracker.frac);
    assert (u_original.u_tracker.mac_bit == u_mutant.u_tracker.mac_bit);
    assert (u_original.u_tracker.mac_imaginary == u_mutant.u_tracker.mac_imaginary);
    assert (u_original.u_tracker.mac_sign_step == u_mutant.u_tracker.mac_sign_step);
    assert (u_original.u_tracker.mac_step == u_mutant.u_tracker.mac_step);
    assert (u_original.u_tracker.pressure == u_mutant.u_tracker.pressure);
    assert (u_original.u_tracker.product_high == u_mutant.u_tracker.product_high);
    assert (u_original.u_tracker.product_low == u_mutant.u_tracker.product_low);
    assert (u_original.u_tracker.sample_count == u_mutant.u_tracker.sample_count);
    assert (u_original.u_tracker.state == u_mutant.u_tracker.state);
    assert (u_original.word_high == u_mutant.word_high);
    assert (u_original.word_low == u_mutant.word_low);
    assert (u_original.x_axis_ok == u_mutant.x_axis_ok);
    assert (u_original.x_center == u_mutant.x_center);
    assert (u_original.y_axis_ok == u_mutant.y_axis_ok);
    assert (u_original.y_center == u_mutant.y_center);
  end

  // Registers that the open root gate reloads while the store is idle differ
  // only while their valid bits are low. The position unit's tilt may differ
  // only while the unit is idle after its result was taken.
  always_comb begin
    if ((u_original.u_position.state != POSITION_IDLE) | u_original.u_position.done) begin
      assert (u_original.u_position.tilt == u_mutant.u_position.tilt);
    end
    if (u_original.back_active) assert (u_original.back_phase == u_mutant.back_phase);
    if (u_original.front_valid | u_original.front_read) assert (u_original.front_address == u_mutant.front_address);
    if (u_original.front_valid | u_original.front_read) assert (u_original.front_odd == u_mutant.front_odd);
    if (u_original.front_valid | u_original.front_read) assert (u_original.front_tracker == u_mutant.front_tracker);
    if (u_original.pipe_valid[0]) assert (u_original.pipe_base_valid[0] == u_mutant.pipe_base_valid[0]);
    if (u_original.pipe_valid[1]) assert (u_original.pipe_base_valid[1] == u_mutant.pipe_base_valid[1]);
    if (u_original.pipe_valid[0]) assert (u_original.pipe_odd[0] == u_mutant.pipe_odd[0]);
    if (u_original.pipe_valid[1]) assert (u_original.pipe_odd[1] == u_mutant.pipe_odd[1]);
    if (u_original.pipe_valid[0]) assert (u_original.pipe_tracker[0] == u_mutant.pipe_tracker[0]);
    if (u_original.pipe_valid[1]) assert (u_original.pipe_tracker[1] == u_mutant.pipe_tracker[1]);
    if (u_original.pipe_valid[0]) assert (u_original.pipe_zero[0] == u_mutant.pipe_zero[0]);
    if (u_original.pipe_valid[1]) assert (u_original.pipe_zero[1] == u_mutant.pipe_zero[1]);
  end

endmodule
