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

  // Clock gates are held open during reset, so every flop gets a clock edge
  // with its reset asserted even in a simulation whose reset net starts low.
  logic gate_open;

  assign gate_open = scan_en | ~rst_n;

  // Summary 0 to 15 are the channels, 16 record A and 17 record B
  localparam int SUMMARIES = 18;
  localparam logic [4:0] RECORD_A = 5'd16;

  // ROOT CLOCK GATE

  logic                   root_clk;
  logic                   root_enable;

  emr_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (gate_open),
    .gclk        (root_clk)
  );

  // QUEUE STATE

  logic [4:0]             queue [SUMMARIES];   // summary indices, head in entry 0
  logic [4:0]             queue_count;
  logic [SUMMARIES-1:0]   pending;             // written and not yet sent
  logic                   output_valid;
  logic                   irq_line;

  logic                   load;
  logic                   pop;
  logic [4:0]             head;
  logic [4:0]             frame_summary;

  assign load          = ~output_valid | mcu_rec_ready;
  assign pop           = load & (queue_count != 5'd0);
  assign head          = queue[0];
  assign frame_summary = RECORD_A + {4'd0, frame_index};

  // A summary that leaves in this cycle is written afresh and queued again
  logic channel_unsent;
  logic frame_unsent;
  logic channel_push;
  logic frame_push;

  assign channel_unsent = pending[{1'b0, channel_index}] & ~(pop & (head == {1'b0, channel_index}));
  assign frame_unsent   = pending[frame_summary] & ~(pop & (head == frame_summary));
  assign channel_push   = channel_write & ~channel_unsent;
  assign frame_push     = frame_write & ~frame_unsent;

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
      .test_enable (gate_open),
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
      .test_enable (gate_open),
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

  logic [4:0] base;
  logic [4:0] frame_slot;
  logic       queue_change;
  logic       queue_clk;

  assign base         = queue_count - {4'd0, pop};
  assign frame_slot   = base + {4'd0, channel_push};
  assign queue_change = pop | channel_push | frame_push;

  emr_clock_gate u_queue_gate (
    .clk         (root_clk),
    .enable      (queue_change),
    .test_enable (gate_open),
    .gclk        (queue_clk)
  );

  for (genvar k = 0; k < SUMMARIES; k++) begin : g_queue
    logic [4:0] shifted;

    if (k < SUMMARIES - 1) begin : g_shift
      assign shifted = pop ? queue[k + 1] : queue[k];
    end else begin : g_last
      assign shifted = queue[k];
    end

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue[k] <= 5'd0;
      end else if (channel_push && base == 5'(k)) begin
        queue[k] <= {1'b0, channel_index};
      end else if (frame_push && frame_slot == 5'(k)) begin
        queue[k] <= frame_summary;
      end else begin
        queue[k] <= shifted;
      end
    end
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 5'd0;
    end else begin
      queue_count <= frame_slot + {4'd0, frame_push};
    end
  end

  logic [SUMMARIES-1:0] pending_set;
  logic [SUMMARIES-1:0] pending_clear;

  always_comb begin
    pending_set   = '0;
    pending_clear = '0;
    if (channel_write) begin
      pending_set[{1'b0, channel_index}] = 1'b1;
    end
    if (frame_write) begin
      pending_set[frame_summary] = 1'b1;
    end
    if (pop) begin
      pending_clear[head] = 1'b1;
    end
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~pending_clear) | pending_set;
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
    .test_enable (gate_open),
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
      if (load) begin
        output_valid <= (queue_count != 5'd0);
      end
    end
  end

  assign root_enable = channel_write | frame_write | (queue_count != 5'd0) | output_valid
                     | overrun_event | (irq_line ^ irq_request);

  // Scan shift must not reach the MCU
  assign mcu_rec_valid = output_valid & ~scan_mode;
  assign mcu_irq       = irq_line & ~scan_mode;

endmodule
