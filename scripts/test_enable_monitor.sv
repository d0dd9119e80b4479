`timescale 1ns / 1ps

module test_enable_monitor (
  input logic clk,
  input logic gclk
);

  int    samples;
  int    core_matches;   // samples with clk at the core_clk level
  int    axi_matches;    // samples with clk at the axi_clk level
  int    misses;         // samples with gclk away from clk
  int    scan_edges;
  int    quiet_edges;
  int    clock_edges;
  string domain;
  string verdict;

  // SAMPLES WITH SCAN_EN HIGH
  always @(test_enable_tb.sample) begin
    if (test_enable_tb.scan_window) begin
      samples++;
      if (clk === test_enable_tb.core_clk)
        core_matches++;
      if (clk === test_enable_tb.axi_clk)
        axi_matches++;
      if (gclk !== clk)
        misses++;
    end
  end

  // GATED CLOCK EDGES
  always @(gclk) begin
    if (test_enable_tb.scan_window)
      scan_edges++;
    if (test_enable_tb.quiet_window)
      quiet_edges++;
  end

  // VERDICT
  // The domain is the clock that the gate's input follows at every sample.
  // An input that follows neither clock comes from a closed gate upstream.
  final begin
    domain      = "none";
    clock_edges = 0;
    if (samples > 0 && core_matches == samples) begin
      domain      = "core_clk";
      clock_edges = test_enable_tb.core_edges;
    end else if (samples > 0 && axi_matches == samples) begin
      domain      = "axi_clk";
      clock_edges = test_enable_tb.axi_edges;
    end
    verdict = (domain != "none" && misses == 0 && scan_edges == clock_edges && clock_edges > 0) ? "pass" : "FAIL";
    $display("GATE %s %s samples=%0d misses=%0d edges=%0d clock_edges=%0d quiet_edges=%0d path=%m",
             verdict, domain, samples, misses, scan_edges, clock_edges, quiet_edges);
  end

endmodule

bind emr_clock_gate test_enable_monitor u_test_enable_monitor (
  .clk  (clk),
  .gclk (gclk)
);
