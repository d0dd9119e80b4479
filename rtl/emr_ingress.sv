// West input register, delay line and differences, and the front-end output registers.
module emr_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [191:0] fe_sample,
  input  logic         fe_strobe,
  input  logic [5:0]   phase,
  input  logic         next_update,
  input  logic [6:0]   next_pos,
  input  logic         next_fresh,
  input  logic [31:0]  fe_coil_sel_next,
  input  logic         fe_tx_en_next,
  input  logic         fe_tx_drive_next,
  input  logic [5:0]   fe_tx_coil_next,
  input  logic         fe_rx_window_next,
  input  logic         fe_hold,
  output logic         strobe_q,
  output logic [207:0] difference,      // channel c in bits 13c+12:13c
  output logic [31:0]  fe_coil_sel,
  output logic         fe_tx_en,
  output logic         fe_tx_drive,
  output logic [5:0]   fe_tx_coil,
  output logic         fe_rx_window
);

  logic         phase_last;
  logic         capture;
  logic         control_load;
  logic         active;
  logic         update;          // this period processes a sample
  logic [6:0]   position;
  logic         fresh;
  logic [191:0] sample;
  logic [95:0]  old_low;         // channels 0 to 3 and 8 to 11
  logic [95:0]  old_high;        // channels 4 to 7 and 12 to 15
  logic [191:0] old_sample;      // x_old of this period, same layout as fe_sample
  logic         delay_enable;
  logic         delay_write;
  logic         delay_half;
  logic         delay_upper;     // the upper sample word is written
  logic [6:0]   delay_position;
  logic [47:0]  delay0_read_data;
  logic [47:0]  delay1_read_data;

  // STROBE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= fe_strobe;
    end
  end

  // CLOCK GATES
  // The sample of an update period is taken in phase 63, when its strobe is due,
  // and the delay line and differences are busy in phases 0 to 5.
  logic root_enable;
  logic ingress_clk;
  logic sample_clk;
  logic control_clk;
  logic difference_clk;
  logic delay_clk;
  logic old_low_clk;
  logic old_high_clk;

  assign phase_last = phase == 6'd63;
  assign capture = phase_last & next_update;
  assign control_load = phase_last & (next_update | update);
  assign active = update & (phase < 6'd6);
  assign root_enable = control_load | active;

  emr_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gclk        (ingress_clk)
  );

  emr_clock_gate u_sample_gate (
    .clk         (ingress_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  emr_clock_gate u_control_gate (
    .clk         (ingress_clk),
    .enable      (control_load),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  emr_clock_gate u_difference_gate (
    .clk         (ingress_clk),
    .enable      (update & (phase == 6'd0)),
    .test_enable (scan_en),
    .gclk        (difference_clk)
  );

  emr_clock_gate u_delay_gate (
    .clk         (ingress_clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (delay_clk)
  );

  emr_clock_gate u_old_low_gate (
    .clk         (ingress_clk),
    .enable      (update & (phase == 6'd4)),
    .test_enable (scan_en),
    .gclk        (old_low_clk)
  );

  emr_clock_gate u_old_high_gate (
    .clk         (ingress_clk),
    .enable      (update & (phase == 6'd5)),
    .test_enable (scan_en),
    .gclk        (old_high_clk)
  );

  // SAMPLE REGISTER
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 192'd0;
    end else begin
      sample <= fe_sample;
    end
  end

  // PERIOD CONTROL
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      update   <= 1'b0;
      position <= 7'd0;
      fresh    <= 1'b0;
    end else begin
      update   <= next_update;
      position <= next_pos;
      fresh    <= next_fresh;
    end
  end

  // DIFFERENCES
  // A fresh window has no previous window, so x_old counts as zero. The flag
  // selects after the subtractors, so its buffer tree to the 208 flops runs
  // beside them.
  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= 208'd0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        difference[13*c +: 13] <= fresh ? {sample[12*c+11], sample[12*c +: 12]}
                                        : {sample[12*c+11], sample[12*c +: 12]} - {old_sample[12*c+11], old_sample[12*c +: 12]};
      end
    end
  end

  // DELAY-LINE SEQUENCE
  // Phases 1 and 2 write x(p), phases 3 and 4 prefetch x_old(p+1). A window has
  // exactly 128 samples, so position 0 of the next window follows position 127,
  // and the prefetched word waits in the old-sample registers through idle periods.
  // The write data select has its own flop, which keeps the 96 multiplexer
  // loads off the address bit.
  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_enable   <= 1'b0;
      delay_write    <= 1'b0;
      delay_half     <= 1'b0;
      delay_upper    <= 1'b0;
      delay_position <= 7'd0;
    end else begin
      delay_enable   <= phase < 6'd4;
      delay_write    <= ~phase[1];
      delay_half     <= phase[0];
      delay_upper    <= phase == 6'd1;
      delay_position <= phase[1] ? position + 7'd1 : position;
    end
  end

  emr_sram_delay u_delay0 (
    .clk        (ingress_clk),
    .enable     (delay_enable),
    .write      (delay_write),
    .address    ({delay_position, delay_half}),
    .write_data (delay_upper ? sample[95:48] : sample[47:0]),
    .read_data  (delay0_read_data)
  );

  emr_sram_delay u_delay1 (
    .clk        (ingress_clk),
    .enable     (delay_enable),
    .write      (delay_write),
    .address    ({delay_position, delay_half}),
    .write_data (delay_upper ? sample[191:144] : sample[143:96]),
    .read_data  (delay1_read_data)
  );

  // OLD SAMPLES
  always_ff @(posedge old_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      old_low <= 96'd0;
    end else begin
      old_low <= {delay1_read_data, delay0_read_data};
    end
  end

  always_ff @(posedge old_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      old_high <= 96'd0;
    end else begin
      old_high <= {delay1_read_data, delay0_read_data};
    end
  end

  assign old_sample = {old_high[95:48], old_low[95:48], old_high[47:0], old_low[47:0]};

  // FRONT-END OUTPUTS
  logic [40:0] output_next;
  logic [40:0] output_q;
  logic        output_clk;

  assign output_next = {fe_coil_sel_next, fe_tx_en_next, fe_tx_drive_next, fe_tx_coil_next, fe_rx_window_next};

  // In the cycle of fe_hold the next values describe a withdrawn slot, and
  // the registers keep the idle values that they hold. The hold acts on the
  // gate alone, so that it stays off the long compare.
  emr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((output_next != output_q) & ~fe_hold),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_q <= 41'd0;
    end else begin
      output_q <= output_next;
    end
  end

  // Shift data must never reach the coils, so scan mode holds the outputs low.
  assign fe_coil_sel  = output_q[40:9] & {32{~scan_mode}};
  assign fe_tx_en     = output_q[8] & ~scan_mode;
  assign fe_tx_drive  = output_q[7] & ~scan_mode;
  assign fe_tx_coil   = output_q[6:1] & {6{~scan_mode}};
  assign fe_rx_window = output_q[0] & ~scan_mode;

  // CLOCK GATE COVERING
  // Each check fails only on a known violation, so the unknown enables of a
  // four-state start pass. Both delay-line macros share their enable, write
  // and address nets. The two flops below serve the checks alone, read
  // nothing across a module boundary, and synthesis drops them unread.
  // A two-state start can hold an enable under a closed gate until the
  // synchronizer passes the reset. Before that first reset every register and
  // macro word is arbitrary and is cleared or written before it is used, so the
  // checks wait for it. A read issued in reset is not checked, because the
  // old-sample registers must keep their reset value after it. Synthesis skips
  // the checks and their flags, because even an unread new signal changes the
  // mapped netlist.
  logic delay_read;         // delay-line read at the last edge
  logic delay_read_upper;   // of the upper word, for old_high

  always @(posedge clk) begin
    delay_read       <= delay_enable & ~delay_write;
    delay_read_upper <= delay_half;

`ifndef SYNTHESIS
    begin
      logic reset_seen = 1'b0;  // reset asserted since power-up
      logic reset_last;         // reset asserted at the last edge
      logic state_known;        // in reset, or reset since power-up

      state_known = reset_seen | ~rst_n;
      reset_seen <= state_known;
      reset_last <= ~rst_n;

      assert ((state_known & u_sample_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
        else $error("ingress sample gate open under the closed root gate");
      assert ((state_known & u_control_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
        else $error("ingress control gate open under the closed root gate");
      assert ((state_known & u_difference_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
        else $error("ingress difference gate open under the closed root gate");
      assert ((state_known & u_delay_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
        else $error("ingress delay gate open under the closed root gate");
      assert ((state_known & u_old_low_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
        else $error("ingress old_low gate open under the closed root gate");
      assert ((state_known & u_old_high_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
        else $error("ingress old_high gate open under the closed root gate");

      assert ((state_known & (u_delay0.enable | u_delay1.enable)
               & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
        else $error("delay-line access with the ingress root gate closed");
      assert ((state_known & delay_read & ~reset_last
               & ~(delay_read_upper ? (u_old_high_gate.enable | u_old_high_gate.test_enable)
                                    : (u_old_low_gate.enable | u_old_low_gate.test_enable))) !== 1'b1)
        else $error("delay-line read data edge removed by the old-sample gate");
    end
`endif
  end

endmodule
