`timescale 1ns / 1ps

module power_ratios_harness;

  import "DPI-C" function void activity_window(input int open);

  emr_demod_tb bench ();

  // ACTIVITY WINDOW
  // The bench's own power window, in cycles of its counter. The self-test
  // moves it to the start of the run, after reset and before the first
  // commit, while the block is still in stop mode.
  int unsigned window_from;
  int unsigned window_to;

  initial begin
    #1;
    window_from = bench.power_from;
    window_to   = bench.power_to;
    if ($test$plusargs("idle_window")) begin
      window_from = 40;
      window_to   = 400;
    end
    $display("activity window: cycles %0d to %0d", window_from, window_to);
    wait (bench.cyc == window_from);
    @(negedge bench.core_clk);
    $display("activity from %0t", $realtime);
    activity_window(1);
    wait (bench.cyc == window_to);
    @(negedge bench.core_clk);
    $display("activity to %0t", $realtime);
    activity_window(0);
  end

endmodule
