// Coil-scan resonance demodulator of the EMR pen digitizer.
module emr_demod #(
  parameter int BINS = 8
) (
  // WEST, FRONT END
  input  logic [191:0] fe_sample,
  input  logic         fe_strobe,
  output logic [31:0]  fe_coil_sel,
  output logic         fe_tx_en,
  output logic         fe_tx_drive,
  output logic [5:0]   fe_tx_coil,
  output logic         fe_rx_window,

  // EAST, CONTROLLER MCU
  output logic [63:0]  mcu_rec_data,
  output logic         mcu_rec_valid,
  input  logic         mcu_rec_ready,
  output logic         mcu_irq,

  // NORTH, AXI4-LITE
  input  logic [13:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [13:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // SOUTH, CLOCKS, RESETS AND SCAN
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS

  logic core_reset_n;
  logic axi_reset_n;
  logic core_gates_open;
  logic axi_gates_open;

  emr_reset_sync u_reset_core (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_reset_n),
    .gates_open  (core_gates_open)
  );

  emr_reset_sync u_reset_axi (
    .clk         (axi_clk),
    .reset_pin_n (axi_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (axi_reset_n),
    .gates_open  (axi_gates_open)
  );

  // CLOCK GATE TEST ENABLES
  // Every gate is held open while its domain is in reset, so that gated
  // registers take their reset values whatever their enables start at.
  logic core_gate_open;
  logic axi_gate_open;

  assign core_gate_open = scan_en | core_gates_open;
  assign axi_gate_open  = scan_en | axi_gates_open;

  // Scan chains are stitched by the flow, so these pins are open here
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = 8'h00;

  // AXI FRONT END AND REGISTERS

  logic         axi_request;
  logic         axi_write;
  logic [11:0]  axi_address;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         core_ack;
  logic         core_error;
  logic [31:0]  core_rdata;
  logic         core_in_reset;

  emr_axi_frontend u_axi (
    .clk           (axi_clk),
    .rst_n         (axi_reset_n),
    .scan_en       (axi_gate_open),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .axi_request   (axi_request),
    .axi_write     (axi_write),
    .axi_address   (axi_address),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .core_ack      (core_ack),
    .core_error    (core_error),
    .core_rdata    (core_rdata),
    .core_in_reset (core_in_reset)
  );

  logic [1:0]   shadow_mode;
  logic [2:0]   shadow_duty;
  logic [1:0]   shadow_frame_length;
  logic [7:0]   shadow_burst;
  logic [7:0]   shadow_settle;
  logic [7:0]   shadow_guard;
  logic [5:0]   shadow_tx_coil;
  logic [7:0]   shadow_tx_half;
  logic [127:0] shadow_coil_list;
  logic         apply_pending;
  logic         commit_event;
  logic         strobe_error_event;
  logic [1:0]   active_mode;
  logic         resync;

  logic [15:0]  threshold;
  logic [11:0]  press_zero;
  logic         reload_request;
  logic         sb_request;
  logic         sb_macro;
  logic         sb_write;
  logic [7:0]   sb_address;
  logic         sb_half;
  logic [31:0]  sb_wdata;
  logic [3:0]   sb_wstrb;
  logic         sb_ack;
  logic [31:0]  sb_rdata;
  logic [63:0]  base_valid;
  logic         frame_busy;
  logic [11:0]  frames_ended;
  logic         frame_done;

  logic         channel_write;
  logic [3:0]   channel_index;
  logic [63:0]  channel_data;
  logic         frame_write;
  logic         frame_index;
  logic [63:0]  frame_data;
  logic         overrun_event;
  logic         irq_request;
  logic [7:0]   version;

  // The ID register's version field comes from tie cells, one a bit, so
  // that a metal-only change can set it.
  emr_version_tie #(
    .VALUE (8'h01)
  ) u_version (
    .version (version)
  );

  emr_registers #(
    .BINS (BINS)
  ) u_registers (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (core_gate_open),
    .axi_request         (axi_request),
    .axi_write           (axi_write),
    .axi_address         (axi_address),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .core_ack            (core_ack),
    .core_error          (core_error),
    .core_rdata          (core_rdata),
    .core_in_reset       (core_in_reset),
    .shadow_mode         (shadow_mode),
    .shadow_duty         (shadow_duty),
    .shadow_frame_length (shadow_frame_length),
    .shadow_burst        (shadow_burst),
    .shadow_settle       (shadow_settle),
    .shadow_guard        (shadow_guard),
    .shadow_tx_coil      (shadow_tx_coil),
    .shadow_tx_half      (shadow_tx_half),
    .shadow_coil_list    (shadow_coil_list),
    .apply_pending       (apply_pending),
    .commit_event        (commit_event),
    .strobe_error_event  (strobe_error_event),
    .active_mode         (active_mode),
    .resync              (resync),
    .threshold           (threshold),
    .press_zero          (press_zero),
    .reload_request      (reload_request),
    .sb_request          (sb_request),
    .sb_macro            (sb_macro),
    .sb_write            (sb_write),
    .sb_address          (sb_address),
    .sb_half             (sb_half),
    .sb_wdata            (sb_wdata),
    .sb_wstrb            (sb_wstrb),
    .sb_ack              (sb_ack),
    .sb_rdata            (sb_rdata),
    .base_valid          (base_valid),
    .frame_busy          (frame_busy),
    .frames_ended        (frames_ended),
    .frame_done          (frame_done),
    .overrun_event       (overrun_event),
    .frame_write         (frame_write),
    .frame_index         (frame_index),
    .frame_data          (frame_data[49:2]),
    .irq_request         (irq_request),
    .version             (version)
  );

  // SEQUENCER

  logic         strobe_q;
  logic [5:0]   phase;
  logic         next_update;
  logic [6:0]   next_pos;
  logic         next_fresh;
  logic         next_bank;
  logic         next_readout;
  logic         next_readout_bank;
  logic [31:0]  fe_coil_sel_next;
  logic         fe_tx_en_next;
  logic         fe_tx_drive_next;
  logic [5:0]   fe_tx_coil_next;
  logic         fe_rx_window_next;
  logic         fe_hold;
  logic [31:0]  readout_coil_sel;
  logic [11:0]  readout_frame;
  logic [1:0]   readout_wpos;
  logic         readout_last;
  logic         readout_error;
  logic [1:0]   readout_mode;

  emr_sequencer u_sequencer (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (core_gate_open),
    .strobe_q            (strobe_q),
    .shadow_mode         (shadow_mode),
    .shadow_duty         (shadow_duty),
    .shadow_frame_length (shadow_frame_length),
    .shadow_burst        (shadow_burst),
    .shadow_settle       (shadow_settle),
    .shadow_guard        (shadow_guard),
    .shadow_tx_coil      (shadow_tx_coil),
    .shadow_tx_half      (shadow_tx_half),
    .shadow_coil_list    (shadow_coil_list),
    .apply_pending       (apply_pending),
    .commit_event        (commit_event),
    .strobe_error_event  (strobe_error_event),
    .active_mode         (active_mode),
    .resync              (resync),
    .phase               (phase),
    .next_update         (next_update),
    .next_pos            (next_pos),
    .next_fresh          (next_fresh),
    .next_bank           (next_bank),
    .next_readout        (next_readout),
    .next_readout_bank   (next_readout_bank),
    .fe_coil_sel_next    (fe_coil_sel_next),
    .fe_tx_en_next       (fe_tx_en_next),
    .fe_tx_drive_next    (fe_tx_drive_next),
    .fe_tx_coil_next     (fe_tx_coil_next),
    .fe_rx_window_next   (fe_rx_window_next),
    .fe_hold             (fe_hold),
    .readout_coil_sel    (readout_coil_sel),
    .readout_frame       (readout_frame),
    .readout_wpos        (readout_wpos),
    .readout_last        (readout_last),
    .readout_error       (readout_error),
    .readout_mode        (readout_mode)
  );

  // INGRESS AND TWIDDLE

  logic [207:0] difference;
  logic [11:0]  twiddle_cos;
  logic [11:0]  twiddle_sin;

  emr_ingress u_ingress (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (core_gate_open),
    .scan_mode         (scan_mode),
    .fe_sample         (fe_sample),
    .fe_strobe         (fe_strobe),
    .phase             (phase),
    .next_update       (next_update),
    .next_pos          (next_pos),
    .next_fresh        (next_fresh),
    .fe_coil_sel_next  (fe_coil_sel_next),
    .fe_tx_en_next     (fe_tx_en_next),
    .fe_tx_drive_next  (fe_tx_drive_next),
    .fe_tx_coil_next   (fe_tx_coil_next),
    .fe_rx_window_next (fe_rx_window_next),
    .fe_hold           (fe_hold),
    .strobe_q          (strobe_q),
    .difference        (difference),
    .fe_coil_sel       (fe_coil_sel),
    .fe_tx_en          (fe_tx_en),
    .fe_tx_drive       (fe_tx_drive),
    .fe_tx_coil        (fe_tx_coil),
    .fe_rx_window      (fe_rx_window)
  );

  emr_twiddle #(
    .BINS (BINS)
  ) u_twiddle (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (core_gate_open),
    .phase       (phase),
    .next_update (next_update),
    .next_pos    (next_pos),
    .twiddle_cos (twiddle_cos),
    .twiddle_sin (twiddle_sin)
  );

  // DFT LANES

  logic         readout_valid;
  logic [5:0]   readout_entry;
  logic [31:0]  readout_re0;
  logic [31:0]  readout_im0;
  logic [31:0]  readout_re1;
  logic [31:0]  readout_im1;
  logic         lane1_valid;
  logic [5:0]   lane1_entry;

  emr_dft_lane #(
    .BINS (BINS)
  ) u_lane0 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (core_gate_open),
    .phase             (phase),
    .next_update       (next_update),
    .next_pos          (next_pos),
    .next_fresh        (next_fresh),
    .next_bank         (next_bank),
    .next_readout      (next_readout),
    .next_readout_bank (next_readout_bank),
    .difference        (difference[103:0]),
    .twiddle_cos       (twiddle_cos),
    .twiddle_sin       (twiddle_sin),
    .readout_valid     (readout_valid),
    .readout_entry     (readout_entry),
    .readout_re        (readout_re0),
    .readout_im        (readout_im0)
  );

  emr_dft_lane #(
    .BINS (BINS)
  ) u_lane1 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (core_gate_open),
    .phase             (phase),
    .next_update       (next_update),
    .next_pos          (next_pos),
    .next_fresh        (next_fresh),
    .next_bank         (next_bank),
    .next_readout      (next_readout),
    .next_readout_bank (next_readout_bank),
    .difference        (difference[207:104]),
    .twiddle_cos       (twiddle_cos),
    .twiddle_sin       (twiddle_sin),
    .readout_valid     (lane1_valid),
    .readout_entry     (lane1_entry),
    .readout_re        (readout_re1),
    .readout_im        (readout_im1)
  );

  // The lanes run in step, so lane 0 alone gives the readout its valid and entry
  logic unused_lane1_control;

  assign unused_lane1_control = ^{lane1_valid, lane1_entry};

  // READOUT

  logic         spectrum_write;
  logic [7:0]   spectrum_address;
  logic [63:0]  spectrum_data;
  logic         baseline_read;
  logic [7:0]   baseline_address;
  logic [63:0]  baseline_data;
  logic         pass_busy;
  logic         frame_end;
  logic [11:0]  frame_end_number;
  logic [1:0]   frame_end_mode;
  logic [2:0]   frame_end_windows;
  logic [63:0]  frame_measured;
  logic [63:0]  frame_eligible;
  logic [63:0]  frame_qualify;
  logic         frame_x_found;
  logic [15:0]  frame_x_magnitude;
  logic [5:0]   frame_x_coil;
  logic [2:0]   frame_x_bin;
  logic         frame_y_found;
  logic [15:0]  frame_y_magnitude;
  logic [5:0]   frame_y_coil;
  logic [2:0]   frame_y_bin;

  emr_readout #(
    .BINS (BINS)
  ) u_readout (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (core_gate_open),
    .phase             (phase),
    .next_readout      (next_readout),
    .readout_coil_sel  (readout_coil_sel),
    .readout_frame     (readout_frame),
    .readout_wpos      (readout_wpos),
    .readout_last      (readout_last),
    .readout_error     (readout_error),
    .readout_mode      (readout_mode),
    .readout_valid     (readout_valid),
    .readout_entry     (readout_entry),
    .readout_re0       (readout_re0),
    .readout_im0       (readout_im0),
    .readout_re1       (readout_re1),
    .readout_im1       (readout_im1),
    .threshold         (threshold),
    .base_valid        (base_valid),
    .spectrum_write    (spectrum_write),
    .spectrum_address  (spectrum_address),
    .spectrum_data     (spectrum_data),
    .baseline_read     (baseline_read),
    .baseline_address  (baseline_address),
    .baseline_data     (baseline_data),
    .pass_busy         (pass_busy),
    .frame_end         (frame_end),
    .frame_end_number  (frame_end_number),
    .frame_end_mode    (frame_end_mode),
    .frame_end_windows (frame_end_windows),
    .frame_measured    (frame_measured),
    .frame_eligible    (frame_eligible),
    .frame_qualify     (frame_qualify),
    .frame_x_found     (frame_x_found),
    .frame_x_magnitude (frame_x_magnitude),
    .frame_x_coil      (frame_x_coil),
    .frame_x_bin       (frame_x_bin),
    .frame_y_found     (frame_y_found),
    .frame_y_magnitude (frame_y_magnitude),
    .frame_y_coil      (frame_y_coil),
    .frame_y_bin       (frame_y_bin),
    .channel_write     (channel_write),
    .channel_index     (channel_index),
    .channel_data      (channel_data)
  );

  // SPECTRUM STORE AND MACROS

  logic         sbs_enable;
  logic         sbs_clock_enable;
  logic         sbs_write;
  logic [7:0]   sbs_address;
  logic [63:0]  sbs_wdata;
  logic [63:0]  sbs_mask;
  logic [63:0]  sbs_rdata;
  logic         sbb_enable;
  logic         sbb_clock_enable;
  logic         sbb_write;
  logic [7:0]   sbb_address;
  logic [63:0]  sbb_wdata;
  logic [63:0]  sbb_mask;
  logic [63:0]  sbb_rdata;

  emr_spectrum_store #(
    .BINS (BINS)
  ) u_store (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (core_gate_open),
    .spectrum_write    (spectrum_write),
    .spectrum_address  (spectrum_address),
    .spectrum_data     (spectrum_data),
    .baseline_read     (baseline_read),
    .baseline_address  (baseline_address),
    .baseline_data     (baseline_data),
    .pass_busy         (pass_busy),
    .frame_end         (frame_end),
    .frame_end_number  (frame_end_number),
    .frame_end_mode    (frame_end_mode),
    .frame_end_windows (frame_end_windows),
    .frame_measured    (frame_measured),
    .frame_eligible    (frame_eligible),
    .frame_qualify     (frame_qualify),
    .frame_x_found     (frame_x_found),
    .frame_x_magnitude (frame_x_magnitude),
    .frame_x_coil      (frame_x_coil),
    .frame_x_bin       (frame_x_bin),
    .frame_y_found     (frame_y_found),
    .frame_y_magnitude (frame_y_magnitude),
    .frame_y_coil      (frame_y_coil),
    .frame_y_bin       (frame_y_bin),
    .threshold         (threshold),
    .press_zero        (press_zero),
    .reload_request    (reload_request),
    .sb_request        (sb_request),
    .sb_macro          (sb_macro),
    .sb_write          (sb_write),
    .sb_address        (sb_address),
    .sb_half           (sb_half),
    .sb_wdata          (sb_wdata),
    .sb_wstrb          (sb_wstrb),
    .sb_ack            (sb_ack),
    .sb_rdata          (sb_rdata),
    .base_valid        (base_valid),
    .frame_busy        (frame_busy),
    .frames_ended      (frames_ended),
    .frame_done        (frame_done),
    .frame_write       (frame_write),
    .frame_index       (frame_index),
    .frame_data        (frame_data),
    .sbs_enable        (sbs_enable),
    .sbs_clock_enable  (sbs_clock_enable),
    .sbs_write         (sbs_write),
    .sbs_address       (sbs_address),
    .sbs_wdata         (sbs_wdata),
    .sbs_mask          (sbs_mask),
    .sbs_rdata         (sbs_rdata),
    .sbb_enable        (sbb_enable),
    .sbb_clock_enable  (sbb_clock_enable),
    .sbb_write         (sbb_write),
    .sbb_address       (sbb_address),
    .sbb_wdata         (sbb_wdata),
    .sbb_mask          (sbb_mask),
    .sbb_rdata         (sbb_rdata)
  );

  emr_sram_spectrum u_sb_s (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (core_gate_open),
    .enable       (sbs_enable),
    .clock_enable (sbs_clock_enable),
    .write        (sbs_write),
    .address      (sbs_address),
    .wdata        (sbs_wdata),
    .mask         (sbs_mask),
    .rdata        (sbs_rdata)
  );

  emr_sram_spectrum u_sb_b (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (core_gate_open),
    .enable       (sbb_enable),
    .clock_enable (sbb_clock_enable),
    .write        (sbb_write),
    .address      (sbb_address),
    .wdata        (sbb_wdata),
    .mask         (sbb_mask),
    .rdata        (sbb_rdata)
  );

  // RECORDS

  emr_records u_records (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (core_gate_open),
    .scan_mode     (scan_mode),
    .channel_write (channel_write),
    .channel_index (channel_index),
    .channel_data  (channel_data),
    .frame_write   (frame_write),
    .frame_index   (frame_index),
    .frame_data    (frame_data),
    .overrun_event (overrun_event),
    .irq_request   (irq_request),
    .mcu_rec_data  (mcu_rec_data),
    .mcu_rec_valid (mcu_rec_valid),
    .mcu_rec_ready (mcu_rec_ready),
    .mcu_irq       (mcu_irq)
  );

endmodule
