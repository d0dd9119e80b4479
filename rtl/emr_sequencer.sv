// Sample timer, slot and frame schedule, and the control of the next sample period.
module emr_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // INGRESS
  input  logic         strobe_q,

  // SHADOW SET FROM THE REGISTERS
  input  logic [1:0]   shadow_mode,
  input  logic [2:0]   shadow_duty,          // DUTY - 1
  input  logic [1:0]   shadow_frame_length,  // FRAME_LEN - 1
  input  logic [7:0]   shadow_burst,
  input  logic [7:0]   shadow_settle,
  input  logic [7:0]   shadow_guard,
  input  logic [5:0]   shadow_tx_coil,
  input  logic [7:0]   shadow_tx_half,
  input  logic [127:0] shadow_coil_list,     // window w in bits 32w+31:32w
  input  logic         apply_pending,

  // EVENTS AND STATUS TO THE REGISTERS
  output logic         commit_event,
  output logic         strobe_error_event,
  output logic [1:0]   active_mode,
  output logic         resync,

  // ENGINE
  output logic [5:0]   phase,
  output logic         next_update,
  output logic [6:0]   next_pos,
  output logic         next_fresh,
  output logic         next_bank,
  output logic         next_readout,
  output logic         next_readout_bank,

  // FRONT END OUTPUTS, ONE CYCLE AHEAD
  output logic [31:0]  fe_coil_sel_next,
  output logic         fe_tx_en_next,
  output logic         fe_tx_drive_next,
  output logic [5:0]   fe_tx_coil_next,
  output logic         fe_rx_window_next,
  output logic         fe_hold,              // keep the outputs, a slot was withdrawn

  // WINDOW CONTEXT TO THE READOUT
  output logic [31:0]  readout_coil_sel,
  output logic [11:0]  readout_frame,
  output logic [1:0]   readout_wpos,
  output logic         readout_last,
  output logic         readout_error,
  output logic [1:0]   readout_mode
);

  localparam logic [1:0] MODE_STOP   = 2'd0;
  localparam logic [1:0] MODE_COARSE = 2'd1;
  localparam logic [1:0] MODE_FINE   = 2'd3;

  // Segment of the described period
  localparam logic [2:0] SEG_IDLE    = 3'd0;  // stop mode
  localparam logic [2:0] SEG_BURST   = 3'd1;
  localparam logic [2:0] SEG_SETTLE  = 3'd2;
  localparam logic [2:0] SEG_WINDOW  = 3'd3;
  localparam logic [2:0] SEG_GUARD   = 3'd4;
  localparam logic [2:0] SEG_DRAIN   = 3'd5;  // readout of an aborted window
  localparam logic [2:0] SEG_RESYNC  = 3'd6;  // waiting for a strobe
  localparam logic [2:0] SEG_ALIGNED = 3'd7;  // idle period started by a strobe in resync

  // SAMPLE TIMER

  // The period state below describes the current period up to phase 62 and
  // the next period from phase 63 on, so the next-period control and the
  // context are plain register outputs that change only after phase 62.
  logic [2:0]  segment;
  logic [7:0]  count;           // periods into the segment, window position p
  logic        readout_on;      // the described period runs a readout pass
  logic        idle_ending;     // the period that ends in phase 63 can be aligned

  logic        alignable;
  logic        align_now;
  logic        advance;

  assign align_now = strobe_q & alignable;
  assign advance   = (phase == 6'd62) & ~align_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 6'd0;
    end else if (align_now) begin
      phase <= 6'd1;
    end else begin
      phase <= phase + 6'd1;
    end
  end

  // ACTIVE SET

  logic [1:0]   mode;
  logic [2:0]   duty;
  logic [1:0]   frame_length;
  logic [7:0]   burst;
  logic [7:0]   settle;
  logic [7:0]   guard;
  logic [5:0]   tx_coil;
  logic [7:0]   tx_half;
  logic [127:0] coil_list;

  logic         commit;
  logic         active_clk;

  emr_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode         <= MODE_STOP;
      duty         <= 3'd0;
      frame_length <= 2'd0;
      burst        <= 8'd0;
      settle       <= 8'd0;
      guard        <= 8'd0;
      tx_coil      <= 6'd0;
      tx_half      <= 8'h80;
      coil_list    <= 128'd0;
    end else begin
      mode         <= shadow_mode;
      duty         <= shadow_duty;
      frame_length <= shadow_frame_length;
      burst        <= shadow_burst;
      settle       <= shadow_settle;
      guard        <= shadow_guard;
      tx_coil      <= shadow_tx_coil;
      tx_half      <= shadow_tx_half;
      coil_list    <= shadow_coil_list;
    end
  end

  assign active_mode = mode;

  // ALIGNMENT
  // In phase 63 a strobe still falls in the ending period, while the period
  // state already describes the next one, so it is judged on idle_ending.
  // Such a strobe in the last idle period before the first slot withdraws
  // the slot that the state describes. The engine's control is masked and the
  // front-end outputs hold in that cycle, and the slot's bookkeeping is taken
  // back from the slot context.
  logic idle_described;         // the described period can be aligned
  logic idle_running;           // so can the period that the timer is in
  logic slot_withdrawn;

  assign idle_described = (segment == SEG_RESYNC)
                        | ((segment == SEG_IDLE) & ~readout_on)
                        | ((segment == SEG_ALIGNED) & (mode == MODE_STOP));
  assign idle_running   = (phase != 6'd63) | idle_ending;
  assign alignable      = (phase == 6'd63) ? idle_ending : idle_described;
  assign slot_withdrawn = align_now & ~idle_described;

  // SLOT AND FRAME STATE

  logic [2:0]  slot_index;      // slot count modulo DUTY
  logic        slot_active;
  logic        slot_live;       // slot_active unless withdrawn
  logic [31:0] slot_select;
  logic [11:0] slot_frame;
  logic [1:0]  slot_wpos;
  logic        slot_last;
  logic [1:0]  slot_mode;
  logic        slot_fresh;
  logic        slot_bank;

  logic [11:0] frame_number;    // frame of the next window
  logic        frame_step;      // a window that ends its frame has just started
  logic [1:0]  frame_wpos;      // position of the next window in its frame
  logic        window_parity;   // bank of the next window
  logic        fresh_pending;
  logic        restart;         // a commit restarts the slot count
  logic        resync_frame_end;

  assign slot_live = slot_active & ~slot_withdrawn;

  // Strobe check, sticky for the described period
  logic        error_flag;
  logic        error_now;
  logic        window_error;

  assign error_now    = next_update & ~error_flag & (strobe_q ^ (phase == 6'd0));
  assign window_error = error_flag | error_now;

  // NEXT SLOT

  logic [2:0]  start_duty;
  logic [2:0]  start_index;
  logic        start_active;
  logic [1:0]  start_last_wpos;
  logic [31:0] start_select;
  logic [2:0]  start_segment;

  assign start_duty      = (mode == MODE_FINE) ? 3'd0 : duty;
  assign start_index     = (restart | (slot_index == start_duty)) ? 3'd0 : slot_index + 3'd1;
  assign start_active    = (start_index == 3'd0);
  assign start_last_wpos = (mode == MODE_COARSE) ? 2'd3 : frame_length;
  assign start_select    = (mode == MODE_COARSE) ? {16{frame_wpos}} : coil_list[32 * frame_wpos +: 32];

  always_comb begin
    if (burst != 8'd0) begin
      start_segment = SEG_BURST;
    end else if (settle != 8'd0) begin
      start_segment = SEG_SETTLE;
    end else begin
      start_segment = SEG_WINDOW;
    end
  end

  // SEGMENT ENDS
  // The period state changes only at the end of phase 62 and the active set
  // only at a commit (phase 0, or an aligning strobe, after which the timer
  // reads 1). These compares are registered in phases 63 and 1, so they are
  // up to date whenever the period advance or a commit instant reads them.
  logic burst_done;             // count == BURST - 1
  logic settle_done;            // count == SETTLE - 1
  logic guard_done;             // count == GUARD - 1
  logic window_done;            // count == 127
  logic start_last;             // the next window ends its frame
  logic done_clk;

  emr_clock_gate u_done_gate (
    .clk         (clk),
    .enable      ((phase == 6'd63) | (phase == 6'd1)),
    .test_enable (scan_en),
    .gclk        (done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_done  <= 1'b0;
      settle_done <= 1'b0;
      guard_done  <= 1'b0;
      window_done <= 1'b0;
      start_last  <= 1'b1;
    end else begin
      burst_done  <= count == burst - 8'd1;
      settle_done <= count == settle - 8'd1;
      guard_done  <= count == guard - 8'd1;
      window_done <= count == 8'd127;
      start_last  <= frame_wpos == start_last_wpos;
    end
  end

  // PERIOD ADVANCE
  // A commit at phase 0 of a slot's last period loads the new GUARD before
  // this period ends, so the slot end must not be judged against it again.

  logic [2:0]  segment_next;
  logic [7:0]  count_next;
  logic        slot_start;
  logic        window_end;
  logic        window_abort;

  assign window_abort = (segment == SEG_WINDOW) & slot_active & window_error;
  assign window_end   = (segment == SEG_WINDOW) & slot_active & window_done;

  always_comb begin
    segment_next = segment;
    count_next   = 8'd0;
    slot_start   = 1'b0;
    case (segment)
      SEG_IDLE: begin
        slot_start = (mode != MODE_STOP);
      end
      SEG_BURST: begin
        if (burst_done) begin
          segment_next = (settle != 8'd0) ? SEG_SETTLE : SEG_WINDOW;
        end else begin
          count_next   = count + 8'd1;
        end
      end
      SEG_SETTLE: begin
        if (settle_done) begin
          segment_next = SEG_WINDOW;
        end else begin
          count_next   = count + 8'd1;
        end
      end
      SEG_WINDOW: begin
        if (window_abort) begin
          segment_next = SEG_DRAIN;
        end else if (window_done) begin
          if ((guard != 8'd0) & ~restart) begin
            segment_next = SEG_GUARD;
          end else begin
            slot_start = 1'b1;
          end
        end else begin
          count_next   = count + 8'd1;
        end
      end
      SEG_GUARD: begin
        slot_start = guard_done | restart;
        count_next = count + 8'd1;
      end
      SEG_DRAIN: begin
        segment_next = SEG_RESYNC;
      end
      SEG_RESYNC: begin
        segment_next = SEG_RESYNC;
      end
      default: begin
        slot_start = 1'b1;
      end
    endcase
    if (slot_start) begin
      segment_next = (mode == MODE_STOP) ? SEG_IDLE : start_segment;
      count_next   = 8'd0;
    end
  end

  logic window_start;

  assign window_start = advance & slot_start & (mode != MODE_STOP) & start_active;

  // COMMIT

  logic slot_final;
  logic commit_instant;

  assign slot_final = slot_active & slot_last
                    & (((segment == SEG_GUARD) & guard_done)
                    |  ((segment == SEG_WINDOW) & window_done & (guard == 8'd0)));

  assign commit_instant = ((segment == SEG_IDLE) & (phase == 6'd0))
                        | ((segment != SEG_RESYNC) & align_now)
                        | ((segment == SEG_WINDOW | segment == SEG_GUARD) & (phase == 6'd0) & slot_final)
                        | ((segment == SEG_RESYNC) & align_now & resync_frame_end);
  assign commit         = commit_instant & apply_pending;
  assign commit_event   = commit;

  // PERIOD STATE

  logic state_clk;

  emr_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (advance | align_now | commit | error_now | frame_step),
    .test_enable (scan_en),
    .gclk        (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment          <= SEG_IDLE;
      count            <= 8'd0;
      readout_on       <= 1'b0;
      idle_ending      <= 1'b1;
      slot_index       <= 3'd0;
      slot_active      <= 1'b0;
      frame_step       <= 1'b0;
      frame_wpos       <= 2'd0;
      window_parity    <= 1'b0;
      fresh_pending    <= 1'b1;
      restart          <= 1'b1;
      resync_frame_end <= 1'b0;
      error_flag       <= 1'b0;
    end else begin
      frame_step <= window_start & start_last;
      if (error_now) begin
        error_flag <= 1'b1;
      end
      if (commit) begin
        restart <= 1'b1;
      end
      // A strobe that aligns in resync starts the one idle period before the
      // next slot. In stop mode and before the first slot the period stays
      // idle, so a later strobe can align the timer again.
      if (align_now) begin
        segment <= (segment == SEG_RESYNC) ? SEG_ALIGNED : SEG_IDLE;
        if (slot_withdrawn) begin
          slot_active   <= 1'b0;
          restart       <= 1'b1;
          window_parity <= slot_bank;
          fresh_pending <= slot_fresh;
          frame_wpos    <= slot_wpos;
        end
      end else if (advance) begin
        segment     <= segment_next;
        count       <= count_next;
        readout_on  <= window_end | window_abort;
        idle_ending <= idle_described;
        error_flag  <= 1'b0;
        if (window_abort) begin
          fresh_pending    <= 1'b1;
          resync_frame_end <= slot_last;
        end
        if (slot_start) begin
          slot_index  <= start_index;
          slot_active <= start_active & (mode != MODE_STOP);
          restart     <= 1'b0;
        end
        if (window_start) begin
          window_parity <= ~window_parity;
          fresh_pending <= 1'b0;
          if (start_last) begin
            frame_wpos <= 2'd0;
          end else begin
            frame_wpos <= frame_wpos + 2'd1;
          end
        end
      end
    end
  end

  // FRAME NUMBER
  // The number steps in the cycle after the start of a frame's last window,
  // which keeps its incrementer off the period advance. It is read only at
  // the next window start.
  logic frame_clk;

  emr_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_step),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= 12'd0;
    end else if (!slot_withdrawn) begin
      frame_number <= frame_number + 12'd1;
    end
  end

  // SLOT CONTEXT

  logic slot_clk;

  emr_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (window_start | slot_withdrawn),
    .test_enable (scan_en),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_select <= 32'd0;
      slot_frame  <= 12'd0;
      slot_wpos   <= 2'd0;
      slot_last   <= 1'b0;
      slot_mode   <= MODE_STOP;
      slot_fresh  <= 1'b0;
      slot_bank   <= 1'b0;
    end else if (slot_withdrawn) begin
      slot_bank   <= window_parity;
    end else begin
      slot_select <= start_select;
      slot_frame  <= frame_number;
      slot_wpos   <= frame_wpos;
      slot_last   <= start_last;
      slot_mode   <= mode;
      slot_fresh  <= fresh_pending;
      slot_bank   <= window_parity;
    end
  end

  // READOUT CONTEXT

  // The context of a pass is held through phase 63 of its readout period.
  // A window aborted in its first period ends inside the readout period of
  // the window before it, so its context is loaded one cycle later, at the
  // end of that phase 63. The slot context is not reloaded on an abort, so
  // it still holds the aborted window then.
  logic context_deferred;
  logic context_load;
  logic context_clk;
  logic readout_bank;
  logic bank_load;
  logic bank_clk;

  assign context_load = (advance & (window_end | window_abort) & ~readout_on)
                      | ((phase == 6'd63) & context_deferred);

  // The bank gate stands at the clock entry, so it opens from the phase
  // counter alone: in phase 62 for a window end or abort, and in phase 63
  // for a deferred context.
  assign bank_load    = (phase == 6'd62) | ((phase == 6'd63) & context_deferred);

  emr_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_load),
    .test_enable (scan_en),
    .gclk        (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_deferred <= 1'b0;
      readout_bank     <= 1'b0;
    end else begin
      if (phase == 6'd63) begin
        context_deferred <= 1'b0;
      end
      if (advance & (window_end | window_abort)) begin
        context_deferred <= readout_on;
        readout_bank     <= slot_bank;
      end
    end
  end

  emr_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_load),
    .test_enable (scan_en),
    .gclk        (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_coil_sel <= 32'd0;
      readout_frame    <= 12'd0;
      readout_wpos     <= 2'd0;
      readout_last     <= 1'b0;
      readout_error    <= 1'b0;
      readout_mode     <= MODE_STOP;
    end else begin
      readout_coil_sel <= slot_select;
      readout_frame    <= slot_frame;
      readout_wpos     <= slot_wpos;
      readout_last     <= slot_last;
      readout_error    <= window_abort | context_deferred;
      readout_mode     <= slot_mode;
    end
  end

  // NEXT-PERIOD CONTROL

  assign next_update       = (segment == SEG_WINDOW) & slot_live;
  assign next_pos          = count[6:0];
  assign next_fresh        = slot_fresh;
  assign next_bank         = slot_bank;
  assign next_readout      = readout_on;
  assign next_readout_bank = readout_bank;

  assign strobe_error_event = error_now;
  assign resync             = (segment == SEG_RESYNC) & idle_running;

  // FRONT END

  logic in_slot;
  logic burst_next;

  assign in_slot    = slot_active & (segment >= SEG_BURST) & (segment <= SEG_GUARD);
  assign burst_next = slot_active & (segment == SEG_BURST);

  assign fe_coil_sel_next  = in_slot ? slot_select : 32'd0;
  assign fe_tx_en_next     = burst_next;
  assign fe_tx_coil_next   = burst_next ? tx_coil : 6'd0;
  assign fe_rx_window_next = (segment == SEG_WINDOW) & slot_active;
  assign fe_hold           = slot_withdrawn;

  // Excitation square wave, mirroring the port register
  logic       drive_burst;      // the port shows a burst cycle
  logic       drive_level;
  logic [7:0] drive_left;       // cycles left at drive_level, this one included
  logic       drive_level_next;
  logic [7:0] drive_left_next;
  logic       drive_clk;

  always_comb begin
    drive_level_next = drive_level;
    drive_left_next  = drive_left - 8'd1;
    if (tx_half == 8'd0) begin
      drive_level_next = 1'b1;
    end else if (!drive_burst || drive_left == 8'd1) begin
      drive_level_next = ~drive_burst | ~drive_level;
      drive_left_next  = tx_half;
    end
  end

  assign fe_tx_drive_next = burst_next & drive_level_next;

  emr_clock_gate u_drive_gate (
    .clk         (clk),
    .enable      (burst_next | drive_burst),
    .test_enable (scan_en),
    .gclk        (drive_clk)
  );

  always_ff @(posedge drive_clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_burst <= 1'b0;
      drive_level <= 1'b0;
      drive_left  <= 8'd0;
    end else begin
      drive_burst <= burst_next;
      drive_level <= drive_level_next;
      drive_left  <= drive_left_next;
    end
  end

  // CLOCK GATE COVERING
  // Each check fails only on a known violation, so the unknown enables of a
  // four-state start pass. The gates here are clocked by clk, so only the
  // loads of the period state and bank registers are checked. The phase 63
  // clear of context_deferred changes it only when it is set.
  always @(posedge clk) begin
    assert (((advance | align_now | commit | error_now) & ~(u_state_gate.enable | u_state_gate.test_enable)) !== 1'b1)
      else $error("period state load with the state gate closed");
    assert (((((phase == 6'd63) & context_deferred) | (advance & (window_end | window_abort)))
             & ~(u_bank_gate.enable | u_bank_gate.test_enable)) !== 1'b1)
      else $error("readout bank load with the bank gate closed");
  end

endmodule
