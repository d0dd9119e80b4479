`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS    = 6.944;
  localparam int  CORE_RESET_CYCLES = 8;    // core_rst_n minimum, core_clk cycles
  localparam int  AXI_RESET_CYCLES  = 4;    // axi_rst_n minimum, axi_clk cycles
  localparam int  RUN_CYCLES        = 400;
  localparam int  OUTPUTS           = 17;

  // CLOCKS
  // axi_clk rises with every other core_clk rising edge, as at the chip top.
  logic core_clk = 1'b0;
  logic axi_clk  = 1'b0;
  int   cycle    = 0;

  always begin
    #(CORE_PERIOD_NS / 2.0);
    core_clk = 1'b1;
    cycle++;
    if (cycle % 2 == 1)
      axi_clk = 1'b1;
    #(CORE_PERIOD_NS / 2.0);
    core_clk = 1'b0;
    if (cycle % 2 == 0)
      axi_clk = 1'b0;
  end

  // RESETS
  // Both pins are low from time zero, each for its own minimum, and rise
  // between edges.
  logic core_rst_n = 1'b0;
  logic axi_rst_n  = 1'b0;

  initial begin
    #(CORE_RESET_CYCLES * CORE_PERIOD_NS + 0.25 * CORE_PERIOD_NS);
    core_rst_n = 1'b1;
  end

  initial begin
    #(AXI_RESET_CYCLES * 2.0 * CORE_PERIOD_NS + 0.25 * CORE_PERIOD_NS);
    axi_rst_n = 1'b1;
  end

  // IDLE INPUTS
  // The front end strobes every 64 cycles with zero samples, and no AXI or
  // record transfer is offered.
  logic fe_strobe = 1'b0;

  always @(negedge core_clk)
    fe_strobe <= cycle % 64 == 32;

  // DUT
  logic [31:0] fe_coil_sel;
  logic        fe_tx_en;
  logic        fe_tx_drive;
  logic [5:0]  fe_tx_coil;
  logic        fe_rx_window;
  logic [63:0] mcu_rec_data;
  logic        mcu_rec_valid;
  logic        mcu_irq;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [7:0]  scan_out;

  emr_demod dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .fe_sample     (192'd0),
    .fe_strobe     (fe_strobe),
    .fe_coil_sel   (fe_coil_sel),
    .fe_tx_en      (fe_tx_en),
    .fe_tx_drive   (fe_tx_drive),
    .fe_tx_coil    (fe_tx_coil),
    .fe_rx_window  (fe_rx_window),
    .mcu_rec_data  (mcu_rec_data),
    .mcu_rec_valid (mcu_rec_valid),
    .mcu_rec_ready (1'b1),
    .mcu_irq       (mcu_irq),
    .s_axi_awaddr  (14'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (14'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // OUTPUTS UNDER CHECK
  // The first ten are the control outputs; the data buses follow, since
  // every one of them has a reset value.
  string names [OUTPUTS] = '{
    "mcu_rec_valid", "mcu_irq", "fe_tx_en", "fe_tx_drive", "fe_rx_window",
    "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid",
    "fe_coil_sel", "fe_tx_coil", "mcu_rec_data", "s_axi_bresp", "s_axi_rdata", "s_axi_rresp", "scan_out"
  };
  logic [OUTPUTS-1:0] unknown;
  int                 first_unknown [OUTPUTS];
  int                 unknown_cycles [OUTPUTS];

  assign unknown = {
    $isunknown(scan_out), $isunknown(s_axi_rresp), $isunknown(s_axi_rdata), $isunknown(s_axi_bresp),
    $isunknown(mcu_rec_data), $isunknown(fe_tx_coil), $isunknown(fe_coil_sel),
    $isunknown(s_axi_rvalid), $isunknown(s_axi_bvalid), $isunknown(s_axi_arready), $isunknown(s_axi_wready),
    $isunknown(s_axi_awready), $isunknown(fe_rx_window), $isunknown(fe_tx_drive), $isunknown(fe_tx_en),
    $isunknown(mcu_irq), $isunknown(mcu_rec_valid)
  };

  // CHECK
  // Every output is read at each falling core_clk edge from the one after
  // both pins have risen, so the synchronizers' release is inside the check.
  initial begin
    int failures;
    int released;
    for (int n = 0; n < OUTPUTS; n++) begin
      first_unknown[n] = -1;
      unknown_cycles[n] = 0;
    end
    wait (core_rst_n && axi_rst_n);
    released = cycle;
    repeat (RUN_CYCLES) begin
      @(negedge core_clk);
      for (int n = 0; n < OUTPUTS; n++) begin
        if (unknown[n]) begin
          if (first_unknown[n] < 0)
            first_unknown[n] = cycle;
          unknown_cycles[n]++;
        end
      end
    end

    failures = 0;
    $display("resets released at cycle %0d, outputs read in cycles %0d to %0d", released, released + 1,
             released + RUN_CYCLES);
    for (int n = 0; n < OUTPUTS; n++) begin
      if (first_unknown[n] < 0)
        $display("  %-14s %-7s defined", names[n], n < 10 ? "control" : "data");
      else begin
        $display("  %-14s %-7s MISS: X or Z in %0d cycles, first in cycle %0d", names[n],
                 n < 10 ? "control" : "data", unknown_cycles[n], first_unknown[n]);
        failures++;
      end
    end
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d outputs unknown after reset", failures);
    $finish;
  end

endmodule
