// Single-port 256x64 spectrum or baseline macro with its read data register.
module emr_sram_spectrum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,    // memory enable for this cycle
  input  logic        clock_enable, // registered terms only, covers enable
  input  logic        write,     // write when set, read otherwise
  input  logic [7:0]  address,
  input  logic [63:0] wdata,
  input  logic [63:0] mask,      // bit write mask
  output logic [63:0] rdata      // registered, two cycles after the read request
);

  logic [63:0] macro_dout;
  logic        read_pending;
  logic        macro_clk;
  logic        data_clk;

  // MACRO CLOCK
  // Open for every access and for the edge after a read, which registers
  // the read data. The gate stands at the clock entry, far from the store,
  // so its enable is a superset of the memory enable made of register
  // outputs alone.
  emr_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (clock_enable | read_pending),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ DATA REGISTER
  // The macro gives its data about 5.3 ns after the clock at the slow corner,
  // so it is registered here with no logic in front of the flops.
  always_ff @(posedge macro_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable & ~write;
    end
  end

  emr_clock_gate u_data_gate (
    .clk         (macro_clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

  // CLOCK GATE COVERING
  // Each check fails only on a known violation, so the unknown enables of a
  // four-state start pass.
  // A two-state start can hold an enable under a closed gate until the
  // synchronizer passes the reset. Before that first reset every register and
  // macro word is arbitrary and is cleared or written before it is used, so the
  // checks wait for it. Synthesis skips the checks and their flags, because
  // even an unread new signal changes the mapped netlist.
  always @(posedge clk) begin
`ifndef SYNTHESIS
    logic reset_seen = 1'b0;  // reset asserted since power-up
    logic state_known;        // in reset, or reset since power-up

    state_known = reset_seen | ~rst_n;
    reset_seen <= state_known;

    assert ((state_known & enable & ~(u_macro_gate.enable | u_macro_gate.test_enable)) !== 1'b1)
      else $error("SB access with the macro gate closed");
    assert ((state_known & u_data_gate.enable & ~(u_macro_gate.enable | u_macro_gate.test_enable)) !== 1'b1)
      else $error("SB data gate open under the closed macro gate");
    assert ((state_known & read_pending & ~(u_data_gate.enable | u_data_gate.test_enable)) !== 1'b1)
      else $error("SB read data edge removed by the data gate");
`endif
  end

endmodule
