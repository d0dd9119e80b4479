// Readout of the closed state bank: rounding, baseline correction, magnitudes, peaks and frame context.
module emr_readout #(
  parameter int BINS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SEQUENCER
  input  logic [5:0]  phase,
  input  logic        next_readout,
  input  logic [31:0] readout_coil_sel,
  input  logic [11:0] readout_frame,
  input  logic [1:0]  readout_wpos,
  input  logic        readout_last,
  input  logic        readout_error,
  input  logic [1:0]  readout_mode,

  // LANES
  input  logic        readout_valid,
  input  logic [5:0]  readout_entry,
  input  logic [31:0] readout_re0,
  input  logic [31:0] readout_im0,
  input  logic [31:0] readout_re1,
  input  logic [31:0] readout_im1,

  // REGISTERS
  input  logic [15:0] threshold,

  // SPECTRUM STORE
  input  logic [63:0] base_valid,
  output logic        spectrum_write,
  output logic [7:0]  spectrum_address,
  output logic [63:0] spectrum_data,
  output logic        baseline_read,
  output logic [7:0]  baseline_address,
  input  logic [63:0] baseline_data,     // SB_B read data register
  output logic        pass_busy,
  output logic        frame_end,         // pulse: the frame's last window is read out
  output logic [11:0] frame_end_number,
  output logic [1:0]  frame_end_mode,
  output logic [2:0]  frame_end_windows, // valid windows in the frame
  output logic [63:0] frame_measured,
  output logic [63:0] frame_eligible,
  output logic [63:0] frame_qualify,
  output logic        frame_x_found,
  output logic [15:0] frame_x_magnitude,
  output logic [5:0]  frame_x_coil,
  output logic [2:0]  frame_x_bin,
  output logic        frame_y_found,
  output logic [15:0] frame_y_magnitude,
  output logic [5:0]  frame_y_coil,
  output logic [2:0]  frame_y_bin,

  // RECORDS
  output logic        channel_write,
  output logic [3:0]  channel_index,
  output logic [63:0] channel_data
);

  localparam int ENTRIES = 8 * BINS;

  // ARITHMETIC

  function automatic logic [5:0] coil_of(input logic [3:0] channel, input logic [31:0] coil_sel);
    logic [1:0] select;
    logic [5:0] coil;
    select = coil_sel[{channel, 1'b0} +: 2];
    if (channel < 4'd10) begin
      coil = 6'd10 * {4'd0, select} + {2'd0, channel};
    end else begin
      coil = 6'd30 + 6'd6 * {4'd0, select} + {2'd0, channel};
    end
    return coil;
  endfunction

  function automatic logic [2:0] channel_of(input logic [5:0] entry);
    logic [2:0] channel;
    channel = 3'd0;
    for (int k = 1; k < 8; k++) begin
      if (entry >= 6'(k * BINS)) begin
        channel = 3'(k);
      end
    end
    return channel;
  endfunction

  function automatic logic [2:0] bin_of(input logic [5:0] entry);
    return 3'(entry - 6'(int'(channel_of(entry)) * BINS));
  endfunction

  // sat16((state + 4096) >>> 13)
  function automatic logic [15:0] round_state(input logic [31:0] state);
    logic signed [32:0] sum;
    logic signed [32:0] shifted;
    sum = signed'({state[31], state}) + 33'sd4096;
    shifted = sum >>> 13;
    if (shifted[32:15] == '0 || shifted[32:15] == '1) begin
      return shifted[15:0];
    end
    return shifted[32] ? 16'h8000 : 16'h7fff;
  endfunction

  // sat16(value - base)
  function automatic logic [15:0] subtract_saturated(input logic [15:0] value, input logic [15:0] base);
    logic [16:0] difference;
    difference = {value[15], value} - {base[15], base};
    if (difference[16] == difference[15]) begin
      return difference[15:0];
    end
    return difference[16] ? 16'h8000 : 16'h7fff;
  endfunction

  // max(|a|, |b|) + min(|a|, |b|) / 2, with |-32768| = 32768. Both sums are
  // formed beside the comparison, so only one carry chain follows the
  // absolute values.
  function automatic logic [15:0] magnitude(input logic [15:0] re, input logic [15:0] im);
    logic [15:0] abs_re;
    logic [15:0] abs_im;
    logic [15:0] re_larger;
    logic [15:0] im_larger;
    abs_re    = re[15] ? 16'd0 - re : re;
    abs_im    = im[15] ? 16'd0 - im : im;
    re_larger = abs_re + {1'b0, abs_im[15:1]};
    im_larger = abs_im + {1'b0, abs_re[15:1]};
    return (abs_re > abs_im) ? re_larger : im_larger;
  endfunction

  // ROOT CLOCK GATE

  logic root_clk;
  logic root_enable;
  logic pass_start;
  logic period_end;

  assign period_end = (phase == 6'd63);
  assign pass_start = period_end & next_readout;

  emr_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gclk        (root_clk)
  );

  // PASS CONTEXT
  // The sequencer holds the context of the pass through phase 63 of the
  // readout period. Entries still in the pipeline after that edge are marked
  // old and take the copy saved at the end of their pass period, because the
  // next pass can start in the following period.

  logic        pass_period;
  logic [31:0] tail_coil_sel;
  logic [11:0] tail_frame;
  logic [1:0]  tail_wpos;
  logic        tail_last;
  logic        tail_error;
  logic [1:0]  tail_mode;
  logic        tail_clk;

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_period <= 1'b0;
    end else if (period_end) begin
      pass_period <= next_readout;
    end
  end

  emr_clock_gate u_tail_gate (
    .clk         (root_clk),
    .enable      (period_end & pass_period),
    .test_enable (scan_en),
    .gclk        (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_coil_sel <= '0;
      tail_frame    <= '0;
      tail_wpos     <= '0;
      tail_last     <= 1'b0;
      tail_error    <= 1'b0;
      tail_mode     <= '0;
    end else begin
      tail_coil_sel <= readout_coil_sel;
      tail_frame    <= readout_frame;
      tail_wpos     <= readout_wpos;
      tail_last     <= readout_last;
      tail_error    <= readout_error;
      tail_mode     <= readout_mode;
    end
  end

  // BASELINE READS
  // Entry e arrives in phase e+2. The SB_B word of lane 0's bin pair is read in
  // phase e+1 and lane 1's in phase e+2, so the read data register holds each
  // word in the cycle of its even bin's subtraction.

  logic       request_go;
  logic       request_lane;
  logic [5:0] request_entry;
  logic [3:0] request_channel;
  logic [2:0] request_bin;
  logic       read_delayed;
  logic       hold_load;
  logic       request_clk;

  assign request_lane    = phase[0];
  assign request_entry   = {phase[5:1], 1'b0};
  assign request_channel = {request_lane, channel_of(request_entry)};
  assign request_bin     = bin_of(request_entry);
  assign request_go      = pass_period & ~readout_error & (7'(phase) < 7'(ENTRIES));

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline_read <= 1'b0;
      read_delayed  <= 1'b0;
      hold_load     <= 1'b0;
    end else begin
      baseline_read <= request_go;
      read_delayed  <= baseline_read;
      hold_load     <= read_delayed;
    end
  end

  emr_clock_gate u_request_gate (
    .clk         (root_clk),
    .enable      (request_go),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline_address <= '0;
    end else begin
      baseline_address <= {coil_of(request_channel, readout_coil_sel), 2'(request_bin >> 1)};
    end
  end

  // Upper half of the last word read, for the odd bin one cycle later
  logic [31:0] baseline_hold;
  logic        baseline_hold_clk;

  emr_clock_gate u_baseline_hold_gate (
    .clk         (root_clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gclk        (baseline_hold_clk)
  );

  always_ff @(posedge baseline_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline_hold <= '0;
    end else begin
      baseline_hold <= baseline_data[63:32];
    end
  end

  // LANE PIPELINES
  // Lane 1 runs one cycle behind lane 0, so the two lanes share the SB_B read
  // data and the SB_S port in alternate cycles and their channel summaries
  // come out in completion order.

  logic [2:0]  entry_channel;
  logic [2:0]  entry_bin;
  logic        entry_old;
  logic [31:0] entry_coil_sel;
  logic        entry_error;

  assign entry_channel  = channel_of(readout_entry);
  assign entry_bin      = bin_of(readout_entry);
  assign entry_old      = (7'(readout_entry) + 7'd2 >= 7'd64);
  assign entry_coil_sel = entry_old ? tail_coil_sel : readout_coil_sel;
  assign entry_error    = entry_old ? tail_error : readout_error;

  logic        lane_round_valid [2];
  logic        lane_sub_valid [2];
  logic        lane_mag_valid [2];
  logic        lane_peak_valid [2];
  logic        lane_peak_old [2];
  logic [3:0]  lane_last_channel [2];
  logic [5:0]  lane_last_coil [2];
  logic        lane_last_base_valid [2];
  logic        lane_last_error [2];

  logic        lane_write [2];
  logic [7:0]  lane_address [2];
  logic [63:0] lane_data [2];

  logic        lane_final [2];
  logic [15:0] final_magnitude [2];
  logic [15:0] final_raw [2];
  logic [2:0]  final_bin [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // ROUND AND SATURATE

    logic        round_valid;
    logic        round_old;
    logic        round_write;
    logic [2:0]  round_bin;
    logic [3:0]  round_channel;
    logic [5:0]  round_coil;
    logic        round_base_valid;
    logic        round_error;
    logic [15:0] round_re;
    logic [15:0] round_im;
    logic        round_clk;
    logic [31:0] lane_re;
    logic [31:0] lane_im;
    logic [3:0]  lane_channel;
    logic [5:0]  lane_coil;

    assign lane_re      = (lane == 0) ? readout_re0 : readout_re1;
    assign lane_im      = (lane == 0) ? readout_im0 : readout_im1;
    assign lane_channel = {lane[0], entry_channel};
    assign lane_coil    = coil_of(lane_channel, entry_coil_sel);

    always_ff @(posedge root_clk or negedge rst_n) begin
      if (!rst_n) begin
        round_valid <= 1'b0;
        round_old   <= 1'b0;
        round_write <= 1'b0;
      end else begin
        round_valid <= readout_valid;
        round_old   <= entry_old | period_end;
        round_write <= readout_valid & entry_bin[0] & ~entry_error;
      end
    end

    emr_clock_gate u_round_gate (
      .clk         (root_clk),
      .enable      (readout_valid),
      .test_enable (scan_en),
      .gclk        (round_clk)
    );

    always_ff @(posedge round_clk or negedge rst_n) begin
      if (!rst_n) begin
        round_bin        <= '0;
        round_channel    <= '0;
        round_coil       <= '0;
        round_base_valid <= 1'b0;
        round_error      <= 1'b0;
        round_re         <= '0;
        round_im         <= '0;
      end else begin
        round_bin        <= entry_bin;
        round_channel    <= lane_channel;
        round_coil       <= lane_coil;
        round_base_valid <= base_valid[lane_coil];
        round_error      <= entry_error;
        round_re         <= round_state(lane_re);
        round_im         <= round_state(lane_im);
      end
    end

    assign lane_round_valid[lane] = round_valid;

    // LANE 1 DELAY

    logic        sub_valid;
    logic        sub_old;
    logic        sub_write;     // odd bin of a valid window: the SB_S word is written
    logic [2:0]  sub_bin;
    logic [3:0]  sub_channel;
    logic [5:0]  sub_coil;
    logic        sub_base_valid;
    logic        sub_error;
    logic [15:0] sub_re;
    logic [15:0] sub_im;

    if (lane == 0) begin : g_direct
      assign sub_valid      = round_valid;
      assign sub_old        = round_old;
      assign sub_write      = round_write;
      assign sub_bin        = round_bin;
      assign sub_channel    = round_channel;
      assign sub_coil       = round_coil;
      assign sub_base_valid = round_base_valid;
      assign sub_error      = round_error;
      assign sub_re         = round_re;
      assign sub_im         = round_im;
    end else begin : g_delayed
      logic delay_clk;

      always_ff @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
          sub_valid <= 1'b0;
          sub_old   <= 1'b0;
          sub_write <= 1'b0;
        end else begin
          sub_valid <= round_valid;
          sub_old   <= round_old | period_end;
          sub_write <= round_write;
        end
      end

      emr_clock_gate u_delay_gate (
        .clk         (root_clk),
        .enable      (round_valid),
        .test_enable (scan_en),
        .gclk        (delay_clk)
      );

      always_ff @(posedge delay_clk or negedge rst_n) begin
        if (!rst_n) begin
          sub_bin        <= '0;
          sub_channel    <= '0;
          sub_coil       <= '0;
          sub_base_valid <= 1'b0;
          sub_error      <= 1'b0;
          sub_re         <= '0;
          sub_im         <= '0;
        end else begin
          sub_bin        <= round_bin;
          sub_channel    <= round_channel;
          sub_coil       <= round_coil;
          sub_base_valid <= round_base_valid;
          sub_error      <= round_error;
          sub_re         <= round_re;
          sub_im         <= round_im;
        end
      end
    end

    assign lane_sub_valid[lane] = sub_valid;

    // BASELINE SUBTRACTION AND RAW MAGNITUDE

    logic        mag_valid;
    logic        mag_old;
    logic [2:0]  mag_bin;
    logic [15:0] mag_re;
    logic [15:0] mag_im;
    logic [15:0] mag_raw;
    logic [31:0] baseline_field;
    logic [15:0] baseline_re;
    logic [15:0] baseline_im;
    logic        sub_clk;

    assign baseline_field = sub_bin[0] ? baseline_hold : baseline_data[31:0];
    assign baseline_re    = sub_base_valid ? 16'(signed'(baseline_field[15:0]) >>> 4) : 16'd0;
    assign baseline_im    = sub_base_valid ? 16'(signed'(baseline_field[31:16]) >>> 4) : 16'd0;

    always_ff @(posedge root_clk or negedge rst_n) begin
      if (!rst_n) begin
        mag_valid <= 1'b0;
        mag_old   <= 1'b0;
      end else begin
        mag_valid <= sub_valid;
        mag_old   <= sub_old | period_end;
      end
    end

    emr_clock_gate u_sub_gate (
      .clk         (root_clk),
      .enable      (sub_valid),
      .test_enable (scan_en),
      .gclk        (sub_clk)
    );

    always_ff @(posedge sub_clk or negedge rst_n) begin
      if (!rst_n) begin
        mag_bin <= '0;
        mag_re  <= '0;
        mag_im  <= '0;
        mag_raw <= '0;
      end else begin
        mag_bin <= sub_bin;
        mag_re  <= subtract_saturated(sub_re, baseline_re);
        mag_im  <= subtract_saturated(sub_im, baseline_im);
        mag_raw <= magnitude(sub_re, sub_im);
      end
    end

    assign lane_mag_valid[lane] = mag_valid;

    // CHANNEL OF THE LAST BIN
    // Taken as the channel's last bin passes this stage and read by the
    // summary two cycles later, long before the next channel's last bin
    // arrives, so the channel and coil need not travel further down.

    logic [3:0]  last_channel;
    logic [5:0]  last_coil;
    logic        last_base_valid;
    logic        last_error;
    logic        last_clk;

    emr_clock_gate u_last_gate (
      .clk         (root_clk),
      .enable      (sub_valid & (sub_bin == 3'(BINS - 1))),
      .test_enable (scan_en),
      .gclk        (last_clk)
    );

    always_ff @(posedge last_clk or negedge rst_n) begin
      if (!rst_n) begin
        last_channel    <= '0;
        last_coil       <= '0;
        last_base_valid <= 1'b0;
        last_error      <= 1'b0;
      end else begin
        last_channel    <= sub_channel;
        last_coil       <= sub_coil;
        last_base_valid <= sub_base_valid;
        last_error      <= sub_error;
      end
    end

    assign lane_last_channel[lane]    = last_channel;
    assign lane_last_coil[lane]       = last_coil;
    assign lane_last_base_valid[lane] = last_base_valid;
    assign lane_last_error[lane]      = last_error;

    // SPECTRUM WORD
    // The even bin waits here, and the word is written with the odd bin.

    logic [31:0] spectrum_hold;
    logic        spectrum_hold_clk;

    emr_clock_gate u_spectrum_gate (
      .clk         (root_clk),
      .enable      (sub_valid & ~sub_bin[0]),
      .test_enable (scan_en),
      .gclk        (spectrum_hold_clk)
    );

    always_ff @(posedge spectrum_hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        spectrum_hold <= '0;
      end else begin
        spectrum_hold <= {sub_im, sub_re};
      end
    end

    assign lane_write[lane]   = sub_write;
    assign lane_address[lane] = {sub_coil, 2'(sub_bin >> 1)};
    assign lane_data[lane]    = {sub_im, sub_re, spectrum_hold};

    // CORRECTED MAGNITUDE

    logic        peak_valid;
    logic        peak_old;
    logic [2:0]  peak_bin;
    logic [15:0] peak_magnitude;
    logic [15:0] peak_raw;
    logic        mag_clk;

    always_ff @(posedge root_clk or negedge rst_n) begin
      if (!rst_n) begin
        peak_valid <= 1'b0;
        peak_old   <= 1'b0;
      end else begin
        peak_valid <= mag_valid;
        peak_old   <= mag_old | period_end;
      end
    end

    emr_clock_gate u_mag_gate (
      .clk         (root_clk),
      .enable      (mag_valid),
      .test_enable (scan_en),
      .gclk        (mag_clk)
    );

    always_ff @(posedge mag_clk or negedge rst_n) begin
      if (!rst_n) begin
        peak_bin       <= '0;
        peak_magnitude <= '0;
        peak_raw       <= '0;
      end else begin
        peak_bin       <= mag_bin;
        peak_magnitude <= magnitude(mag_re, mag_im);
        peak_raw       <= mag_raw;
      end
    end

    assign lane_peak_valid[lane] = peak_valid;
    assign lane_peak_old[lane]   = peak_old;

    // PEAK SELECT
    // Bin 0 restarts the search, and a later bin wins only when strictly larger.

    logic [15:0] best_magnitude;
    logic [15:0] best_raw;
    logic [2:0]  best_bin;
    logic        better;
    logic        best_clk;

    assign better = (peak_bin == 3'd0) | (peak_magnitude > best_magnitude);

    emr_clock_gate u_best_gate (
      .clk         (root_clk),
      .enable      (peak_valid & better),
      .test_enable (scan_en),
      .gclk        (best_clk)
    );

    always_ff @(posedge best_clk or negedge rst_n) begin
      if (!rst_n) begin
        best_magnitude <= '0;
        best_raw       <= '0;
        best_bin       <= '0;
      end else begin
        best_magnitude <= peak_magnitude;
        best_raw       <= peak_raw;
        best_bin       <= peak_bin;
      end
    end

    assign lane_final[lane]      = peak_valid & (peak_bin == 3'(BINS - 1));
    assign final_magnitude[lane] = better ? peak_magnitude : best_magnitude;
    assign final_raw[lane]       = better ? peak_raw : best_raw;
    assign final_bin[lane]       = better ? peak_bin : best_bin;

  end

  // SB_S WRITE

  assign spectrum_write   = lane_write[0] | lane_write[1];
  assign spectrum_address = lane_write[1] ? lane_address[1] : lane_address[0];
  assign spectrum_data    = lane_write[1] ? lane_data[1] : lane_data[0];

  // CHANNEL SUMMARY
  // One register serves both lanes, since lane 1 finishes a channel one cycle
  // after lane 0.

  logic        summary_valid;
  logic        summary_old;
  logic [3:0]  summary_channel;
  logic [5:0]  summary_coil;
  logic        summary_base_valid;
  logic        summary_error;
  logic [15:0] summary_magnitude;
  logic [15:0] summary_raw;
  logic [2:0]  summary_bin;
  logic        summary_clk;
  logic        summary_lane;

  assign summary_lane = lane_final[1];

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_valid <= 1'b0;
      summary_old   <= 1'b0;
    end else begin
      summary_valid <= lane_final[0] | lane_final[1];
      summary_old   <= (summary_lane ? lane_peak_old[1] : lane_peak_old[0]) | period_end;
    end
  end

  emr_clock_gate u_summary_gate (
    .clk         (root_clk),
    .enable      (lane_final[0] | lane_final[1]),
    .test_enable (scan_en),
    .gclk        (summary_clk)
  );

  always_ff @(posedge summary_clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_channel    <= '0;
      summary_coil       <= '0;
      summary_base_valid <= 1'b0;
      summary_error      <= 1'b0;
      summary_magnitude  <= '0;
      summary_raw        <= '0;
      summary_bin        <= '0;
    end else begin
      summary_channel    <= summary_lane ? lane_last_channel[1] : lane_last_channel[0];
      summary_coil       <= summary_lane ? lane_last_coil[1] : lane_last_coil[0];
      summary_base_valid <= summary_lane ? lane_last_base_valid[1] : lane_last_base_valid[0];
      summary_error      <= summary_lane ? lane_last_error[1] : lane_last_error[0];
      summary_magnitude  <= summary_lane ? final_magnitude[1] : final_magnitude[0];
      summary_raw        <= summary_lane ? final_raw[1] : final_raw[0];
      summary_bin        <= summary_lane ? final_bin[1] : final_bin[0];
    end
  end

  logic [11:0] summary_frame;
  logic [1:0]  summary_wpos;
  logic        summary_last;
  logic [1:0]  summary_mode;
  logic        summary_counts;

  assign summary_frame  = summary_old ? tail_frame : readout_frame;
  assign summary_wpos   = summary_old ? tail_wpos : readout_wpos;
  assign summary_last   = summary_old ? tail_last : readout_last;
  assign summary_mode   = summary_old ? tail_mode : readout_mode;
  assign summary_counts = summary_valid & ~summary_error;

  assign channel_write = summary_valid;
  assign channel_index = summary_channel;
  assign channel_data  = {2'd0, summary_wpos, summary_channel, summary_coil,
                          summary_error ? 3'd0 : summary_bin,
                          summary_error, summary_base_valid, 1'b0, summary_frame,
                          summary_error ? 16'd0 : summary_magnitude,
                          summary_error ? 16'd0 : summary_raw};

  // FRAME CONTEXT
  // The first valid window of a frame clears the context in phase 0 of its
  // pass. The frame-end work of the previous frame has ended long before,
  // because a valid window is at least 128 periods after the last readout.
  // The phase and window count are decoded a cycle early, since the clear
  // reaches about 200 flops. The error flag is only valid from phase 0 for
  // a window aborted in its first period, so it stays in the clear itself.

  logic        context_clear;
  logic        clear_due;
  logic        context_clk;
  logic [2:0]  window_count;
  logic        pass_done;
  logic        summary_axis_y;
  logic        replace_x;
  logic        replace_y;

  assign context_clear  = clear_due & ~readout_error;
  assign pass_done      = summary_valid & (summary_channel == 4'd15);
  assign summary_axis_y = (summary_coil >= 6'd40);
  assign replace_x      = summary_counts & summary_base_valid & ~summary_axis_y
                          & (~frame_x_found | (summary_magnitude > frame_x_magnitude));
  assign replace_y      = summary_counts & summary_base_valid & summary_axis_y
                          & (~frame_y_found | (summary_magnitude > frame_y_magnitude));

  emr_clock_gate u_context_gate (
    .clk         (root_clk),
    .enable      (context_clear | summary_counts),
    .test_enable (scan_en),
    .gclk        (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_measured    <= '0;
      frame_eligible    <= '0;
      frame_qualify     <= '0;
      frame_x_found     <= 1'b0;
      frame_x_magnitude <= '0;
      frame_x_coil      <= '0;
      frame_x_bin       <= '0;
      frame_y_found     <= 1'b0;
      frame_y_magnitude <= '0;
      frame_y_coil      <= '0;
      frame_y_bin       <= '0;
    end else if (context_clear) begin
      frame_measured    <= '0;
      frame_eligible    <= '0;
      frame_qualify     <= '0;
      frame_x_found     <= 1'b0;
      frame_y_found     <= 1'b0;
    end else begin
      frame_measured[summary_coil] <= 1'b1;
      frame_eligible[summary_coil] <= summary_base_valid;
      frame_qualify[summary_coil]  <= ({summary_magnitude, 1'b0} < {1'b0, threshold});
      if (replace_x) begin
        frame_x_found     <= 1'b1;
        frame_x_magnitude <= summary_magnitude;
        frame_x_coil      <= summary_coil;
        frame_x_bin       <= summary_bin;
      end
      if (replace_y) begin
        frame_y_found     <= 1'b1;
        frame_y_magnitude <= summary_magnitude;
        frame_y_coil      <= summary_coil;
        frame_y_bin       <= summary_bin;
      end
    end
  end

  // FRAME END

  logic frame_end_clk;

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end    <= 1'b0;
      window_count <= '0;
      clear_due    <= 1'b0;
    end else begin
      frame_end <= pass_done & summary_last;
      clear_due <= pass_start & (window_count == 3'd0);
      if (pass_done) begin
        window_count <= summary_last ? 3'd0 : window_count + {2'd0, ~summary_error};
      end
    end
  end

  emr_clock_gate u_frame_end_gate (
    .clk         (root_clk),
    .enable      (pass_done & summary_last),
    .test_enable (scan_en),
    .gclk        (frame_end_clk)
  );

  always_ff @(posedge frame_end_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end_number  <= '0;
      frame_end_mode    <= '0;
      frame_end_windows <= '0;
    end else begin
      frame_end_number  <= summary_frame;
      frame_end_mode    <= summary_mode;
      frame_end_windows <= window_count + {2'd0, ~summary_error};
    end
  end

  // BUSY

  logic pipeline_busy;

  assign pipeline_busy = lane_round_valid[0] | lane_round_valid[1] | lane_sub_valid[1]
                         | lane_mag_valid[0] | lane_mag_valid[1]
                         | lane_peak_valid[0] | lane_peak_valid[1] | summary_valid;
  assign pass_busy     = pass_period | readout_valid | pipeline_busy | frame_end
                         | baseline_read | read_delayed | hold_load;
  assign root_enable   = pass_start | pass_busy;

  // CLOCK GATE COVERING
  // Each check fails only on a known violation, so the unknown enables of a
  // four-state start pass. pass_period loads in every phase 63 but changes
  // only when it or next_readout is set, so only those loads are checked.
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

    assert ((state_known & u_tail_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("readout tail gate open under the closed root gate");
    assert ((state_known & u_request_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("readout request gate open under the closed root gate");
    assert ((state_known & u_baseline_hold_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("readout baseline hold gate open under the closed root gate");
    assert ((state_known & g_lane[1].g_delayed.u_delay_gate.enable
             & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("readout lane 1 delay gate open under the closed root gate");
    assert ((state_known & u_summary_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("readout summary gate open under the closed root gate");
    assert ((state_known & u_context_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("readout context gate open under the closed root gate");
    assert ((state_known & u_frame_end_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("readout frame end gate open under the closed root gate");

    assert ((state_known & period_end & (pass_period | next_readout)
             & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("pass_period load with the readout root gate closed");
    assert ((state_known & pass_done & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("window_count load with the readout root gate closed");
`endif
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_covering
    always @(posedge clk) begin
`ifndef SYNTHESIS
      logic reset_seen = 1'b0;
      logic state_known;

      state_known = reset_seen | ~rst_n;
      reset_seen <= state_known;

      assert ((state_known & g_lane[lane].u_round_gate.enable
               & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
        else $error("readout round gate open under the closed root gate, lane %0d", lane);
      assert ((state_known & g_lane[lane].u_sub_gate.enable
               & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
        else $error("readout sub gate open under the closed root gate, lane %0d", lane);
      assert ((state_known & g_lane[lane].u_last_gate.enable
               & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
        else $error("readout last gate open under the closed root gate, lane %0d", lane);
      assert ((state_known & g_lane[lane].u_spectrum_gate.enable
               & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
        else $error("readout spectrum gate open under the closed root gate, lane %0d", lane);
      assert ((state_known & g_lane[lane].u_mag_gate.enable
               & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
        else $error("readout mag gate open under the closed root gate, lane %0d", lane);
      assert ((state_known & g_lane[lane].u_best_gate.enable
               & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
        else $error("readout best gate open under the closed root gate, lane %0d", lane);
`endif
    end
  end

endmodule
