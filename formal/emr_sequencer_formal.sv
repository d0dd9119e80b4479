// Reset and stimulus constraints bound into the sequencer for its formal runs.
module emr_sequencer_formal #(
  parameter int unsigned SCENARIO_CYCLES = 0  // cycles of fixed fine-scan stimulus after reset
) (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         strobe_q,
  input logic [1:0]   shadow_mode,
  input logic [2:0]   shadow_duty,
  input logic [1:0]   shadow_frame_length,
  input logic [7:0]   shadow_burst,
  input logic [7:0]   shadow_settle,
  input logic [7:0]   shadow_guard,
  input logic         apply_pending
);

  // CYCLE COUNT

  logic [13:0] cycle = 14'd0;

  always @(posedge clk) begin
    if (cycle != 14'h3fff) begin
      cycle <= cycle + 14'd1;
    end
  end

  // RESET IN THE FIRST CYCLE

  always_comb begin
    if (cycle == 14'd0) begin
      assume (!rst_n);
    end
  end

  // FINE-SCAN SCENARIO
  // A counterexample that needs a whole 128-sample window is over 8,000
  // cycles deep, beyond what a solver finds with every input free. Only the
  // reach task sets a scenario. It holds the inputs to fine scan with no
  // burst, settle or guard time and one strobe every 64 cycles, and leaves
  // every input free after it.
  always_comb begin
    if ((cycle != 14'd0) && (cycle < SCENARIO_CYCLES)) begin
      assume (rst_n);
      assume (!scan_en);
      assume (strobe_q == (cycle[5:0] == 6'd1));
      assume (shadow_mode == 2'd3);
      assume (shadow_duty == 3'd0);
      assume (shadow_frame_length == 2'd0);
      assume (shadow_burst == 8'd0);
      assume (shadow_settle == 8'd0);
      assume (shadow_guard == 8'd0);
      assume (apply_pending);
    end
  end

endmodule

bind emr_sequencer emr_sequencer_formal #(.SCENARIO_CYCLES(`SCENARIO_CYCLES)) u_formal (.*);
