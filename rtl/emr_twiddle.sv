// Quarter-wave twiddle table giving one cosine and sine pair a slot to both lanes.
module emr_twiddle #(
  parameter int BINS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  phase,
  input  logic        next_update,
  input  logic [6:0]  next_pos,
  output logic [11:0] twiddle_cos,   // C[i] of the slot issued in the previous phase
  output logic [11:0] twiddle_sin
);

  localparam int ENTRIES = 8 * BINS;
  localparam logic [5:0] LAST_ENTRY = 6'(ENTRIES - 1);
  localparam logic [2:0] LAST_BIN = 3'(BINS - 1);

  // QUARTER-WAVE TABLE
  // round(2047 sin(pi j / 64)) for j = 0 to 32
  function automatic logic [10:0] quarter(input logic [5:0] j);
    case (j)
      6'd0:  quarter = 11'd0;
      6'd1:  quarter = 11'd100;
      6'd2:  quarter = 11'd201;
      6'd3:  quarter = 11'd300;
      6'd4:  quarter = 11'd399;
      6'd5:  quarter = 11'd497;
      6'd6:  quarter = 11'd594;
      6'd7:  quarter = 11'd690;
      6'd8:  quarter = 11'd783;
      6'd9:  quarter = 11'd875;
      6'd10: quarter = 11'd965;
      6'd11: quarter = 11'd1052;
      6'd12: quarter = 11'd1137;
      6'd13: quarter = 11'd1219;
      6'd14: quarter = 11'd1299;
      6'd15: quarter = 11'd1375;
      6'd16: quarter = 11'd1447;
      6'd17: quarter = 11'd1517;
      6'd18: quarter = 11'd1582;
      6'd19: quarter = 11'd1644;
      6'd20: quarter = 11'd1702;
      6'd21: quarter = 11'd1756;
      6'd22: quarter = 11'd1805;
      6'd23: quarter = 11'd1850;
      6'd24: quarter = 11'd1891;
      6'd25: quarter = 11'd1927;
      6'd26: quarter = 11'd1959;
      6'd27: quarter = 11'd1986;
      6'd28: quarter = 11'd2008;
      6'd29: quarter = 11'd2025;
      6'd30: quarter = 11'd2037;
      6'd31: quarter = 11'd2045;
      default: quarter = 11'd2047;
    endcase
  endfunction

  logic       start;
  logic       active;
  logic [5:0] entry;
  logic [2:0] bin;
  logic [6:0] index;
  logic [6:0] position;
  logic       root_enable;
  logic       table_clk;
  logic       position_clk;
  logic       output_clk;

  // CLOCK GATES
  assign start = (phase == 6'd63) & next_update;
  assign root_enable = start | active;

  emr_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  emr_clock_gate u_position_gate (
    .clk         (table_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (position_clk)
  );

  emr_clock_gate u_output_gate (
    .clk         (table_clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  // INDEX SEQUENCE
  // The index of bin 0 is 30 p mod 128, and each further bin adds p.
  function automatic logic [6:0] first_index(input logic [5:0] p);
    first_index = {p[1:0], 5'd0} - {p[5:0], 1'b0};
  endfunction

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      entry    <= 6'd0;
      bin      <= 3'd0;
      index    <= 7'd0;
    end else if (start) begin
      active   <= 1'b1;
      entry    <= 6'd0;
      bin      <= 3'd0;
      index    <= first_index(next_pos[5:0]);
    end else begin
      active <= entry != LAST_ENTRY;
      entry  <= entry + 6'd1;
      if (bin == LAST_BIN) begin
        bin   <= 3'd0;
        index <= first_index(position[5:0]);
      end else begin
        bin   <= bin + 3'd1;
        index <= index + position;
      end
    end
  end

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 7'd0;
    end else begin
      position <= next_pos;
    end
  end

  // QUARTER-WAVE LOOKUP
  logic [1:0]  quadrant;
  logic [4:0]  offset;
  logic [10:0] rising;
  logic [10:0] falling;
  logic [10:0] cos_magnitude;
  logic [10:0] sin_magnitude;
  logic        cos_negative;
  logic        sin_negative;

  assign quadrant = index[6:5];
  assign offset = index[4:0];
  assign rising = quarter(6'(offset));
  assign falling = quarter(6'd32 - 6'(offset));
  assign cos_magnitude = quadrant[0] ? rising : falling;
  assign sin_magnitude = quadrant[0] ? falling : rising;
  assign cos_negative = quadrant[1] ^ quadrant[0];
  assign sin_negative = quadrant[1];

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_cos <= 12'd0;
      twiddle_sin <= 12'd0;
    end else begin
      twiddle_cos <= cos_negative ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
      twiddle_sin <= sin_negative ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};
    end
  end

  // CLOCK GATE COVERING
  // Each check fails only on a known violation, so the unknown enables of a
  // four-state start pass.
  // A two-state start can hold an enable under a closed gate until the
  // synchronizer passes the reset. Before that first reset every register is
  // arbitrary and is cleared or written before it is used, so the checks wait
  // for it. Synthesis skips the checks and their flags, because even an unread
  // new signal changes the mapped netlist.
  always @(posedge clk) begin
`ifndef SYNTHESIS
    logic reset_seen = 1'b0;  // reset asserted since power-up
    logic state_known;        // in reset, or reset since power-up

    state_known = reset_seen | ~rst_n;
    reset_seen <= state_known;

    assert ((state_known & u_position_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("twiddle position gate open under the closed root gate");
    assert ((state_known & u_output_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("twiddle output gate open under the closed root gate");
`endif
  end

endmodule
