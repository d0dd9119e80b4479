// Register block on core_clk with the shadow set, interrupt and SB access requests.
module emr_registers #(
  parameter int BINS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // REQUEST FROM THE AXI FRONT END
  input  logic         axi_request,
  input  logic         axi_write,
  input  logic [11:0]  axi_address,          // byte address bits 13:2
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         core_ack,
  output logic         core_error,
  output logic [31:0]  core_rdata,
  output logic         core_in_reset,

  // SEQUENCER
  output logic [1:0]   shadow_mode,
  output logic [2:0]   shadow_duty,
  output logic [1:0]   shadow_frame_length,
  output logic [7:0]   shadow_burst,
  output logic [7:0]   shadow_settle,
  output logic [7:0]   shadow_guard,
  output logic [5:0]   shadow_tx_coil,
  output logic [7:0]   shadow_tx_half,
  output logic [127:0] shadow_coil_list,
  output logic         apply_pending,
  input  logic         commit_event,
  input  logic         strobe_error_event,
  input  logic [1:0]   active_mode,
  input  logic         resync,

  // SPECTRUM STORE
  output logic [15:0]  threshold,
  output logic [11:0]  press_zero,
  output logic         reload_request,
  output logic         sb_request,
  output logic         sb_macro,
  output logic         sb_write,
  output logic [7:0]   sb_address,
  output logic         sb_half,
  output logic [31:0]  sb_wdata,
  output logic [3:0]   sb_wstrb,
  input  logic         sb_ack,
  input  logic [31:0]  sb_rdata,
  input  logic [63:0]  base_valid,
  input  logic         frame_busy,
  input  logic [11:0]  frames_ended,
  input  logic         frame_done,

  // RECORDS
  input  logic         overrun_event,
  input  logic         frame_write,
  input  logic         frame_index,
  input  logic [49:2]  frame_data,           // fields of records A and B
  output logic         irq_request,

  // ID
  input  logic [7:0]   version               // from its tie cells
);

  // Word offsets
  localparam logic [4:0] REG_ID            = 5'd0;
  localparam logic [4:0] REG_STATUS        = 5'd1;
  localparam logic [4:0] REG_IRQ_STATUS    = 5'd2;
  localparam logic [4:0] REG_IRQ_ENABLE    = 5'd3;
  localparam logic [4:0] REG_MODE          = 5'd4;
  localparam logic [4:0] REG_SLOT_TIMING   = 5'd5;
  localparam logic [4:0] REG_TX_CONFIG     = 5'd6;
  localparam logic [4:0] REG_APPLY         = 5'd7;
  localparam logic [4:0] REG_COIL_LIST0    = 5'd8;
  localparam logic [4:0] REG_COIL_LIST1    = 5'd9;
  localparam logic [4:0] REG_COIL_LIST2    = 5'd10;
  localparam logic [4:0] REG_COIL_LIST3    = 5'd11;
  localparam logic [4:0] REG_THRESHOLD     = 5'd12;
  localparam logic [4:0] REG_PRESS_ZERO    = 5'd13;
  localparam logic [4:0] REG_COMMAND       = 5'd14;
  localparam logic [4:0] REG_STROBE_ERRORS = 5'd15;
  localparam logic [4:0] REG_FRAME_COUNT   = 5'd16;
  localparam logic [4:0] REG_BASE_LO       = 5'd17;
  localparam logic [4:0] REG_BASE_HI       = 5'd18;
  localparam logic [4:0] REG_RESULT_POS    = 5'd19;
  localparam logic [4:0] REG_RESULT_PEN    = 5'd20;

  localparam logic [2:0] REGION_REGISTERS = 3'b000;
  localparam logic [2:0] REGION_SB_S      = 3'b010;
  localparam logic [2:0] REGION_SB_B      = 3'b100;

  // Write data merged under the byte strobes
  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] data,
                                        input logic [3:0]  strobe);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      value[8 * b +: 8] = strobe[b] ? data[8 * b +: 8] : old_value[8 * b +: 8];
    end
    return value;
  endfunction

  // ROOT CLOCK GATE

  logic root_clk;
  logic root_enable;

  emr_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gclk        (root_clk)
  );

  // IN-RESET FLAG

  // Set while the domain is in reset and for the first cycle after it, so
  // the AXI side sees it at one of its edges however short the reset was.
  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // ACCESS DECODE

  localparam logic [1:0] ACCESS_IDLE    = 2'd0;
  localparam logic [1:0] ACCESS_SB      = 2'd1;
  localparam logic [1:0] ACCESS_ACK     = 2'd2;

  logic [1:0] access_state;
  logic       reload_held;    // a reload waits for a withdrawn SB access

  logic       take;
  logic [2:0] region;
  logic [4:0] word;
  logic       register_hit;
  logic       sb_hit;
  logic       register_access;
  logic       register_write;
  logic       any_strobe;

  assign take            = (access_state == ACCESS_IDLE) & axi_request & ~core_in_reset;
  assign region          = axi_address[11:9];
  assign word            = axi_address[4:0];
  assign register_hit    = (region == REGION_REGISTERS) & (axi_address[8:5] == 4'd0) & (word <= REG_RESULT_PEN);
  assign sb_hit          = (region == REGION_SB_B) | ((region == REGION_SB_S) & ~axi_write);
  assign register_access = take & ~sb_hit;
  assign register_write  = register_access & axi_write & register_hit;
  assign any_strobe      = |axi_wstrb;

  function automatic logic written(input logic [4:0] offset);
    return register_write & (word == offset) & any_strobe;
  endfunction

  // CONFIGURATION

  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [15:0] strobe_errors;
  logic [15:0] position_x;
  logic [15:0] position_y;
  logic [7:0]  tilt_x;
  logic [7:0]  tilt_y;
  logic [10:0] pressure;
  logic        present;

  logic mode_clk;
  logic timing_clk;
  logic tx_clk;
  logic irq_enable_clk;
  logic threshold_clk;
  logic press_clk;
  logic [3:0] list_clk;

  emr_clock_gate u_mode_gate (
    .clk         (root_clk),
    .enable      (written(REG_MODE)),
    .test_enable (scan_en),
    .gclk        (mode_clk)
  );
  emr_clock_gate u_timing_gate (
    .clk         (root_clk),
    .enable      (written(REG_SLOT_TIMING)),
    .test_enable (scan_en),
    .gclk        (timing_clk)
  );
  emr_clock_gate u_tx_gate (
    .clk         (root_clk),
    .enable      (written(REG_TX_CONFIG)),
    .test_enable (scan_en),
    .gclk        (tx_clk)
  );
  emr_clock_gate u_irq_enable_gate (
    .clk         (root_clk),
    .enable      (written(REG_IRQ_ENABLE)),
    .test_enable (scan_en),
    .gclk        (irq_enable_clk)
  );
  emr_clock_gate u_threshold_gate (
    .clk         (root_clk),
    .enable      (written(REG_THRESHOLD)),
    .test_enable (scan_en),
    .gclk        (threshold_clk)
  );
  emr_clock_gate u_press_gate (
    .clk         (root_clk),
    .enable      (written(REG_PRESS_ZERO)),
    .test_enable (scan_en),
    .gclk        (press_clk)
  );

  always_ff @(posedge mode_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_mode         <= 2'd0;
      shadow_duty         <= 3'd0;
      shadow_frame_length <= 2'd0;
    end else begin
      if (axi_wstrb[0]) begin
        shadow_mode <= axi_wdata[1:0];
        shadow_duty <= axi_wdata[6:4];
      end
      if (axi_wstrb[1]) begin
        shadow_frame_length <= axi_wdata[9:8];
      end
    end
  end

  always_ff @(posedge timing_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_burst  <= 8'd0;
      shadow_settle <= 8'd0;
      shadow_guard  <= 8'd0;
    end else begin
      if (axi_wstrb[0]) begin
        shadow_burst <= axi_wdata[7:0];
      end
      if (axi_wstrb[1]) begin
        shadow_settle <= axi_wdata[15:8];
      end
      if (axi_wstrb[2]) begin
        shadow_guard <= axi_wdata[23:16];
      end
    end
  end

  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_tx_coil <= 6'd0;
      shadow_tx_half <= 8'h80;
    end else begin
      if (axi_wstrb[0]) begin
        shadow_tx_coil <= axi_wdata[5:0];
      end
      if (axi_wstrb[1]) begin
        shadow_tx_half <= axi_wdata[15:8];
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_list
    emr_clock_gate u_list_gate (
      .clk         (root_clk),
      .enable      (written(REG_COIL_LIST0 + 5'(w))),
      .test_enable (scan_en),
      .gclk        (list_clk[w])
    );

    logic [31:0] list;

    always_ff @(posedge list_clk[w] or negedge rst_n) begin
      if (!rst_n) begin
        list <= 32'd0;
      end else begin
        list <= merge(list, axi_wdata, axi_wstrb);
      end
    end

    assign shadow_coil_list[32 * w +: 32] = list;
  end

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 4'd0;
    end else if (axi_wstrb[0]) begin
      irq_enable <= axi_wdata[3:0];
    end
  end

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 16'h0400;
    end else begin
      if (axi_wstrb[0]) begin
        threshold[7:0] <= axi_wdata[7:0];
      end
      if (axi_wstrb[1]) begin
        threshold[15:8] <= axi_wdata[15:8];
      end
    end
  end

  always_ff @(posedge press_clk or negedge rst_n) begin
    if (!rst_n) begin
      press_zero <= 12'h800;
    end else begin
      if (axi_wstrb[0]) begin
        press_zero[7:0] <= axi_wdata[7:0];
      end
      if (axi_wstrb[1]) begin
        press_zero[11:8] <= axi_wdata[11:8];
      end
    end
  end

  // APPLY AND COMMAND

  logic apply_write;
  logic reload_write;

  assign apply_write  = written(REG_APPLY) & axi_wstrb[0] & axi_wdata[0];
  assign reload_write = written(REG_COMMAND) & axi_wstrb[0] & axi_wdata[0];

  // An APPLY in the commit cycle sets the flag again, so it waits for the next commit.
  // A reload that meets an SB access still running for a withdrawn request
  // is held until that access ends, so a baseline write taken before it
  // cannot land after it.
  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_pending  <= 1'b0;
      reload_request <= 1'b0;
      reload_held    <= 1'b0;
    end else begin
      reload_request <= (reload_write | reload_held) & ~sb_request;
      reload_held    <= (reload_write | reload_held) & sb_request;
      if (apply_write) begin
        apply_pending <= 1'b1;
      end else if (commit_event) begin
        apply_pending <= 1'b0;
      end
    end
  end

  // INTERRUPT AND ERROR COUNT

  logic [3:0] irq_events;
  logic       irq_status_write;
  logic       errors_clear;
  logic       irq_status_clk;
  logic       errors_clk;

  assign irq_events       = {commit_event, overrun_event, strobe_error_event, frame_done};
  assign irq_status_write = written(REG_IRQ_STATUS) & axi_wstrb[0];
  assign errors_clear     = written(REG_STROBE_ERRORS) & (axi_wstrb[0] | axi_wstrb[1]);

  emr_clock_gate u_irq_status_gate (
    .clk         (root_clk),
    .enable      ((|irq_events) | irq_status_write),
    .test_enable (scan_en),
    .gclk        (irq_status_clk)
  );

  // A new event wins over a clear of the same bit
  always_ff @(posedge irq_status_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
    end else if (irq_status_write) begin
      irq_status <= (irq_status & ~axi_wdata[3:0]) | irq_events;
    end else begin
      irq_status <= irq_status | irq_events;
    end
  end

  assign irq_request = |(irq_status & irq_enable);

  emr_clock_gate u_errors_gate (
    .clk         (root_clk),
    .enable      (strobe_error_event | errors_clear),
    .test_enable (scan_en),
    .gclk        (errors_clk)
  );

  always_ff @(posedge errors_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_errors <= 16'd0;
    end else if (errors_clear) begin
      strobe_errors <= {15'd0, strobe_error_event};
    end else if (strobe_errors != 16'hFFFF) begin
      strobe_errors <= strobe_errors + 16'd1;
    end
  end

  // RESULTS FROM THE FRAME RECORDS

  logic record_a_clk;
  logic record_b_clk;

  emr_clock_gate u_record_a_gate (
    .clk         (root_clk),
    .enable      (frame_write & ~frame_index),
    .test_enable (scan_en),
    .gclk        (record_a_clk)
  );
  emr_clock_gate u_record_b_gate (
    .clk         (root_clk),
    .enable      (frame_write & frame_index),
    .test_enable (scan_en),
    .gclk        (record_b_clk)
  );

  always_ff @(posedge record_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      present  <= 1'b0;
      pressure <= 11'd0;
    end else begin
      present  <= frame_data[49];
      pressure <= frame_data[37:27];
    end
  end

  always_ff @(posedge record_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_x <= 16'd0;
      position_y <= 16'd0;
      tilt_x     <= 8'd0;
      tilt_y     <= 8'd0;
    end else begin
      position_x <= frame_data[49:34];
      position_y <= frame_data[33:18];
      tilt_x     <= frame_data[17:10];
      tilt_y     <= frame_data[9:2];
    end
  end

  // READ MULTIPLEXER

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (word)
      REG_ID:            read_value = {16'hE3D1, version, 8'(BINS)};
      REG_STATUS:        read_value = {26'd0, active_mode, resync, frame_busy, apply_pending, active_mode != 2'd0};
      REG_IRQ_STATUS:    read_value = {28'd0, irq_status};
      REG_IRQ_ENABLE:    read_value = {28'd0, irq_enable};
      REG_MODE:          read_value = {22'd0, shadow_frame_length, 1'b0, shadow_duty, 2'd0, shadow_mode};
      REG_SLOT_TIMING:   read_value = {8'd0, shadow_guard, shadow_settle, shadow_burst};
      REG_TX_CONFIG:     read_value = {16'd0, shadow_tx_half, 2'd0, shadow_tx_coil};
      REG_COIL_LIST0:    read_value = shadow_coil_list[31:0];
      REG_COIL_LIST1:    read_value = shadow_coil_list[63:32];
      REG_COIL_LIST2:    read_value = shadow_coil_list[95:64];
      REG_COIL_LIST3:    read_value = shadow_coil_list[127:96];
      REG_THRESHOLD:     read_value = {16'd0, threshold};
      REG_PRESS_ZERO:    read_value = {20'd0, press_zero};
      REG_STROBE_ERRORS: read_value = {16'd0, strobe_errors};
      REG_FRAME_COUNT:   read_value = {20'd0, frames_ended};
      REG_BASE_LO:       read_value = base_valid[31:0];
      REG_BASE_HI:       read_value = base_valid[63:32];
      REG_RESULT_POS:    read_value = {position_y, position_x};
      REG_RESULT_PEN:    read_value = {4'd0, present, pressure, tilt_y, tilt_x};
      default:           read_value = 32'd0;
    endcase
  end

  // SB REQUEST

  logic sb_take;
  logic sb_clk;

  assign sb_take = take & sb_hit & ~sb_request & ~reload_held;

  emr_clock_gate u_sb_gate (
    .clk         (root_clk),
    .enable      (sb_take),
    .test_enable (scan_en),
    .gclk        (sb_clk)
  );

  // The fields are held here, since an AXI reset clears the front end's copy
  always_ff @(posedge sb_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_macro   <= 1'b0;
      sb_write   <= 1'b0;
      sb_address <= 8'd0;
      sb_half    <= 1'b0;
      sb_wdata   <= 32'd0;
      sb_wstrb   <= 4'd0;
    end else begin
      sb_macro   <= (region == REGION_SB_B);
      sb_write   <= axi_write;
      sb_address <= axi_address[8:1];
      sb_half    <= axi_address[0];
      sb_wdata   <= axi_wdata;
      sb_wstrb   <= axi_wstrb;
    end
  end

  // HANDSHAKE

  logic answer;
  logic response_clk;

  assign answer = register_access | (sb_ack & (access_state == ACCESS_SB) & axi_request);

  // A request withdrawn by an AXI reset leaves its SB access to end alone,
  // with no answer. Register accesses go on meanwhile, and only the next SB
  // access waits for sb_request to fall.
  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      sb_request   <= 1'b0;
      core_ack     <= 1'b0;
    end else begin
      if (sb_ack) begin
        sb_request <= 1'b0;
      end
      case (access_state)
        ACCESS_IDLE: begin
          if (sb_take) begin
            sb_request   <= 1'b1;
            access_state <= ACCESS_SB;
          end else if (register_access) begin
            core_ack     <= 1'b1;
            access_state <= ACCESS_ACK;
          end
        end
        ACCESS_SB: begin
          if (!axi_request) begin
            access_state <= ACCESS_IDLE;
          end else if (sb_ack) begin
            core_ack     <= 1'b1;
            access_state <= ACCESS_ACK;
          end
        end
        default: begin
          if (!axi_request) begin
            core_ack     <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  emr_clock_gate u_response_gate (
    .clk         (root_clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rdata <= 32'd0;
      core_error <= 1'b0;
    end else if (register_access) begin
      core_rdata <= (axi_write | ~register_hit) ? 32'd0 : read_value;
      core_error <= ~register_hit & (region != REGION_SB_S);
    end else begin
      core_rdata <= sb_write ? 32'd0 : sb_rdata;
      core_error <= 1'b0;
    end
  end

  // Every flop of the block changes only on an access, an event or the end of reset
  assign root_enable = core_in_reset | axi_request | core_ack | (access_state != ACCESS_IDLE)
                     | sb_request | reload_held | reload_request | commit_event | strobe_error_event | frame_done
                     | overrun_event | frame_write;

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

    assert ((state_known & u_mode_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("registers mode gate open under the closed root gate");
    assert ((state_known & u_timing_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("registers timing gate open under the closed root gate");
    assert ((state_known & u_tx_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("registers tx gate open under the closed root gate");
    assert ((state_known & u_irq_enable_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("registers irq_enable gate open under the closed root gate");
    assert ((state_known & u_threshold_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("registers threshold gate open under the closed root gate");
    assert ((state_known & u_press_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("registers press gate open under the closed root gate");
    assert ((state_known & u_irq_status_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("registers irq_status gate open under the closed root gate");
    assert ((state_known & u_errors_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("registers errors gate open under the closed root gate");
    assert ((state_known & u_record_a_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("registers record_a gate open under the closed root gate");
    assert ((state_known & u_record_b_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("registers record_b gate open under the closed root gate");
    assert ((state_known & u_sb_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("registers sb gate open under the closed root gate");
    assert ((state_known & u_response_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("registers response gate open under the closed root gate");

    assert ((state_known & (apply_write | commit_event) & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
      else $error("apply_pending load with the registers root gate closed");
`endif
  end

  for (genvar w = 0; w < 4; w++) begin : g_list_covering
    always @(posedge clk) begin
`ifndef SYNTHESIS
      logic reset_seen = 1'b0;
      logic state_known;

      state_known = reset_seen | ~rst_n;
      reset_seen <= state_known;

      assert ((state_known & g_list[w].u_list_gate.enable & ~(u_root_gate.enable | u_root_gate.test_enable)) !== 1'b1)
        else $error("registers coil list gate open under the closed root gate, word %0d", w);
`endif
    end
  end

endmodule
