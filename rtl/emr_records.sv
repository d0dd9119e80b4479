// Channel and frame summaries, completion-order queue and the east output register.
module emr_records (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  // SUMMARIES IN
  input  logic         channel_write,
  input  logic [3:0]   channel_index,
  input  logic [63:0]  channel_data,
  input  logic         frame_write,
  input  logic         frame_index,
  input  logic [63:0]  frame_data,
  output logic         overrun_event,

  // INTERRUPT
  input  logic         irq_request,

  // EAST PORT
  output logic [63:0]  mcu_rec_data,
  output logic         mcu_rec_valid,
  input  logic         mcu_rec_ready,
  output logic         mcu_irq
);

  // Summary 0 to 15 are the channels, 16 record A and 17 record B
  localparam int SUMMARIES = 18;
  localparam logic [4:0] RECORD_A = 5'd16;

  // ROOT CLOCK GATE

  logic                   root_clk;
  logic                   root_enable;

  emr_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gclk        (root_clk)
  );

  // QUEUE STATE
  // mcu_rec_ready arrives late in the cycle, so a pop is not applied to the
  // queue at once. The sent entry stays in entry 0 for one more cycle with
  // popped set, and the queue shifts at the next edge. Only the pending bits,
  // the count and the data of a new tail entry then depend on ready, each
  // through one selection between a popped and a kept version. A sent entry
  // that is queued again can leave 19 entries in use for that cycle.
  localparam int ENTRIES = SUMMARIES + 1;

  logic [4:0]             queue [ENTRIES];     // summary indices, head in entry 0 or 1
  logic [4:0]             queue_count;         // entries in use, the sent one included
  logic                   popped;              // entry 0 was sent at the last edge
  logic [SUMMARIES-1:0]   pending;             // written and not yet sent
  logic                   output_valid;
  logic                   irq_line;

  logic                   queued;              // an unsent entry waits
  logic                   pop;
  logic [4:0]             head;
  logic [4:0]             frame_summary;

  assign head          = popped ? queue[1] : queue[0];
  assign queued        = queue_count != {4'd0, popped};
  assign frame_summary = RECORD_A + {4'd0, frame_index};
  assign pop           = queued & (~output_valid | mcu_rec_ready);

  // A summary that leaves in this cycle is written afresh and queued again.
  // Each value that depends on a pop is computed for both cases. The pairs
  // that fan out to the queue entries and the count are kept as nets of their
  // own, so that synthesis cannot fold mcu_rec_ready back into the logic in
  // front of them.
  logic channel_unsent;
  logic frame_unsent;
  logic channel_push_kept;
  logic channel_push_popped;
  logic frame_push_kept;
  logic frame_push_popped;
  logic channel_unsent_kept;
  logic channel_unsent_popped;
  logic frame_unsent_kept;
  logic frame_unsent_popped;

  assign channel_unsent_kept   = pending[{1'b0, channel_index}];
  assign channel_unsent_popped = channel_unsent_kept & (head != {1'b0, channel_index});
  assign frame_unsent_kept     = pending[frame_summary];
  assign frame_unsent_popped   = frame_unsent_kept & (head != frame_summary);
  assign channel_unsent        = pop ? channel_unsent_popped : channel_unsent_kept;
  assign frame_unsent          = pop ? frame_unsent_popped : frame_unsent_kept;
  assign channel_push_kept     = channel_write & ~channel_unsent_kept;
  assign channel_push_popped   = channel_write & ~channel_unsent_popped;
  assign frame_push_kept       = frame_write & ~frame_unsent_kept;
  assign frame_push_popped     = frame_write & ~frame_unsent_popped;

  // CHANNEL SUMMARIES

  // The record type and channel follow from the summary index, and the
  // overrun bit is set here, so those input bits are not stored.
  logic unused_channel_fields;
  logic unused_frame_type;

  assign unused_channel_fields = ^{channel_data[63:62], channel_data[59:56], channel_data[44]};
  assign unused_frame_type     = ^frame_data[63:62];

  logic [57:0] channel_summary [16];

  for (genvar c = 0; c < 16; c++) begin : g_channel
    logic write_here;
    logic summary_clk;

    assign write_here = channel_write & (channel_index == 4'(c));

    emr_clock_gate u_gate (
      .clk         (root_clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gclk        (summary_clk)
    );

    logic [57:0] summary;

    always_ff @(posedge summary_clk or negedge rst_n) begin
      if (!rst_n) begin
        summary <= 58'd0;
      end else begin
        summary <= {channel_data[61:60], channel_data[55:45], channel_unsent, channel_data[43:0]};
      end
    end

    assign channel_summary[c] = summary;
  end

  // FRAME SUMMARIES

  logic [61:0] frame_summary_data [2];

  for (genvar f = 0; f < 2; f++) begin : g_frame
    logic write_here;
    logic summary_clk;

    assign write_here = frame_write & (frame_index == 1'(f));

    emr_clock_gate u_gate (
      .clk         (root_clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gclk        (summary_clk)
    );

    logic [61:0] summary;

    always_ff @(posedge summary_clk or negedge rst_n) begin
      if (!rst_n) begin
        summary <= 62'd0;
      end else begin
        summary <= frame_data[61:0];
      end
    end

    assign frame_summary_data[f] = summary;
  end

  // COMPLETION-ORDER QUEUE
  // After the shift the unsent entries start at entry 0, so new entries go
  // to the place given by the unsent count. Both places are written whenever
  // a summary arrives, since an entry past the tail is never read. Only the
  // choice between channel and frame for the first place waits for ready.
  logic [ENTRIES:0]   at_count;         // queue_count == k
  logic [ENTRIES-1:0] at_tail;          // the unsent count is k
  logic               arrival;
  logic [4:0]         tail_entry;
  logic               queue_clk;

  for (genvar k = 0; k <= ENTRIES; k++) begin : g_count
    assign at_count[k] = queue_count == 5'(k);
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_tail
    assign at_tail[k] = popped ? at_count[k + 1] : at_count[k];
  end

  // The tail takes the frame record when no channel is pushed with it
  logic [4:0] tail_entry_kept;
  logic [4:0] tail_entry_popped;

  assign arrival           = channel_write | frame_write;
  assign tail_entry_kept   = (channel_push_kept | ~frame_write) ? {1'b0, channel_index} : frame_summary;
  assign tail_entry_popped = (channel_push_popped | ~frame_write) ? {1'b0, channel_index} : frame_summary;
  assign tail_entry        = pop ? tail_entry_popped : tail_entry_kept;

  emr_clock_gate u_queue_gate (
    .clk         (root_clk),
    .enable      (popped | arrival),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  for (genvar k = 0; k < ENTRIES; k++) begin : g_queue
    logic [4:0] shifted;
    logic       frame_here;

    if (k < ENTRIES - 1) begin : g_shift
      assign shifted = popped ? queue[k + 1] : queue[k];
    end else begin : g_last
      assign shifted = queue[k];
    end

    if (k > 0) begin : g_behind
      assign frame_here = frame_write & at_tail[k - 1];
    end else begin : g_front
      assign frame_here = 1'b0;
    end

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue[k] <= 5'd0;
      end else if (arrival && at_tail[k]) begin
        queue[k] <= tail_entry;
      end else if (frame_here) begin
        queue[k] <= frame_summary;
      end else begin
        queue[k] <= shifted;
      end
    end
  end

  // Count after the shift and the pushes, from increments of the registered count
  logic [4:0]            count_shifted;
  logic [4:0]            count_one;
  logic [4:0]            count_two;
  logic [1:0]            pushes_kept;
  logic [1:0]            pushes_popped;
  logic [4:0] count_kept;
  logic [4:0] count_popped;

  assign count_shifted = queue_count - {4'd0, popped};
  assign count_one     = count_shifted + 5'd1;
  assign count_two     = count_shifted + 5'd2;
  assign pushes_kept   = {1'b0, channel_push_kept} + {1'b0, frame_push_kept};
  assign pushes_popped = {1'b0, channel_push_popped} + {1'b0, frame_push_popped};

  always_comb begin
    case (pushes_kept)
      2'd0:    count_kept = count_shifted;
      2'd1:    count_kept = count_one;
      default: count_kept = count_two;
    endcase
  end

  always_comb begin
    case (pushes_popped)
      2'd0:    count_popped = count_shifted;
      2'd1:    count_popped = count_one;
      default: count_popped = count_two;
    endcase
  end

  logic count_clk;

  emr_clock_gate u_count_gate (
    .clk         (root_clk),
    .enable      (pop | popped | arrival),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 5'd0;
      popped      <= 1'b0;
    end else begin
      queue_count <= pop ? count_popped : count_kept;
      popped      <= pop;
    end
  end

  logic [SUMMARIES-1:0] pending_set;
  logic [SUMMARIES-1:0] pending_head;
  logic [SUMMARIES-1:0] pending_kept;
  logic [SUMMARIES-1:0] pending_popped;

  always_comb begin
    pending_set  = '0;
    pending_head = '0;
    if (channel_write) begin
      pending_set[{1'b0, channel_index}] = 1'b1;
    end
    if (frame_write) begin
      pending_set[frame_summary] = 1'b1;
    end
    pending_head[head] = 1'b1;
  end

  assign pending_kept   = pending | pending_set;
  assign pending_popped = (pending & ~pending_head) | pending_set;

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pop ? pending_popped : pending_kept;
    end
  end

  // OVERRUN

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_event <= 1'b0;
    end else begin
      overrun_event <= (channel_write & channel_unsent) | (frame_write & frame_unsent);
    end
  end

  // EAST OUTPUT REGISTER

  logic [63:0] head_record;
  logic [57:0] head_channel;

  assign head_channel = channel_summary[head[3:0]];

  always_comb begin
    if (head[4]) begin
      head_record = {head[0] ? 2'd2 : 2'd1, frame_summary_data[head[0]]};
    end else begin
      head_record = {2'd0, head_channel[57:56], head[3:0], head_channel[55:0]};
    end
  end

  // mcu_rec_ready drives the load enable directly, because a registered
  // ready would lose a record when the MCU drops it.
  logic output_clk;

  emr_clock_gate u_output_gate (
    .clk         (root_clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      mcu_rec_data <= 64'd0;
    end else begin
      mcu_rec_data <= head_record;
    end
  end

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      irq_line     <= 1'b0;
    end else begin
      irq_line <= irq_request;
      if (~output_valid | mcu_rec_ready) begin
        output_valid <= queued;
      end
    end
  end

  assign root_enable = channel_write | frame_write | (queue_count != 5'd0) | output_valid
                     | overrun_event | (irq_line ^ irq_request);

  // Scan shift must not reach the MCU
  assign mcu_rec_valid = output_valid & ~scan_mode;
  assign mcu_irq       = irq_line & ~scan_mode;

  // CLOCK GATE COVERING
  // Each check fails only on a known violation, so the unknown enables of a
  // four-state start pass. output_valid loads whenever it is clear, but with
  // nothing queued that load keeps it clear, so only the other loads are checked.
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

    assert ((state_known & u_queue_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("records queue gate open under the closed root gate");
    assert ((state_known & u_count_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("records count gate open under the closed root gate");
    assert ((state_known & u_output_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("records output gate open under the closed root gate");

    assert ((state_known & (~output_valid | mcu_rec_ready) & (output_valid | queued)
             & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("output_valid load with the records root gate closed");
`endif
  end

  for (genvar c = 0; c < 16; c++) begin : g_channel_covering
    always @(posedge clk) begin
`ifndef SYNTHESIS
      logic reset_seen = 1'b0;
      logic state_known;

      state_known = reset_seen | ~rst_n;
      reset_seen <= state_known;

      assert ((state_known & g_channel[c].u_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
        else $error("records channel summary gate open under the closed root gate, channel %0d", c);
`endif
    end
  end

  for (genvar f = 0; f < 2; f++) begin : g_frame_covering
    always @(posedge clk) begin
`ifndef SYNTHESIS
      logic reset_seen = 1'b0;
      logic state_known;

      state_known = reset_seen | ~rst_n;
      reset_seen <= state_known;

      assert ((state_known & g_frame[f].u_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
        else $error("records frame summary gate open under the closed root gate, record %0d", f);
`endif
    end
  end

endmodule
