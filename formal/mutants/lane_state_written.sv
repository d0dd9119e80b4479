// Words of a lane state macro written since power-up, for the lane mutant proofs.
module emr_lane_state_written (
  input  logic       clk,
  input  logic       write_enable,
  input  logic [7:0] write_address,
  input  logic [7:0] read_address,
  output logic       read_written    // the word read has been written and is not being written
);

  // Reset leaves the macro contents as they are, so these bits never clear.
  logic [127:0] written = '0;

  always_ff @(posedge clk) begin
    if (write_enable & ~write_address[7]) begin
      written[write_address[6:0]] <= 1'b1;
    end
  end

  // A read of the word being written is left out, since the macro does not
  // define its data.
  assign read_written = ~read_address[7]
                      & written[read_address[6:0]]
                      & ~(write_enable & (write_address == read_address));

endmodule
