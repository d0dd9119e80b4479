`timescale 1ns / 1ps

module test_enable_tb;

  localparam real CORE_PERIOD_NS = 6.944;
  localparam int  RESET_CYCLES   = 16;    // core_clk cycles, twice either reset's minimum
  localparam int  SETTLE_CYCLES  = 32;
  localparam int  WINDOW_CYCLES  = 64;

  // CLOCKS
  // axi_clk is core_clk divided by two, so it toggles in the time step of
  // every core_clk rising edge.
  logic core_clk = 1'b0;
  logic axi_clk  = 1'b0;

  always begin
    #(CORE_PERIOD_NS / 2.0);
    core_clk = 1'b1;
    axi_clk  = ~axi_clk;
    #(CORE_PERIOD_NS / 2.0);
    core_clk = 1'b0;
  end

  // SAMPLE POINTS
  // A quarter period after every core_clk edge, where no clock moves
  logic sample = 1'b0;

  always @(core_clk) begin
    #(CORE_PERIOD_NS / 4.0);
    sample = ~sample;
  end

  // WINDOWS
  logic quiet_window = 1'b0;
  logic scan_window  = 1'b0;
  int   core_edges   = 0;
  int   axi_edges    = 0;

  always @(core_clk) begin
    if (scan_window)
      core_edges++;
  end

  always @(axi_clk) begin
    if (scan_window)
      axi_edges++;
  end

  // DUT
  // Every functional input is quiet: no strobe, no AXI request, no ready.
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n  = 1'b0;
  logic        scan_en    = 1'b0;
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
    .fe_strobe     (1'b0),
    .fe_coil_sel   (fe_coil_sel),
    .fe_tx_en      (fe_tx_en),
    .fe_tx_drive   (fe_tx_drive),
    .fe_tx_coil    (fe_tx_coil),
    .fe_rx_window  (fe_rx_window),
    .mcu_rec_data  (mcu_rec_data),
    .mcu_rec_valid (mcu_rec_valid),
    .mcu_rec_ready (1'b0),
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
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (14'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_en       (scan_en),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Waits for a sample point in the low phase of both clocks
  task automatic wait_clocks_low();
    do
      @(sample);
    while (core_clk || axi_clk);
  endtask

  // SEQUENCE
  initial begin
    // Resets
    #((RESET_CYCLES + 0.25) * CORE_PERIOD_NS);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    // scan_en low
    wait_clocks_low();
    quiet_window = 1'b1;
    repeat (WINDOW_CYCLES) @(posedge core_clk);
    wait_clocks_low();
    quiet_window = 1'b0;

    // scan_en high
    // The window opens and closes with scan_en, in the low phase of both
    // clocks, so that every edge in it must pass.
    scan_en     = 1'b1;
    scan_window = 1'b1;
    repeat (WINDOW_CYCLES) @(posedge core_clk);
    wait_clocks_low();
    scan_window = 1'b0;
    scan_en     = 1'b0;
    repeat (4) @(posedge core_clk);

    $display("CLOCK EDGES core_clk=%0d axi_clk=%0d", core_edges, axi_edges);
    $display("TEST ENABLE BENCH DONE");
    $finish;
  end

endmodule
