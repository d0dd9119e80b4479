// AXI4-Lite slave on axi_clk, one transfer at a time as a level request to the core.
module emr_axi_frontend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // AXI4-LITE
  input  logic [13:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [13:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // REQUEST TO THE CORE
  output logic         axi_request,
  output logic         axi_write,
  output logic [11:0]  axi_address,          // byte address bits 13:2
  output logic [31:0]  axi_wdata,
  output logic [3:0]   axi_wstrb,

  // ACKNOWLEDGE FROM THE CORE
  input  logic         core_ack,
  input  logic         core_error,
  input  logic [31:0]  core_rdata,
  input  logic         core_in_reset
);

  localparam logic [2:0] STATE_IDLE     = 3'd0;
  localparam logic [2:0] STATE_READ     = 3'd1;  // arready high, address handshake at the next edge
  localparam logic [2:0] STATE_WRITE    = 3'd2;  // awready and wready high
  localparam logic [2:0] STATE_REQUEST  = 3'd3;  // request held until the core answers
  localparam logic [2:0] STATE_RESPONSE = 3'd4;  // response held until the master takes it

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic [2:0] state;
  logic       accept;
  logic       done;
  logic       read_done;
  logic       write_done;
  logic [1:0] response;

  assign accept     = (state == STATE_READ) | (state == STATE_WRITE);
  assign done       = (state == STATE_REQUEST) & (core_ack | core_in_reset);
  assign read_done  = done & ~axi_write;
  assign write_done = done & axi_write;
  assign response   = (core_in_reset | core_error) ? RESP_SLVERR : RESP_OKAY;

  // Byte address bits 1:0 are ignored
  logic unused_byte_offset;

  assign unused_byte_offset = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // TRANSFER CONTROL

  // A read and a write waiting together: the read goes first. No request is
  // raised while the core still holds the acknowledge of an earlier one.
  // CONTROL CLOCK
  // The handshake registers change only outside the idle state or on a
  // request arriving in it, so they stop while the port is quiet.
  logic control_enable;
  logic control_clk;

  assign control_enable = (state != STATE_IDLE) | s_axi_arvalid | (s_axi_awvalid & s_axi_wvalid);

  emr_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      s_axi_arready <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      axi_request   <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (!core_in_reset && !core_ack) begin
            if (s_axi_arvalid) begin
              s_axi_arready <= 1'b1;
              state         <= STATE_READ;
            end else if (s_axi_awvalid && s_axi_wvalid) begin
              s_axi_awready <= 1'b1;
              s_axi_wready  <= 1'b1;
              state         <= STATE_WRITE;
            end
          end
        end
        STATE_READ, STATE_WRITE: begin
          s_axi_arready <= 1'b0;
          s_axi_awready <= 1'b0;
          s_axi_wready  <= 1'b0;
          axi_request   <= 1'b1;
          state         <= STATE_REQUEST;
        end
        STATE_REQUEST: begin
          if (done) begin
            axi_request <= 1'b0;
            state       <= STATE_RESPONSE;
          end
        end
        default: begin
          if ((s_axi_rvalid && s_axi_rready) || (s_axi_bvalid && s_axi_bready)) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST FIELDS

  logic fields_clk;

  emr_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_write   <= 1'b0;
      axi_address <= 12'd0;
      axi_wdata   <= 32'd0;
      axi_wstrb   <= 4'd0;
    end else if (state == STATE_READ) begin
      axi_write   <= 1'b0;
      axi_address <= s_axi_araddr[13:2];
      axi_wdata   <= 32'd0;
      axi_wstrb   <= 4'd0;
    end else begin
      axi_write   <= 1'b1;
      axi_address <= s_axi_awaddr[13:2];
      axi_wdata   <= s_axi_wdata;
      axi_wstrb   <= s_axi_wstrb;
    end
  end

  // READ RESPONSE

  // s_axi_rready drives the load enable of the response registers directly,
  // because a registered ready would repeat a response.
  logic read_load;
  logic read_clk;

  assign read_load = ~s_axi_rvalid | s_axi_rready;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_load) begin
      s_axi_rvalid <= read_done;
    end
  end

  emr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load & (read_done | s_axi_rvalid)),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= RESP_OKAY;
    end else if (read_done) begin
      s_axi_rdata <= core_in_reset ? 32'd0 : core_rdata;
      s_axi_rresp <= response;
    end else begin
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= RESP_OKAY;
    end
  end

  // WRITE RESPONSE

  logic write_load;

  assign write_load = ~s_axi_bvalid | s_axi_bready;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
    end else if (write_load) begin
      s_axi_bvalid <= write_done;
      s_axi_bresp  <= write_done ? response : RESP_OKAY;
    end
  end

  // CLOCK GATE COVERING
  // Each check fails only on a known violation, so the unknown enables of a
  // four-state start pass. While the control gate is closed every handshake
  // register below it must hold its idle value, or a ready, valid or
  // response would be held or repeated.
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

    assert ((state_known & ~(u_control_gate.enable | u_control_gate.test_enable)
             & (s_axi_arready | s_axi_awready | s_axi_wready | axi_request | s_axi_rvalid | s_axi_bvalid
                | (s_axi_bresp != RESP_OKAY))) !== 1'b1)
      else $error("AXI handshake register busy with the control gate closed");
`endif
  end

endmodule
