// Spectrum and baseline macro arbitration, baseline-valid bits and the frame-end work.
module emr_spectrum_store #(
  parameter int BINS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // READOUT
  input  logic        spectrum_write,
  input  logic [7:0]  spectrum_address,
  input  logic [63:0] spectrum_data,
  input  logic        baseline_read,
  input  logic [7:0]  baseline_address,
  output logic [63:0] baseline_data,
  input  logic        pass_busy,
  input  logic        frame_end,
  input  logic [11:0] frame_end_number,
  input  logic [1:0]  frame_end_mode,
  input  logic [2:0]  frame_end_windows,
  input  logic [63:0] frame_measured,
  input  logic [63:0] frame_eligible,
  input  logic [63:0] frame_qualify,
  input  logic        frame_x_found,
  input  logic [15:0] frame_x_magnitude,
  input  logic [5:0]  frame_x_coil,
  input  logic [2:0]  frame_x_bin,
  input  logic        frame_y_found,
  input  logic [15:0] frame_y_magnitude,
  input  logic [5:0]  frame_y_coil,
  input  logic [2:0]  frame_y_bin,

  // REGISTERS
  input  logic [15:0] threshold,
  input  logic [11:0] press_zero,
  input  logic        reload_request,
  input  logic        sb_request,
  input  logic        sb_macro,
  input  logic        sb_write,
  input  logic [7:0]  sb_address,
  input  logic        sb_half,
  input  logic [31:0] sb_wdata,
  input  logic [3:0]  sb_wstrb,
  output logic        sb_ack,
  output logic [31:0] sb_rdata,
  output logic [63:0] base_valid,
  output logic        frame_busy,
  output logic [11:0] frames_ended,
  output logic        frame_done,

  // RECORDS
  output logic        frame_write,
  output logic        frame_index,
  output logic [63:0] frame_data,

  // SB_S MACRO
  output logic        sbs_enable,
  output logic        sbs_clock_enable,
  output logic        sbs_write,
  output logic [7:0]  sbs_address,
  output logic [63:0] sbs_wdata,
  output logic [63:0] sbs_mask,
  input  logic [63:0] sbs_rdata,

  // SB_B MACRO
  output logic        sbb_enable,
  output logic        sbb_clock_enable,
  output logic        sbb_write,
  output logic [7:0]  sbb_address,
  output logic [63:0] sbb_wdata,
  output logic [63:0] sbb_mask,
  input  logic [63:0] sbb_rdata
);

  localparam int PAIRS = BINS / 2;
  localparam int QUEUE = 3;

  // value - (base >>> 4); the tracker and position saturate it to 16 bits
  function automatic logic [16:0] correct(input logic [15:0] value, input logic [15:0] base);
    return {value[15], value} - 17'(signed'(base) >>> 4);
  endfunction

  // First half of the baseline update, for one field: (16 S - B) >>> 6 with
  // its round-up bit (trunc instead of floor when negative), or sat16(16 S)
  // when loading.
  function automatic logic [16:0] baseline_step(input logic [15:0] spectrum, input logic [15:0] base,
                                                input logic load);
    logic [20:0] difference;
    if (load) begin
      if (spectrum[15:11] == 5'b00000 || spectrum[15:11] == 5'b11111) begin
        return {spectrum[11:0], 4'd0, 1'b0};
      end
      return {spectrum[15] ? 16'h8000 : 16'h7fff, 1'b0};
    end
    difference = {spectrum[15], spectrum, 4'd0} - {{5{base[15]}}, base};
    return {difference[20], difference[20:6], difference[20] & (difference[5:0] != 6'd0)};
  endfunction

  // Second half: sat16(B + step), with B taken as zero when loading
  function automatic logic [15:0] baseline_sum(input logic [15:0] base, input logic [16:0] step);
    logic [16:0] sum;
    sum = {base[15], base} + {step[16], step[16:1]} + {16'd0, step[0]};
    if (sum[16] == sum[15]) begin
      return sum[15:0];
    end
    return sum[16] ? 16'h8000 : 16'h7fff;
  endfunction

  // ROOT CLOCK GATE

  logic root_clk;
  logic root_enable;
  logic reload_pending;
  logic axi_busy;

  emr_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gclk        (root_clk)
  );

  // The readout's requests pass the store without a register, so a pass
  // alone does not open the branch.
  assign root_enable = frame_end | frame_busy | reload_request | reload_pending | sb_request | axi_busy;

  // FRAME-END STATE

  typedef enum logic [3:0] {
    IDLE,
    PRESENCE,
    TRACK_START,
    TRACK_READ,
    TRACK_WAIT,
    AXIS_START,
    AXIS_READ,
    AXIS_WAIT,
    RECORD_A,
    RECORD_B
  } front_state_t;

  front_state_t front_state;
  logic         back_active;
  logic [1:0]   queue_count;

  assign frame_busy = (queue_count != 2'd0) | (front_state != IDLE) | back_active;

  // Store reads of SB_S and SB_B, always in pairs at one address
  logic       front_read;
  logic [7:0] front_address;
  logic       back_read;
  logic [7:0] back_address;
  logic       back_write;
  logic [7:0] back_write_address;
  logic       back_upper_read;   // the pass's second SB_S read, for the upper half
  logic [63:0] back_word;
  logic       store_read;
  logic [7:0] store_address;

  assign store_read    = front_read | back_read;
  assign store_address = front_read ? front_address : back_address;

  // AXI ACCESS
  // SB_S is read in any cycle that the readout and the frame-end work leave
  // free. SB_B waits for the end of every readout pass and frame-end work.

  logic        grant_spectrum;
  logic        grant_baseline;
  logic        axi_read_issued;
  logic        axi_read_data;
  logic        axi_write_done;
  logic        ack_seen;
  logic [31:0] byte_mask;

  assign grant_spectrum = sb_request & ~sb_macro & ~axi_busy & ~spectrum_write & ~store_read & ~back_upper_read;
  assign grant_baseline = sb_request & sb_macro & ~axi_busy & ~pass_busy & ~frame_busy & ~reload_pending;
  assign byte_mask      = {{8{sb_wstrb[3]}}, {8{sb_wstrb[2]}}, {8{sb_wstrb[1]}}, {8{sb_wstrb[0]}}};

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_busy        <= 1'b0;
      axi_read_issued <= 1'b0;
      axi_read_data   <= 1'b0;
      axi_write_done  <= 1'b0;
      ack_seen        <= 1'b0;
    end else begin
      if (grant_spectrum | grant_baseline) begin
        axi_busy <= 1'b1;
      end else if (ack_seen) begin
        axi_busy <= 1'b0;
      end
      axi_read_issued <= (grant_spectrum | grant_baseline) & ~sb_write;
      axi_read_data   <= axi_read_issued;
      axi_write_done  <= (grant_spectrum | grant_baseline) & sb_write;
      ack_seen        <= sb_ack;
    end
  end

  // A write to SB_S is acknowledged without an access, as the window is read-only
  assign sb_ack   = axi_read_data | axi_write_done;
  assign sb_rdata = sb_macro ? (sb_half ? sbb_rdata[63:32] : sbb_rdata[31:0])
                             : (sb_half ? sbs_rdata[63:32] : sbs_rdata[31:0]);

  // SB_S PORT

  assign sbs_enable  = spectrum_write | store_read | back_upper_read | (grant_spectrum & ~sb_write);
  assign sbs_clock_enable = spectrum_write | store_read | back_upper_read | (sb_request & ~sb_macro);
  assign sbs_write   = spectrum_write;
  assign sbs_address = spectrum_write ? spectrum_address
                                      : ((store_read | back_upper_read) ? store_address : sb_address);
  assign sbs_wdata   = spectrum_data;
  assign sbs_mask    = '1;

  // SB_B PORT
  // Data and mask are chosen by the registered pass write alone, so no
  // arbitration logic stands in front of those macro pins.

  always_comb begin
    sbb_enable  = 1'b1;
    sbb_write   = 1'b0;
    sbb_address = sb_address;
    if (baseline_read) begin
      sbb_address = baseline_address;
    end else if (store_read) begin
      sbb_address = store_address;
    end else if (back_write) begin
      sbb_write   = 1'b1;
      sbb_address = back_write_address;
    end else if (grant_baseline) begin
      sbb_write   = sb_write;
    end else begin
      sbb_enable  = 1'b0;
    end
  end

  // Clock enable of the SB_B macro gate, from registers alone
  assign sbb_clock_enable = baseline_read | store_read | back_write | (sb_request & sb_macro);

  assign sbb_wdata = back_write ? back_word : {sb_wdata, sb_wdata};
  assign sbb_mask  = back_write ? '1 : (sb_half ? {byte_mask, 32'd0} : {32'd0, byte_mask});

  assign baseline_data = sbb_rdata;

  // BASELINE-VALID BITS
  // A reload waits for the readout and the frame-end work, so the valid bits
  // never change during a pass.

  logic       reload_go;
  logic       back_load_write;
  logic [5:0] back_write_coil;
  logic       valid_clk;

  assign reload_go       = reload_pending & ~frame_busy & ~pass_busy;
  assign back_write_coil = back_write_address[7:2];

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_pending <= 1'b0;
    end else if (reload_request) begin
      reload_pending <= 1'b1;
    end else if (reload_go) begin
      reload_pending <= 1'b0;
    end
  end

  emr_clock_gate u_valid_gate (
    .clk         (root_clk),
    .enable      (reload_go | (grant_baseline & sb_write) | back_load_write),
    .test_enable (scan_en),
    .gclk        (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_valid <= '0;
    end else if (reload_go) begin
      base_valid <= '0;
    end else begin
      if (grant_baseline & sb_write) begin
        base_valid[sb_address[7:2]] <= 1'b1;
      end
      if (back_load_write) begin
        base_valid[back_write_coil] <= 1'b1;
      end
    end
  end

  // FRAME-END QUEUE
  // A frame whose windows were all aborted can end while the work of the
  // frame before it still runs, because aborted windows read out within a
  // few periods of each other. Its entry waits here, and it needs only its
  // records, so it may go ahead while the baseline pass runs.

  logic [11:0] queue_number [QUEUE];
  logic [1:0]  queue_mode [QUEUE];
  logic [2:0]  queue_windows [QUEUE];
  logic        queue_pop;
  logic        queue_push;
  logic [1:0]  queue_slot;
  logic        queue_clk;

  assign queue_pop  = (front_state == IDLE) & (queue_count != 2'd0) & (~back_active | (queue_windows[0] == 3'd0));
  assign queue_push = frame_end & (queue_count != 2'(QUEUE) | queue_pop);
  assign queue_slot = queue_count - {1'b0, queue_pop};

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  emr_clock_gate u_queue_gate (
    .clk         (root_clk),
    .enable      (queue_push | queue_pop),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE; i++) begin
        queue_number[i]  <= '0;
        queue_mode[i]    <= '0;
        queue_windows[i] <= '0;
      end
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        if (queue_push & (2'(i) == queue_slot)) begin
          queue_number[i]  <= frame_end_number;
          queue_mode[i]    <= frame_end_mode;
          queue_windows[i] <= frame_end_windows;
        end else if (queue_pop & (i < QUEUE - 1)) begin
          queue_number[i]  <= queue_number[(i + 1) % QUEUE];
          queue_mode[i]    <= queue_mode[(i + 1) % QUEUE];
          queue_windows[i] <= queue_windows[(i + 1) % QUEUE];
        end
      end
    end
  end

  // PRESENCE
  // A frame without a valid window has no context of its own, so it is
  // judged empty whatever the readout still holds.

  logic [11:0] frame_number;
  logic [1:0]  frame_mode;
  logic [2:0]  frame_windows;
  logic        x_ok;
  logic        y_ok;
  logic        take_x;
  logic        any_coil;
  logic [15:0] strongest_magnitude;
  logic        present;
  logic [2:0]  peak_bin;
  logic [5:0]  strongest_coil;
  logic [15:0] peak_magnitude;
  logic        x_axis_ok;
  logic        y_axis_ok;
  logic [5:0]  x_center;
  logic [5:0]  y_center;
  logic        head_clk;
  logic        presence_clk;

  assign x_ok                = (frame_windows != 3'd0) & frame_x_found;
  assign y_ok                = (frame_windows != 3'd0) & frame_y_found;
  assign take_x              = x_ok & (~y_ok | (frame_x_magnitude >= frame_y_magnitude));
  assign any_coil            = x_ok | y_ok;
  assign strongest_magnitude = take_x ? frame_x_magnitude : frame_y_magnitude;

  emr_clock_gate u_head_gate (
    .clk         (root_clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number  <= '0;
      frame_mode    <= '0;
      frame_windows <= '0;
    end else begin
      frame_number  <= queue_number[0];
      frame_mode    <= queue_mode[0];
      frame_windows <= queue_windows[0];
    end
  end

  emr_clock_gate u_presence_gate (
    .clk         (root_clk),
    .enable      (front_state == PRESENCE),
    .test_enable (scan_en),
    .gclk        (presence_clk)
  );

  always_ff @(posedge presence_clk or negedge rst_n) begin
    if (!rst_n) begin
      present        <= 1'b0;
      peak_bin       <= '0;
      strongest_coil <= '0;
      peak_magnitude <= '0;
      x_axis_ok      <= 1'b0;
      y_axis_ok      <= 1'b0;
      x_center       <= '0;
      y_center       <= '0;
    end else begin
      present        <= any_coil & (strongest_magnitude >= threshold);
      peak_bin       <= ~any_coil ? 3'd0 : (take_x ? frame_x_bin : frame_y_bin);
      strongest_coil <= ~any_coil ? 6'd0 : (take_x ? frame_x_coil : frame_y_coil);
      peak_magnitude <= ~any_coil ? 16'd0 : strongest_magnitude;
      x_axis_ok      <= x_ok & (strongest_magnitude >= threshold);
      y_axis_ok      <= y_ok & (strongest_magnitude >= threshold);
      x_center       <= frame_x_coil;
      y_center       <= frame_y_coil - 6'd40;
    end
  end

  // COMPUTE BRANCH

  logic        compute_clk;
  logic        compute_enable;
  logic        tracker_start;
  logic        tracker_done;
  logic [7:0]  tracker_frac;
  logic [10:0] tracker_pressure;
  logic        position_start;
  logic        position_done;
  logic [15:0] position_value;
  logic [7:0]  tilt_value;
  logic        sample_valid;
  logic        sample_zero;
  logic        sample_tracker;
  logic [16:0] sample_re;
  logic [16:0] sample_im;
  logic        tracker_div_load;
  logic [34:0] tracker_div_divisor;
  logic        tracker_div_start;
  logic [41:0] tracker_div_dividend;
  logic        position_div_start;
  logic [41:0] position_div_dividend;
  logic [34:0] position_div_divisor;
  logic        div_done;
  logic [9:0]  div_quotient;
  logic [25:0] div_remainder;
  logic        div_exact_next;

  assign compute_enable = (front_state == TRACK_START) | (front_state == TRACK_READ) | (front_state == TRACK_WAIT)
                          | (front_state == AXIS_START) | (front_state == AXIS_READ) | (front_state == AXIS_WAIT)
                          | tracker_done | position_done;

  emr_clock_gate u_compute_gate (
    .clk         (clk),
    .enable      (compute_enable),
    .test_enable (scan_en),
    .gclk        (compute_clk)
  );

  emr_freq_tracker #(
    .BINS (BINS)
  ) u_tracker (
    .clk              (compute_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (tracker_start),
    .peak_bin         (peak_bin),
    .press_zero       (press_zero),
    .sample_valid     (sample_valid & sample_tracker),
    .sample_re        (sample_re),
    .sample_im        (sample_im),
    .div_load_divisor (tracker_div_load),
    .div_divisor      (tracker_div_divisor),
    .div_start        (tracker_div_start),
    .div_dividend     (tracker_div_dividend),
    .div_done         (div_done),
    .div_quotient     (div_quotient),
    .div_exact_next   (div_exact_next),
    .done             (tracker_done),
    .frac             (tracker_frac),
    .pressure         (tracker_pressure)
  );

  logic        axis_y;
  logic [5:0]  axis_center;

  assign axis_center = axis_y ? y_center : x_center;

  emr_position u_position (
    .clk            (compute_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (position_start),
    .center         (axis_center),
    .sample_valid   (sample_valid & ~sample_tracker),
    .sample_zero    (sample_zero),
    .sample_re      (sample_re),
    .sample_im      (sample_im),
    .div_start      (position_div_start),
    .div_dividend   (position_div_dividend),
    .div_divisor    (position_div_divisor),
    .div_done       (div_done),
    .div_quotient   (div_quotient),
    .div_remainder  (div_remainder),
    .div_exact_next (div_exact_next),
    .done           (position_done),
    .position       (position_value),
    .tilt           (tilt_value)
  );

  // The tracker has finished before the first axis starts, so a register
  // set with the axis work chooses the divider operands.
  logic axis_work;

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_work <= 1'b0;
    end else if (front_state == PRESENCE) begin
      axis_work <= 1'b0;
    end else if (front_state == AXIS_START) begin
      axis_work <= 1'b1;
    end
  end

  emr_divider u_divider (
    .clk          (compute_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load_divisor (tracker_div_load | position_div_start),
    .divisor      (axis_work ? position_div_divisor : tracker_div_divisor),
    .start        (tracker_div_start | position_div_start),
    .dividend     (axis_work ? position_div_dividend : tracker_div_dividend),
    .done         (div_done),
    .quotient     (div_quotient),
    .remainder    (div_remainder),
    .exact_next   (div_exact_next)
  );

  // FRONT READS
  // One word of SB_S and SB_B a cycle. The corrected value of the wanted bin
  // is registered four cycles after the request, and offsets that are off
  // the axis or not eligible pass through as zero samples without a read.
  // The baseline is subtracted when the coil's valid bit is set now, which
  // a reload after the readout may have cleared.

  logic [1:0]  read_count;
  logic [2:0]  sample_index;
  logic [2:0]  track_bin;
  logic [1:0]  offset_distance;
  logic        offset_left;
  logic [6:0]  axis_position;
  logic        on_axis;
  logic [5:0]  offset_coil;
  logic        offset_read;
  logic        request_valid;
  logic        request_read;
  logic [7:0]  request_address;
  logic        request_odd;
  logic        request_tracker;
  logic        front_valid;
  logic        front_odd;
  logic        front_tracker;
  logic        pipe_valid [2];
  logic        pipe_zero [2];
  logic        pipe_odd [2];
  logic        pipe_tracker [2];
  logic        pipe_base_valid [2];
  logic [31:0] spectrum_field;
  logic [31:0] baseline_field;
  logic        sample_clk;

  always_comb begin
    case (sample_index)
      3'd0, 3'd4: offset_distance = 2'd3;
      3'd1, 3'd5: offset_distance = 2'd2;
      3'd2, 3'd6: offset_distance = 2'd1;
      default:    offset_distance = 2'd0;
    endcase
  end

  assign offset_left   = (sample_index < 3'd3);
  assign axis_position = offset_left ? {1'b0, axis_center} - {5'd0, offset_distance}
                                     : {1'b0, axis_center} + {5'd0, offset_distance};
  assign on_axis       = ~axis_position[6] & (axis_position[5:0] < (axis_y ? 6'd24 : 6'd40));
  assign offset_coil   = axis_y ? axis_position[5:0] + 6'd40 : axis_position[5:0];
  assign offset_read   = on_axis & frame_eligible[offset_coil];
  assign track_bin     = peak_bin - 3'd1 + {1'b0, read_count};

  assign request_read    = (front_state == TRACK_READ) | ((front_state == AXIS_READ) & offset_read);
  assign request_address = (front_state == TRACK_READ) ? {strongest_coil, 2'(track_bin >> 1)}
                                                       : {offset_coil, 2'(peak_bin >> 1)};
  assign request_valid   = (front_state == TRACK_READ) | (front_state == AXIS_READ);
  assign request_odd     = (front_state == TRACK_READ) ? track_bin[0] : peak_bin[0];
  assign request_tracker = (front_state == TRACK_READ);

  // The request is registered before it reaches the macro pins, because the
  // eligibility look-up would not leave time for the macro's setup.

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        pipe_valid[i]   <= 1'b0;
        pipe_zero[i]    <= 1'b0;
        pipe_odd[i]     <= 1'b0;
        pipe_tracker[i] <= 1'b0;
        pipe_base_valid[i] <= 1'b0;
      end
      sample_valid    <= 1'b0;
      front_valid     <= 1'b0;
      front_read      <= 1'b0;
      front_address   <= '0;
      front_odd       <= 1'b0;
      front_tracker   <= 1'b0;
    end else begin
      front_valid     <= request_valid;
      front_read      <= request_read;
      front_address   <= request_address;
      front_odd       <= request_odd;
      front_tracker   <= request_tracker;
      pipe_valid[0]   <= front_valid;
      pipe_zero[0]    <= ~front_read;
      pipe_odd[0]     <= front_odd;
      pipe_tracker[0] <= front_tracker;
      pipe_base_valid[0] <= base_valid[front_address[7:2]];
      pipe_valid[1]   <= pipe_valid[0];
      pipe_zero[1]    <= pipe_zero[0];
      pipe_odd[1]     <= pipe_odd[0];
      pipe_tracker[1] <= pipe_tracker[0];
      pipe_base_valid[1] <= pipe_base_valid[0];
      sample_valid    <= pipe_valid[1];
    end
  end

  assign spectrum_field = pipe_odd[1] ? sbs_rdata[63:32] : sbs_rdata[31:0];
  assign baseline_field = ~pipe_base_valid[1] ? 32'd0 : (pipe_odd[1] ? sbb_rdata[63:32] : sbb_rdata[31:0]);

  emr_clock_gate u_sample_gate (
    .clk         (root_clk),
    .enable      (pipe_valid[1]),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_zero    <= 1'b0;
      sample_tracker <= 1'b0;
      sample_re      <= '0;
      sample_im      <= '0;
    end else begin
      sample_zero    <= pipe_zero[1];
      sample_tracker <= pipe_tracker[1];
      sample_re      <= correct(spectrum_field[15:0], baseline_field[15:0]);
      sample_im      <= correct(spectrum_field[31:16], baseline_field[31:16]);
    end
  end

  // FRONT SEQUENCE

  logic        edge_bin;
  logic        axis_ok;
  logic        back_start;
  logic [15:0] position_x;
  logic [7:0]  tilt_x;
  logic [15:0] position_y;
  logic [7:0]  tilt_y;
  logic        axis_result_clk;

  assign edge_bin       = (peak_bin == 3'd0) | (peak_bin == 3'(BINS - 1));
  assign axis_ok        = axis_y ? y_axis_ok : x_axis_ok;
  assign tracker_start  = (front_state == TRACK_START);
  assign position_start = (front_state == AXIS_START) & axis_ok;
  assign back_start     = (front_state == RECORD_B) & (frame_windows != 3'd0);

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_state  <= IDLE;
      read_count   <= '0;
      sample_index <= '0;
      axis_y       <= 1'b0;
    end else begin
      case (front_state)
        IDLE: begin
          if (queue_pop) begin
            front_state <= PRESENCE;
          end
        end
        PRESENCE: begin
          if (any_coil & (strongest_magnitude >= threshold)) begin
            front_state <= TRACK_START;
          end else begin
            front_state <= RECORD_A;
          end
        end
        TRACK_START: begin
          read_count  <= '0;
          if (edge_bin) begin
            front_state <= TRACK_WAIT;
          end else begin
            front_state <= TRACK_READ;
          end
        end
        TRACK_READ: begin
          read_count <= read_count + 2'd1;
          if (read_count == 2'd2) begin
            front_state <= TRACK_WAIT;
          end
        end
        TRACK_WAIT: begin
          axis_y <= 1'b0;
          if (tracker_done) begin
            front_state <= AXIS_START;
          end
        end
        AXIS_START: begin
          sample_index <= '0;
          if (axis_ok) begin
            front_state <= AXIS_READ;
          end else if (axis_y) begin
            front_state <= RECORD_A;
          end else begin
            axis_y <= 1'b1;
          end
        end
        AXIS_READ: begin
          sample_index <= sample_index + 3'd1;
          if (sample_index == 3'd6) begin
            front_state <= AXIS_WAIT;
          end
        end
        AXIS_WAIT: begin
          if (position_done) begin
            axis_y      <= 1'b1;
            if (axis_y) begin
              front_state <= RECORD_A;
            end else begin
              front_state <= AXIS_START;
            end
          end
        end
        RECORD_A: begin
          front_state <= RECORD_B;
        end
        default: begin
          front_state <= IDLE;
        end
      endcase
    end
  end

  emr_clock_gate u_axis_result_gate (
    .clk         (root_clk),
    .enable      (front_state == PRESENCE | (front_state == AXIS_WAIT & position_done)),
    .test_enable (scan_en),
    .gclk        (axis_result_clk)
  );

  always_ff @(posedge axis_result_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_x <= '0;
      tilt_x     <= '0;
      position_y <= '0;
      tilt_y     <= '0;
    end else if (front_state == PRESENCE) begin
      position_x <= '0;
      tilt_x     <= '0;
      position_y <= '0;
      tilt_y     <= '0;
    end else if (axis_y) begin
      position_y <= position_value;
      tilt_y     <= tilt_value;
    end else begin
      position_x <= position_value;
      tilt_x     <= tilt_value;
    end
  end

  // FRAME RECORDS

  logic [7:0]  record_frac;
  logic [10:0] record_pressure;
  logic        count_clk;

  assign record_frac     = present ? tracker_frac : 8'd0;
  assign record_pressure = present ? tracker_pressure : 11'd0;

  assign frame_write = (front_state == RECORD_A) | (front_state == RECORD_B);
  assign frame_index = (front_state == RECORD_B);
  assign frame_done  = (front_state == RECORD_A);
  assign frame_data  = (front_state == RECORD_B)
                       ? {2'd2, frame_number, position_x, position_y, tilt_x, tilt_y, x_axis_ok, y_axis_ok}
                       : {2'd1, frame_number, present, peak_bin, record_frac, record_pressure,
                          strongest_coil, peak_magnitude, frame_windows, frame_mode};

  emr_clock_gate u_count_gate (
    .clk         (root_clk),
    .enable      (frame_done),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_ended <= '0;
    end else begin
      frames_ended <= frames_ended + 12'd1;
    end
  end

  // BASELINE PASS
  // Coils are visited in order, and a word of a visited coil is chosen in
  // phase 0 of a three-cycle pass period. SB_B and SB_S are read in phase 1
  // and SB_S again in phase 2, for the upper half, because an AXI read may
  // replace the SB_S read data in the meantime. Each half of the word is
  // updated in two cycles, two fields at a time, and the word is written
  // back five cycles after its first read, in a phase 0, so no SB_B read of
  // a later word meets it.

  logic [6:0]  back_coil;
  logic [1:0]  back_pair;
  logic [1:0]  back_phase;
  logic        back_present;
  logic        back_primed;
  logic [5:0]  look_coil;
  logic        look_visit;
  logic        look_load;
  logic        coil_visit;
  logic        coil_unloaded;
  logic        coil_load;
  logic        word_load;
  logic        back_take;
  logic        back_advance;
  logic        back_request_load;   // load flag of the word being read
  logic        back_stepping;
  logic        back_last_pair;
  logic        back_valid [4];      // 2 to 5 cycles after the choice
  logic        back_write_load;     // load flag of the word being updated and written
  logic [5:0]  back_coil_index;
  logic        back_clk;
  logic        back_request_clk;
  logic        back_write_clk;

  // The visit and load decisions of the next coil are looked up a cycle
  // ahead, so the 64-way selects stay out of the coil stepping loop. The bits
  // that they read do not change for coils that the pass has not reached.
  assign look_visit      = frame_measured[look_coil]
                           & ((base_valid[look_coil] & ~back_present)
                              | (~base_valid[look_coil] & frame_qualify[look_coil]));
  assign look_load       = ~base_valid[look_coil];
  assign back_coil_index = back_coil[5:0];
  assign back_stepping   = back_active & back_primed & ~back_coil[6];
  assign back_last_pair  = (back_pair == 2'(PAIRS - 1));
  assign word_load       = (back_pair == 2'd0) ? coil_unloaded : coil_load;
  assign back_take       = back_stepping & (back_phase == 2'd0) & ((back_pair != 2'd0) | coil_visit);
  assign back_advance    = back_stepping & (((back_pair == 2'd0) & ~coil_visit) | (back_take & back_last_pair));
  assign back_upper_read = back_valid[0];
  assign back_load_write = back_write & back_write_load;

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_active <= 1'b0;
      back_phase  <= '0;
      for (int i = 0; i < 4; i++) begin
        back_valid[i] <= 1'b0;
      end
      back_write  <= 1'b0;
      back_read   <= 1'b0;
    end else begin
      if (back_start) begin
        back_active <= 1'b1;
      end else if (back_coil[6] & ~back_read & ~back_valid[0] & ~back_valid[1] & ~back_valid[2] & ~back_valid[3]
                   & ~back_write) begin
        back_active <= 1'b0;
      end
      back_phase    <= (~back_active | (back_phase == 2'd2)) ? 2'd0 : back_phase + 2'd1;
      back_read     <= back_take;
      back_valid[0] <= back_read;
      back_valid[1] <= back_valid[0];
      back_valid[2] <= back_valid[1];
      back_valid[3] <= back_valid[2];
      back_write    <= back_valid[3];
    end
  end

  emr_clock_gate u_back_gate (
    .clk         (root_clk),
    .enable      (back_start | (back_active & ~back_coil[6])),
    .test_enable (scan_en),
    .gclk        (back_clk)
  );

  // The first cycle after the start only looks up coil 0.
  always_ff @(posedge back_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_coil     <= '0;
      back_pair     <= '0;
      back_present  <= 1'b0;
      back_primed   <= 1'b0;
      look_coil     <= '0;
      coil_visit    <= 1'b0;
      coil_unloaded <= 1'b0;
      coil_load     <= 1'b0;
    end else if (back_start) begin
      back_coil     <= '0;
      back_pair     <= '0;
      back_present  <= present;
      back_primed   <= 1'b0;
      look_coil     <= '0;
    end else begin
      back_primed <= 1'b1;
      if (~back_primed | back_advance) begin
        coil_visit    <= look_visit;
        coil_unloaded <= look_load;
        look_coil     <= look_coil + 6'd1;
      end
      if (back_advance) begin
        back_coil <= back_coil + 7'd1;
      end
      if (back_take) begin
        coil_load <= word_load;
        back_pair <= back_last_pair ? 2'd0 : back_pair + 2'd1;
      end
    end
  end

  // The read address and load flag hold for three cycles, then move to the
  // write stage, which holds them until the word is written.

  emr_clock_gate u_back_request_gate (
    .clk         (root_clk),
    .enable      (back_take),
    .test_enable (scan_en),
    .gclk        (back_request_clk)
  );

  always_ff @(posedge back_request_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_address      <= '0;
      back_request_load <= 1'b0;
    end else begin
      back_address      <= {back_coil_index, back_pair};
      back_request_load <= word_load;
    end
  end

  emr_clock_gate u_back_write_gate (
    .clk         (root_clk),
    .enable      (back_valid[1]),
    .test_enable (scan_en),
    .gclk        (back_write_clk)
  );

  always_ff @(posedge back_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_write_address <= '0;
      back_write_load    <= 1'b0;
    end else begin
      back_write_address <= back_address;
      back_write_load    <= back_request_load;
    end
  end

  // WORD UPDATE
  // Lower half: step in back_valid[1], sum in back_valid[2]. Upper half: step
  // in back_valid[2], from the second SB_S read, and sum in back_valid[3].

  logic        step_upper;
  logic        sum_upper;
  logic [31:0] step_spectrum;
  logic [31:0] step_base;
  logic        step_load;
  logic [33:0] back_step;
  logic [31:0] sum_base;
  logic [31:0] word_low;
  logic [31:0] word_high;
  logic        step_clk;
  logic        word_low_clk;
  logic        word_high_clk;

  assign step_upper    = back_valid[2];
  assign sum_upper     = back_valid[3];
  assign step_spectrum = step_upper ? sbs_rdata[63:32] : sbs_rdata[31:0];
  assign step_base     = step_upper ? sbb_rdata[63:32] : sbb_rdata[31:0];
  assign step_load     = step_upper ? back_write_load : back_request_load;
  assign sum_base      = back_write_load ? 32'd0 : (sum_upper ? sbb_rdata[63:32] : sbb_rdata[31:0]);

  emr_clock_gate u_step_gate (
    .clk         (root_clk),
    .enable      (back_valid[1] | back_valid[2]),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_step <= '0;
    end else begin
      for (int field = 0; field < 2; field++) begin
        back_step[17*field +: 17] <= baseline_step(step_spectrum[16*field +: 16], step_base[16*field +: 16],
                                                   step_load);
      end
    end
  end

  emr_clock_gate u_word_low_gate (
    .clk         (root_clk),
    .enable      (back_valid[2]),
    .test_enable (scan_en),
    .gclk        (word_low_clk)
  );

  emr_clock_gate u_word_high_gate (
    .clk         (root_clk),
    .enable      (back_valid[3]),
    .test_enable (scan_en),
    .gclk        (word_high_clk)
  );

  always_ff @(posedge word_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_low <= '0;
    end else begin
      for (int field = 0; field < 2; field++) begin
        word_low[16*field +: 16] <= baseline_sum(sum_base[16*field +: 16], back_step[17*field +: 17]);
      end
    end
  end

  always_ff @(posedge word_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_high <= '0;
    end else begin
      for (int field = 0; field < 2; field++) begin
        word_high[16*field +: 16] <= baseline_sum(sum_base[16*field +: 16], back_step[17*field +: 17]);
      end
    end
  end

  assign back_word = {word_high, word_low};

  // CLOCK GATE COVERING
  // Each check fails only on a known violation, so the unknown enables of a
  // four-state start pass. The tracker, position unit and divider run on
  // compute_clk, so their gates are checked here against u_compute_gate. The
  // load enables of their sample counts and divider steps are terms of their
  // own gates' enables, so the gate checks cover them.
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

    assert ((state_known & u_valid_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("store valid gate open under the closed root gate");
    assert ((state_known & u_queue_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("store queue gate open under the closed root gate");
    assert ((state_known & u_head_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("store head gate open under the closed root gate");
    assert ((state_known & u_presence_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("store presence gate open under the closed root gate");
    assert ((state_known & u_sample_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("store sample gate open under the closed root gate");
    assert ((state_known & u_axis_result_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("store axis_result gate open under the closed root gate");
    assert ((state_known & u_count_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("store count gate open under the closed root gate");
    assert ((state_known & u_back_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("store back gate open under the closed root gate");
    assert ((state_known & u_back_request_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("store back_request gate open under the closed root gate");
    assert ((state_known & u_back_write_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("store back_write gate open under the closed root gate");
    assert ((state_known & u_step_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("store step gate open under the closed root gate");
    assert ((state_known & u_word_low_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("store word_low gate open under the closed root gate");
    assert ((state_known & u_word_high_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("store word_high gate open under the closed root gate");

    assert ((state_known & (grant_spectrum | grant_baseline | ack_seen)
             & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("AXI access load with the store root gate closed");
    assert ((state_known & (reload_request | reload_go) & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("reload_pending load with the store root gate closed");
    assert ((state_known & ((front_state != IDLE) | queue_pop | back_active)
             & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("frame-end state load with the store root gate closed");

    // Compute branch
    assert ((state_known & u_tracker.u_operand_gate.enable
             & ~(u_compute_gate.enable | u_compute_gate.test_enable)) !== 1'b1)
      else $error("tracker operand gate open under the closed compute gate");
    assert ((state_known & u_tracker.u_mac_gate.enable
             & ~(u_compute_gate.enable | u_compute_gate.test_enable)) !== 1'b1)
      else $error("tracker mac gate open under the closed compute gate");
    assert ((state_known & u_tracker.u_frac_gate.enable
             & ~(u_compute_gate.enable | u_compute_gate.test_enable)) !== 1'b1)
      else $error("tracker frac gate open under the closed compute gate");
    assert ((state_known & u_tracker.u_pressure_gate.enable
             & ~(u_compute_gate.enable | u_compute_gate.test_enable)) !== 1'b1)
      else $error("tracker pressure gate open under the closed compute gate");
    assert ((state_known & u_position.u_absolute_gate.enable
             & ~(u_compute_gate.enable | u_compute_gate.test_enable)) !== 1'b1)
      else $error("position absolute gate open under the closed compute gate");
    assert ((state_known & u_position.u_magnitude_gate.enable
             & ~(u_compute_gate.enable | u_compute_gate.test_enable)) !== 1'b1)
      else $error("position magnitude gate open under the closed compute gate");
    assert ((state_known & u_position.u_scale_gate.enable
             & ~(u_compute_gate.enable | u_compute_gate.test_enable)) !== 1'b1)
      else $error("position scale gate open under the closed compute gate");
    assert ((state_known & u_position.u_weighted_gate.enable
             & ~(u_compute_gate.enable | u_compute_gate.test_enable)) !== 1'b1)
      else $error("position weighted gate open under the closed compute gate");
    assert ((state_known & u_position.u_sum_gate.enable
             & ~(u_compute_gate.enable | u_compute_gate.test_enable)) !== 1'b1)
      else $error("position sum gate open under the closed compute gate");
    assert ((state_known & u_position.u_moment_gate.enable
             & ~(u_compute_gate.enable | u_compute_gate.test_enable)) !== 1'b1)
      else $error("position moment gate open under the closed compute gate");
    assert ((state_known & u_position.u_result_gate.enable
             & ~(u_compute_gate.enable | u_compute_gate.test_enable)) !== 1'b1)
      else $error("position result gate open under the closed compute gate");
    assert ((state_known & u_divider.u_data_gate.enable
             & ~(u_compute_gate.enable | u_compute_gate.test_enable)) !== 1'b1)
      else $error("divider data gate open under the closed compute gate");
    assert ((state_known & u_divider.u_divisor_gate.enable
             & ~(u_compute_gate.enable | u_compute_gate.test_enable)) !== 1'b1)
      else $error("divider divisor gate open under the closed compute gate");
    assert ((state_known & u_divider.u_exact_gate.enable
             & ~(u_compute_gate.enable | u_compute_gate.test_enable)) !== 1'b1)
      else $error("divider exact gate open under the closed compute gate");
`endif
  end

endmodule
