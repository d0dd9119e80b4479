// SB request check bound into the register block for the mutant proofs.
module emr_registers_reset_check (
  input logic rst_n,
  input logic sb_request
);

  always_comb begin
    if (!rst_n) assert (!sb_request);
  end

endmodule

bind emr_registers emr_registers_reset_check u_reset_check (.*);
