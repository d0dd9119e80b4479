module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  // The Liberty view describes this cell by a state table, which read_liberty
  // leaves out, so the latch gate is modelled here.
  reg enable_latch;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or GATE)
    if (!CLK)
      enable_latch = GATE;

  assign GCLK = CLK & enable_latch;

endmodule
