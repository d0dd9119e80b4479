// Reset proof of the spectrum store: in reset no output depends on pass_busy.
module emr_spectrum_store_reset_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        spectrum_write,
  input  logic [7:0]  spectrum_address,
  input  logic [63:0] spectrum_data,
  input  logic        baseline_read,
  input  logic [7:0]  baseline_address,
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
  input  logic [63:0] sbb_rdata,
  input  logic        first_pass_busy,
  input  logic        second_pass_busy
);

  logic [63:0] first_baseline_data;
  logic        first_sb_ack;
  logic [31:0] first_sb_rdata;
  logic [63:0] first_base_valid;
  logic        first_frame_busy;
  logic [11:0] first_frames_ended;
  logic        first_frame_done;
  logic        first_frame_write;
  logic        first_frame_index;
  logic [63:0] first_frame_data;
  logic        first_sbs_enable;
  logic        first_sbs_clock_enable;
  logic        first_sbs_write;
  logic [7:0]  first_sbs_address;
  logic [63:0] first_sbs_wdata;
  logic [63:0] first_sbs_mask;
  logic        first_sbb_enable;
  logic        first_sbb_clock_enable;
  logic        first_sbb_write;
  logic [7:0]  first_sbb_address;
  logic [63:0] first_sbb_wdata;
  logic [63:0] first_sbb_mask;

  logic [63:0] second_baseline_data;
  logic        second_sb_ack;
  logic [31:0] second_sb_rdata;
  logic [63:0] second_base_valid;
  logic        second_frame_busy;
  logic [11:0] second_frames_ended;
  logic        second_frame_done;
  logic        second_frame_write;
  logic        second_frame_index;
  logic [63:0] second_frame_data;
  logic        second_sbs_enable;
  logic        second_sbs_clock_enable;
  logic        second_sbs_write;
  logic [7:0]  second_sbs_address;
  logic [63:0] second_sbs_wdata;
  logic [63:0] second_sbs_mask;
  logic        second_sbb_enable;
  logic        second_sbb_clock_enable;
  logic        second_sbb_write;
  logic [7:0]  second_sbb_address;
  logic [63:0] second_sbb_wdata;
  logic [63:0] second_sbb_mask;

  emr_spectrum_store u_first (
    .*,
    .pass_busy        (first_pass_busy),
    .baseline_data    (first_baseline_data),
    .sb_ack           (first_sb_ack),
    .sb_rdata         (first_sb_rdata),
    .base_valid       (first_base_valid),
    .frame_busy       (first_frame_busy),
    .frames_ended     (first_frames_ended),
    .frame_done       (first_frame_done),
    .frame_write      (first_frame_write),
    .frame_index      (first_frame_index),
    .frame_data       (first_frame_data),
    .sbs_enable       (first_sbs_enable),
    .sbs_clock_enable (first_sbs_clock_enable),
    .sbs_write        (first_sbs_write),
    .sbs_address      (first_sbs_address),
    .sbs_wdata        (first_sbs_wdata),
    .sbs_mask         (first_sbs_mask),
    .sbb_enable       (first_sbb_enable),
    .sbb_clock_enable (first_sbb_clock_enable),
    .sbb_write        (first_sbb_write),
    .sbb_address      (first_sbb_address),
    .sbb_wdata        (first_sbb_wdata),
    .sbb_mask         (first_sbb_mask)
  );

  emr_spectrum_store u_second (
    .*,
    .pass_busy        (second_pass_busy),
    .baseline_data    (second_baseline_data),
    .sb_ack           (second_sb_ack),
    .sb_rdata         (second_sb_rdata),
    .base_valid       (second_base_valid),
    .frame_busy       (second_frame_busy),
    .frames_ended     (second_frames_ended),
    .frame_done       (second_frame_done),
    .frame_write      (second_frame_write),
    .frame_index      (second_frame_index),
    .frame_data       (second_frame_data),
    .sbs_enable       (second_sbs_enable),
    .sbs_clock_enable (second_sbs_clock_enable),
    .sbs_write        (second_sbs_write),
    .sbs_address      (second_sbs_address),
    .sbs_wdata        (second_sbs_wdata),
    .sbs_mask         (second_sbs_mask),
    .sbb_enable       (second_sbb_enable),
    .sbb_clock_enable (second_sbb_clock_enable),
    .sbb_write        (second_sbb_write),
    .sbb_address      (second_sbb_address),
    .sbb_wdata        (second_sbb_wdata),
    .sbb_mask         (second_sbb_mask)
  );

  // REGISTER BLOCK AND READOUT IN RESET
  // Both are proved on their own units.
  always_comb begin
    if (!rst_n) assume (!sb_request);
    if (!rst_n) assume (!spectrum_write);
  end

  // SB_S GATE COVERS ITS ACCESSES
  always_comb begin
    if (first_sbs_enable) assert (first_sbs_clock_enable);
  end

  // NO SB_S ACCESS IN RESET
  always_comb begin
    if (!rst_n) assert (!first_sbs_enable);
  end

  // OUTPUTS IN RESET
  // Every register of the store is cleared in reset, so pass_busy is the only
  // difference between the copies in those cycles.
  always_comb begin
    if (!rst_n) begin
      assert (first_baseline_data == second_baseline_data);
      assert (first_sb_ack == second_sb_ack);
      assert (first_sb_rdata == second_sb_rdata);
      assert (first_base_valid == second_base_valid);
      assert (first_frame_busy == second_frame_busy);
      assert (first_frames_ended == second_frames_ended);
      assert (first_frame_done == second_frame_done);
      assert (first_frame_write == second_frame_write);
      assert (first_frame_index == second_frame_index);
      assert (first_frame_data == second_frame_data);
      assert (first_sbs_enable == second_sbs_enable);
      assert (first_sbs_clock_enable == second_sbs_clock_enable);
      assert (first_sbs_write == second_sbs_write);
      assert (first_sbs_address == second_sbs_address);
      assert (first_sbs_wdata == second_sbs_wdata);
      assert (first_sbs_mask == second_sbs_mask);
      assert (first_sbb_enable == second_sbb_enable);
      assert (first_sbb_clock_enable == second_sbb_clock_enable);
      assert (first_sbb_write == second_sbb_write);
      assert (first_sbb_address == second_sbb_address);
      assert (first_sbb_wdata == second_sbb_wdata);
      assert (first_sbb_mask == second_sbb_mask);
    end
  end

endmodule
