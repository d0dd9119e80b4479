`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam int  MAX_CYCLES  = 8192;
  localparam int  MIN_COMPARE = 64;
  localparam real PERIOD_NS   = 50.0;

  // CLOCKS
  // Both clocks shift at the same period and edge.
  logic core_clk = 1'b0;
  logic axi_clk  = 1'b0;

  always begin
    #(PERIOD_NS / 2.0);
    core_clk = ~core_clk;
    axi_clk  = ~axi_clk;
  end

  // DUT
  logic [191:0] fe_sample = '0;
  logic         fe_strobe = 1'b0;
  logic [31:0]  fe_coil_sel;
  logic         fe_tx_en;
  logic         fe_tx_drive;
  logic [5:0]   fe_tx_coil;
  logic         fe_rx_window;
  logic [63:0]  mcu_rec_data;
  logic         mcu_rec_valid;
  logic         mcu_irq;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  emr_demod dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (1'b1),
    .axi_rst_n     (1'b1),
    .fe_sample     (fe_sample),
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
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN AND CAPTURE
  int          length [CHAINS];
  int          cycles;
  logic [7:0]  pattern [MAX_CYCLES];
  logic [7:0]  seen [MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int          quiet_misses = 0;
  int          failures = 0;

  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // OUTPUTS HELD BY SCAN MODE
  // Shift data passes through the port registers, so any of these that
  // follows its register toggles here.
  logic [41:0] held;

  assign held = {fe_coil_sel, fe_tx_en, fe_tx_drive, fe_tx_coil, fe_rx_window, mcu_rec_valid, mcu_irq};

  function automatic string high_outputs();
    string names = "";
    if (fe_coil_sel != 0)
      names = {names, " fe_coil_sel"};
    if (fe_tx_en)
      names = {names, " fe_tx_en"};
    if (fe_tx_drive)
      names = {names, " fe_tx_drive"};
    if (fe_tx_coil != 0)
      names = {names, " fe_tx_coil"};
    if (fe_rx_window)
      names = {names, " fe_rx_window"};
    if (mcu_rec_valid)
      names = {names, " mcu_rec_valid"};
    if (mcu_irq)
      names = {names, " mcu_irq"};
    return names;
  endfunction

  always @(core_clk) begin
    #1;
    if (held !== '0) begin
      if (quiet_misses < 5)
        $display("MISS at %0t ns: high in scan mode:%s", $time, high_outputs());
      quiet_misses++;
    end
  end

  // DELAY OF A CHAIN
  // The delay at which scan_out repeats the pattern, or 0 if none fits.
  function automatic int delay_of(input int k, input bit inverted);
    for (int delay = 1; delay <= cycles - MIN_COMPARE; delay++) begin
      bit match = 1'b1;
      for (int e = delay - 1; e < cycles && match; e++)
        match = (seen[e][k] ^ inverted) == pattern[e - delay + 1][k];
      if (match)
        return delay;
    end
    return 0;
  endfunction

  initial begin
    automatic int longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] <= 0) begin
        $display("MISS: no length for chain %0d", k);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (length[k] > longest)
        longest = length[k];
      lfsr[k] = 32'h1F2E_3D4C ^ (32'(k) * 32'h0101_0101);
    end
    cycles = longest + 256;
    if (cycles > MAX_CYCLES) begin
      $display("MISS: chains of %0d flops are longer than the bench holds", longest);
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    // SHIFT
    // scan_in changes at the falling edge, and scan_out is read just before
    // it changes, so seen[e] is the chain output after rising edge e.
    for (int e = 0; e < cycles; e++) begin
      @(negedge core_clk);
      if (e > 0)
        seen[e - 1] = scan_out;
      for (int k = 0; k < CHAINS; k++) begin
        lfsr[k] = lfsr_next(lfsr[k]);
        pattern[e][k] = lfsr[k][0];
      end
      scan_in = pattern[e];
    end
    @(negedge core_clk);
    seen[cycles - 1] = scan_out;

    // COMPARE
    $display("chain  length  result");
    for (int k = 0; k < CHAINS; k++) begin
      automatic int wrong = 0;
      for (int e = length[k] - 1; e < cycles; e++)
        if (seen[e][k] !== pattern[e - length[k] + 1][k])
          wrong++;
      if (wrong == 0)
        $display("%5d  %6d  pattern out after %0d cycles, unchanged", k, length[k], length[k]);
      else begin
        automatic int delay = delay_of(k, 1'b0);
        automatic int inverted = delay_of(k, 1'b1);
        failures++;
        if (delay != 0)
          $display("%5d  %6d  MISS: pattern out after %0d cycles", k, length[k], delay);
        else if (inverted != 0)
          $display("%5d  %6d  MISS: pattern out inverted after %0d cycles", k, length[k], inverted);
        else
          $display("%5d  %6d  MISS: pattern never comes out (%0d of %0d bits wrong)", k, length[k], wrong,
                   cycles - length[k] + 1);
      end
    end
    $display("outputs held by scan_mode: %0d of %0d samples high", quiet_misses, 2 * cycles);
    if (failures == 0 && quiet_misses == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
