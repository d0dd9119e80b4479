// Two-flop reset synchronizer with the scan-mode bypass.
module emr_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic gates_open     // holds the domain's clock gates open in reset
);

  logic [1:0] stage;

  // No asynchronous clear, so assertion is synchronized as well as release
  always_ff @(posedge clk) begin
    stage <= {stage[0], reset_pin_n};
  end

  assign rst_n      = scan_mode ? reset_pin_n : stage[1];
  assign gates_open = ~rst_n;

endmodule
