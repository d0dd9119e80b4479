// SB_S write check bound into the readout for the mutant proofs.
module emr_readout_reset_check (
  input logic rst_n,
  input logic spectrum_write
);

  always_comb begin
    if (!rst_n) assert (!spectrum_write);
  end

endmodule

bind emr_readout emr_readout_reset_check u_reset_check (.*);
