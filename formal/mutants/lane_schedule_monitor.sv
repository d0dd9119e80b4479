// Record of the lane passes that the sequencer starts, for the lane mutant proofs.
module emr_lane_schedule_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] phase,
  input  logic       next_update,
  input  logic [6:0] next_pos,
  input  logic       next_fresh,
  input  logic       next_bank,
  input  logic       next_readout,
  input  logic       next_readout_bank,
  output logic       pass_spaced,     // no pass starts in the 63 cycles after a pass start
  output logic       source_filled    // a pass starts only on a filled bank, or takes the state as zero
);

  logic       pass_start;
  logic       read_bank;
  logic       state_zero;
  logic [1:0] filled;         // an update pass has started on the bank since reset
  logic [6:0] since_start;    // cycles since the last pass start, up to 64

  // PASS START
  // The lane decodes its pass from these inputs in the same way.
  assign pass_start = (phase == 6'd63) & (next_update | next_readout);
  assign read_bank  = next_readout ? next_readout_bank : next_bank ^ (next_pos == 7'd0);
  assign state_zero = next_update & ~next_readout & next_fresh & (next_pos == 7'd0);

  // FILLED BANKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled      <= 2'b00;
      since_start <= 7'd64;
    end else if (pass_start) begin
      if (next_update) begin
        filled[next_bank] <= 1'b1;
      end
      since_start <= 7'd1;
    end else if (since_start != 7'd64) begin
      since_start <= since_start + 7'd1;
    end
  end

  assign pass_spaced   = ~pass_start | (since_start == 7'd64);
  assign source_filled = ~pass_start | state_zero | filled[read_bank];

endmodule
