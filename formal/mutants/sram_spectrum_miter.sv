// Equivalence miter of the SB macro wrapper and its mutant copy.
module emr_sram_spectrum_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        clock_enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] wdata,
  input  logic [63:0] mask
);

  logic [63:0] original_rdata;
  logic [63:0] mutant_rdata;

  emr_sram_spectrum u_original (
    .*,
    .rdata (original_rdata)
  );

  emr_sram_spectrum_mutant u_mutant (
    .*,
    .rdata (mutant_rdata)
  );

  // RESET IN THE FIRST CYCLE
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // The test enable is high in reset, whatever the scan pins do.
  always_comb begin
    if (!started) assume (!rst_n);
    if (!rst_n) assume (scan_en);
  end

  // STORE REQUESTS
  // Proved on the readout, the store and the register block, no SB_S access
  // is requested in reset, and the gate enable covers every access.
  always_comb begin
    if (!rst_n) assume (!enable);
    if (enable) assume (clock_enable);
  end

  // SHARED MACRO
  // The mutant's macro output is tied to the original's in the proof script,
  // so the macros must see the same accesses.
  always_comb begin
    if (enable) assert (u_original.u_macro_gate.enable | u_original.u_macro_gate.test_enable);
    if (enable) assert (u_mutant.u_macro_gate.enable | u_mutant.u_macro_gate.test_enable);
  end

  // LOCKSTEP STATE
  always_comb begin
    if (rst_n) assert (u_original.read_pending == u_mutant.read_pending);
  end

  // OUTPUTS
  always_comb begin
    assert (original_rdata == mutant_rdata);
  end

endmodule
