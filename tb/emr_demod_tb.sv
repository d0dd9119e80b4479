`timescale 1ns / 1ps

module emr_demod_tb;

  // LIMITS
  localparam int MAX_STROBES = 4096;
  localparam int MAX_OPS     = 4096;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_FE      = 4096;
  localparam int MAX_EVENTS  = 64;
  localparam int MAX_ERRORS  = 20;

  localparam int OKAY_0 = 1, OKAY_1 = 2, SLVERR = 4, NO_RESPONSE = 8;
  localparam int OP_WRITE = 1, OP_READ = 2, OP_SPLIT = 4;
  localparam int FLAG_GARBAGE = 1, FLAG_WORKLOAD = 2, FLAG_COUNT = 4, FLAG_SWEEP = 8, FLAG_POWER = 16;

  // CLOCKS
  real         period_ns;
  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  int unsigned cyc = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.944;
    forever begin
      #(period_ns / 2.0);
      cyc = cyc + 1;
      core_clk = 1'b1;
      axi_clk = ~cyc[0];
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // DUT
  logic          core_rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic [191:0]  fe_sample = '0;
  logic          fe_strobe = 1'b0;
  logic [31:0]   fe_coil_sel;
  logic          fe_tx_en;
  logic          fe_tx_drive;
  logic [5:0]    fe_tx_coil;
  logic          fe_rx_window;
  logic [63:0]   mcu_rec_data;
  logic          mcu_rec_valid;
  logic          mcu_rec_ready = 1'b1;
  logic          mcu_irq;
  logic [13:0]   s_axi_awaddr = '0;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b1;
  logic [13:0]   s_axi_araddr = '0;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b1;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  emr_demod dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .fe_sample     (fe_sample),
    .fe_strobe     (fe_strobe),
    .fe_coil_sel   (fe_coil_sel),
    .fe_tx_en      (fe_tx_en),
    .fe_tx_drive   (fe_tx_drive),
    .fe_tx_coil    (fe_tx_coil),
    .fe_rx_window  (fe_rx_window),
    .mcu_rec_data  (mcu_rec_data),
    .mcu_rec_valid (mcu_rec_valid),
    .mcu_rec_ready (mcu_rec_ready),
    .mcu_irq       (mcu_irq),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // VECTORS
  string        test_name;
  string        test_list [$];          // one run can hold several cases, taken in turn
  int           case_number = 0;
  int unsigned  total_cycles = 0;
  string        folder;
  logic [31:0]  config_words [0:15];
  logic [223:0] strobe_lines [0:MAX_STROBES-1];
  logic [159:0] op_lines [0:MAX_OPS-1];
  logic [127:0] expect_lines [0:MAX_OPS-1];
  logic [95:0]  reset_lines [0:MAX_EVENTS-1];
  logic [63:0]  ready_lines [0:MAX_EVENTS-1];
  logic [127:0] record_lines [0:MAX_RECORDS-1];
  logic [127:0] fe_lines [0:MAX_FE-1];
  logic [127:0] window_lines [0:255];
  logic [31:0]  count_words [0:3];

  int n_strobes, n_ops, n_resets, n_ready, end_cycle, flags, n_records, n_fe, n_windows;
  int unsigned power_from, power_to;
  bit bins_loaded = 1'b0;
  int bin_count = 0;

  // CHECKING STATE
  int errors = 0;
  bit finished = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cyc, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endtask

  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // STIMULUS STATE
  int strobe_index = 0;
  int reset_index = 0;
  int ready_index = 0;
  int record_index = 0;
  int fe_index = 0;
  int mcu_mode = 0;
  int axi_mode = 0;
  logic [31:0] garbage = 32'h1234_5678;
  logic [31:0] mcu_lfsr = 32'h0bad_cafe;
  logic [31:0] axi_lfsr = 32'h5eed_0001;
  bit record_fresh = 1'b1;
  int unsigned record_seen [0:MAX_RECORDS-1];
  int core_low = 0;
  int axi_low = 0;
  int unsigned core_release = 0;
  int unsigned axi_release = 0;

  // AXI MASTER STATE
  int  op_index = 0;
  bit  op_busy = 1'b0;
  bit  aw_done, w_done, ar_done, b_got, r_got;
  logic [1:0] b_resp, r_resp;
  logic [31:0] r_data;
  int  op_start;
  int  w_delay;
  bit  master_enable = 1'b1;
  bit  register_access;
  int unsigned handshake_at;
  bit  answered;

  // BURST STATE
  bit burst_on = 1'b0;
  bit burst_checked = 1'b0;
  int unsigned burst_start = 0;
  int burst_half = 0;

  // FIGURES
  int rx_run = 0;
  int rx_strobes_at = 0;
  bit rx_seen_low = 1'b0;

  function automatic logic [31:0] word_of(input logic [127:0] line, input int n);
    return line[127 - 32 * n -: 32];
  endfunction

  // RESETS
  task automatic drive_reset(input int kind, input int length, input int offset_ps);
    fork
      begin
        #(offset_ps * 1ps);
        if (kind[0])
          core_rst_n = 1'b0;
        if (kind[1])
          axi_rst_n = 1'b0;
        #(length * period_ns);
        if (kind[0])
          core_rst_n = 1'b1;
        if (kind[1])
          axi_rst_n = 1'b1;
      end
    join_none
  endtask

  // LOADING
  task automatic load_common();
    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "config.hex"}, config_words);
    n_strobes = config_words[0];
    n_ops = config_words[1];
    n_resets = config_words[2];
    n_ready = config_words[3];
    end_cycle = config_words[4];
    flags = config_words[5];
    power_from = config_words[6];
    power_to = config_words[7];
    if (n_strobes <= 0 || n_strobes > MAX_STROBES || n_ops <= 0 || n_ops > MAX_OPS || end_cycle <= 0)
      fail($sformatf("configuration of test %s is unreadable", test_name));
    $readmemh({folder, "strobes.hex"}, strobe_lines, 0, n_strobes - 1);
    $readmemh({folder, "ops.hex"}, op_lines, 0, n_ops - 1);
    if (n_resets > 0)
      $readmemh({folder, "resets.hex"}, reset_lines, 0, n_resets - 1);
    if (n_ready > 0)
      $readmemh({folder, "ready.hex"}, ready_lines, 0, n_ready - 1);
  endtask

  task automatic load_bins(input int value);
    string sub;
    bin_count = value;
    sub = {folder, $sformatf("bins%0d/", value)};
    $readmemh({sub, "counts.hex"}, count_words, 0, 2);
    n_records = count_words[0];
    n_fe = count_words[1];
    n_windows = count_words[2];
    if (n_records > MAX_RECORDS || n_fe > MAX_FE || n_windows > 256)
      fail("expected results are too long");
    if (n_records > 0)
      $readmemh({sub, "records.hex"}, record_lines, 0, n_records - 1);
    if (n_fe > 0)
      $readmemh({sub, "fe.hex"}, fe_lines, 0, n_fe - 1);
    if (n_windows > 0)
      $readmemh({sub, "windows.hex"}, window_lines, 0, n_windows - 1);
    $readmemh({sub, "expect.hex"}, expect_lines, 0, n_ops - 1);
    bins_loaded = 1'b1;
  endtask

  // AXI RESPONSE CHECK
  task automatic check_response(input int index, input bit is_read, input bit got, input logic [1:0] resp,
                                input logic [31:0] data);
    logic [127:0] line;
    int allow;
    logic [31:0] data0, data1, mask;
    bit ok;
    line = expect_lines[index];
    allow = word_of(line, 0);
    data0 = word_of(line, 1);
    data1 = word_of(line, 2);
    mask = word_of(line, 3);
    ok = 1'b0;
    if (!got)
      ok = (allow & NO_RESPONSE) != 0;
    else if (resp == 2'b00 && !is_read)
      ok = (allow & (OKAY_0 | OKAY_1)) != 0;
    else if (resp == 2'b00)
      ok = ((allow & OKAY_0) != 0 && (data & mask) == (data0 & mask))
        || ((allow & OKAY_1) != 0 && (data & mask) == (data1 & mask));
    else if (resp == 2'b10)
      ok = (allow & SLVERR) != 0 && (!is_read || data == 32'h0);
    if (!ok) begin
      string what, seen;
      what = is_read ? "read" : "write";
      seen = got ? $sformatf("resp %0d data 0x%08h", resp, data) : "no response";
      fail($sformatf("AXI op %0d (%s of 0x%04h, issued at %0d): %s, expected allow 0x%0h data 0x%08h or 0x%08h under mask 0x%08h",
                     index, what, op_lines[index][47:32], op_start, seen, allow, data0, data1, mask));
    end
  endtask

  // MAIN TIMELINE
  initial begin
    string names;
    int from;
    if (!$value$plusargs("test=%s", names))
      names = "workload";
    from = 0;
    for (int n = 0; n <= names.len(); n++)
      if (n == names.len() || names.getc(n) == ",") begin
        test_list.push_back(names.substr(from, n - 1));
        from = n + 1;
      end
    test_name = test_list[0];
    load_common();
  end

  // WATCHDOG
  always @(negedge core_clk)
    if (cyc > end_cycle + 120000) begin
      $display("BENCH FAIL: watchdog after %0d cycles in test %s (timeline ends at %0d)", cyc, test_name, end_cycle);
      $finish;
    end

  always @(negedge core_clk) begin
    if (!finished)
      tick();
  end

  // OUTPUTS DURING RESETS
  always @(negedge core_clk) begin
    core_low = core_rst_n ? 0 : core_low + 1;
    axi_low = axi_rst_n ? 0 : axi_low + 1;
    if (core_low >= 4 && cyc > 8 && mcu_rec_valid !== 1'b0)
      fail("mcu_rec_valid is not low during a core reset");
    if (core_low >= 6 && cyc > 8 && axi_rst_n
        && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      fail("an AXI ready output is high while the core is in reset");
    if (axi_low >= 6 && cyc > 8
        && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
      fail("an AXI output is high during an AXI reset");
  end

  task automatic tick();
    logic [127:0] line;
    int kind;

    // resets
    if (cyc == core_release)
      core_rst_n = 1'b1;
    if (cyc == axi_release)
      axi_rst_n = 1'b1;
    while (reset_index < n_resets && reset_lines[reset_index][95:64] <= cyc) begin
      kind = 32'(reset_lines[reset_index][31:24]);
      if (kind[0]) begin
        core_rst_n = 1'b0;
        core_release = cyc + reset_lines[reset_index][63:32];
      end
      if (kind[1]) begin
        axi_rst_n = 1'b0;
        axi_release = cyc + reset_lines[reset_index][63:32];
      end
      reset_index++;
    end

    // strobes and samples
    if (strobe_index < n_strobes && strobe_lines[strobe_index][223:192] == cyc) begin
      fe_strobe = 1'b1;
      fe_sample = strobe_lines[strobe_index][191:0];
      strobe_index++;
    end else begin
      fe_strobe = 1'b0;
      if ((flags & FLAG_GARBAGE) != 0) begin
        garbage = lfsr_next(garbage);
        fe_sample = {6{garbage}};
      end
    end

    // ready patterns
    while (ready_index < n_ready && ready_lines[ready_index][63:32] <= cyc) begin
      int only_bins;
      only_bins = 32'(ready_lines[ready_index][15:8]);
      if (only_bins != 0 && !bins_loaded)
        fail("a ready change for one BINS value comes before the ID read");
      else if (only_bins == 0 || only_bins == bin_count) begin
        if (ready_lines[ready_index][31:24] == 0)
          mcu_mode = 32'(ready_lines[ready_index][23:16]);
        else
          axi_mode = 32'(ready_lines[ready_index][23:16]);
      end
      ready_index++;
    end
    mcu_lfsr = lfsr_next(mcu_lfsr);
    case (mcu_mode)
      0: mcu_rec_ready = 1'b1;
      1: mcu_rec_ready = 1'b0;
      2: mcu_rec_ready = ~mcu_rec_ready;
      default: mcu_rec_ready = mcu_lfsr[7] ^ mcu_lfsr[3];
    endcase

    // records
    if (bins_loaded && mcu_rec_valid === 1'b1) begin
      if (record_fresh) begin
        if (record_index < MAX_RECORDS)
          record_seen[record_index] = cyc;
        record_fresh = 1'b0;
      end
      if (mcu_rec_ready) begin
        if (record_index >= n_records)
          fail($sformatf("unexpected record %016h (only %0d expected)", mcu_rec_data, n_records));
        else begin
          line = record_lines[record_index];
          if ((mcu_rec_data & line[63:0]) !== (line[127:64] & line[63:0]))
            fail($sformatf("record %0d: got %016h, expected %016h (mask %016h)", record_index, mcu_rec_data,
                           line[127:64], line[63:0]));
        end
        record_index++;
        record_fresh = 1'b1;
      end
    end else if (cyc > 40 && mcu_rec_valid !== 1'b0 && core_rst_n && core_low == 0 && bins_loaded)
      fail("mcu_rec_valid is unknown");

    // front-end outputs at mid-period
    // excitation drive, cycle by cycle from the start of each burst
    if (bins_loaded && cyc > 40) begin
      if (fe_tx_en === 1'b1 && !burst_on) begin
        burst_on = 1'b1;
        burst_start = cyc;
        burst_checked = fe_index < n_fe && fe_lines[fe_index][32] && fe_lines[fe_index][76];
        burst_half = fe_index < n_fe ? 32'(fe_lines[fe_index][95:88]) : 0;
      end else if (fe_tx_en !== 1'b1) begin
        burst_on = 1'b0;
      end
      if (burst_on && burst_checked) begin
        logic level;
        level = burst_half == 0 || ((cyc - burst_start) / burst_half) % 2 == 0;
        if (fe_tx_drive !== level)
          fail($sformatf("fe_tx_drive is %0b in cycle %0d of a burst with TX_HALF %0d", fe_tx_drive,
                         cyc - burst_start, burst_half));
      end
      if (fe_tx_en === 1'b0 && fe_tx_drive !== 1'b0 && core_rst_n)
        fail("fe_tx_drive is high outside a burst");
    end

    if (bins_loaded && fe_index < n_fe && fe_lines[fe_index][127:96] == cyc) begin
      logic [43:0] seen, want, mask;
      seen = {2'b0, mcu_irq, fe_rx_window, fe_tx_coil, fe_tx_drive, fe_tx_en, fe_coil_sel};
      want = fe_lines[fe_index][87:44];
      mask = fe_lines[fe_index][43:0];
      if ((seen & mask) !== (want & mask))
        fail($sformatf("front-end outputs at check %0d: got irq %0b rx %0b tx_coil %0d drive %0b tx_en %0b sel %08h, expected irq %0b rx %0b tx_coil %0d drive %0b tx_en %0b sel %08h (mask %011h)",
                       fe_index, seen[41], seen[40], seen[39:34], seen[33], seen[32], seen[31:0],
                       want[41], want[40], want[39:34], want[33], want[32], want[31:0], mask));
      if ((flags & FLAG_COUNT) != 0) begin
        if (fe_rx_window === 1'b1) begin
          if (rx_run == 0)
            rx_strobes_at = strobe_index;
          rx_run++;
        end else begin
          if (rx_run != 0 && (rx_run != 128 || strobe_index - rx_strobes_at != 128))
            fail($sformatf("a receive window had %0d periods and %0d strobes, not 128", rx_run,
                           strobe_index - rx_strobes_at));
          rx_run = 0;
        end
      end
      fe_index++;
    end

    // AXI master
    if (master_enable)
      axi_step();

    // power window
    if ((flags & FLAG_POWER) != 0 && cyc == power_from)
      $display("FIGURE power_from_ns %0d", longint'($realtime));
    if ((flags & FLAG_POWER) != 0 && cyc == power_to)
      $display("FIGURE power_to_ns %0d", longint'($realtime));

    // end of the timeline
    if (cyc == end_cycle) begin
      master_enable = 1'b0;
      finish_timeline();
    end
  endtask

  task automatic axi_step();
    logic [159:0] op;
    int kind;
    if (!axi_rst_n) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      if (op_busy) begin
        check_response(op_index, (32'(op_lines[op_index][63:56]) & OP_READ) != 0, 1'b0, 2'b00, 32'h0);
        op_busy = 1'b0;
        op_index++;
      end
      return;
    end
    op = op_lines[op_index];
    kind = 32'(op[63:56]);
    if (cyc[0]) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_done = 1'b1;
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        ar_done = 1'b1;
      if (op_busy && register_access)
        check_register_time(kind);
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        if (!op_busy || (kind & OP_WRITE) == 0 || b_got)
          fail("unexpected AXI write response");
        b_got = 1'b1;
        b_resp = s_axi_bresp;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        if (!op_busy || (kind & OP_READ) == 0 || r_got)
          fail("unexpected AXI read response");
        r_got = 1'b1;
        r_resp = s_axi_rresp;
        r_data = s_axi_rdata;
      end
      return;
    end

    // after an axi_clk edge
    if (aw_done)
      s_axi_awvalid = 1'b0;
    if (w_done)
      s_axi_wvalid = 1'b0;
    if (ar_done)
      s_axi_arvalid = 1'b0;
    if (op_busy && (kind & OP_WRITE) != 0 && !w_done && !s_axi_wvalid && cyc >= op_start + w_delay)
      s_axi_wvalid = 1'b1;
    axi_lfsr = lfsr_next(axi_lfsr);
    case (axi_mode)
      0: begin
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end
      2: begin
        s_axi_bready = ~s_axi_bready;
        s_axi_rready = ~s_axi_rready;
      end
      default: begin
        s_axi_bready = axi_lfsr[5];
        s_axi_rready = axi_lfsr[9];
      end
    endcase

    if (op_busy) begin
      if (((kind & OP_WRITE) == 0 || b_got) && ((kind & OP_READ) == 0 || r_got)) begin
        if (op_index == 0)
          check_id();
        else if ((kind & OP_READ) != 0)
          check_response(op_index, 1'b1, 1'b1, r_resp, r_data);
        else
          check_response(op_index, 1'b0, 1'b1, b_resp, 32'h0);
        op_busy = 1'b0;
        op_index++;
      end else if (cyc > op[95:64]) begin
        fail($sformatf("AXI op %0d (0x%04h, issued at %0d) has no response by its deadline %0d", op_index,
                       op[47:32], op_start, op[95:64]));
        op_busy = 1'b0;
        op_index++;
      end
      op = op_lines[op_index];
      kind = 32'(op[63:56]);
    end

    if (!op_busy && op_index < n_ops && cyc >= op[159:128] && (bins_loaded || op_index == 0)) begin
      if (cyc > op[127:96])
        fail($sformatf("AXI op %0d (0x%04h) issued at %0d, after its latest cycle %0d", op_index, op[47:32], cyc,
                       op[127:96]));
      op_busy = 1'b1;
      op_start = cyc;
      aw_done = 1'b0;
      w_done = 1'b0;
      ar_done = 1'b0;
      b_got = 1'b0;
      r_got = 1'b0;
      w_delay = (kind & OP_SPLIT) != 0 ? 6 : 0;
      register_access = !((op[45:32] >= 14'h1000 && op[45:32] < 14'h1800)
                          || (op[45:32] >= 14'h2000 && op[45:32] < 14'h2800));
      handshake_at = 0;
      answered = 1'b0;
      if ((kind & OP_WRITE) != 0) begin
        s_axi_awaddr = op[45:32];
        s_axi_awvalid = 1'b1;
        s_axi_wdata = op[31:0];
        s_axi_wstrb = op[51:48];
        s_axi_wvalid = (kind & OP_SPLIT) == 0;
      end
      if ((kind & OP_READ) != 0) begin
        s_axi_araddr = op[45:32];
        s_axi_arvalid = 1'b1;
      end
    end
  endtask

  // REGISTER ACCESS TIME
  // Called in the second half of every axi_clk cycle. A handshake seen here
  // takes place at the next axi_clk edge (cycle + 1), and a response seen here
  // was raised at the edge before (cycle - 1).
  task automatic check_register_time(input int kind);
    bit read_done, write_done;
    int unsigned waited;
    read_done = (kind & OP_READ) != 0 && ar_done;
    write_done = (kind & OP_WRITE) != 0 && aw_done && w_done;
    if (handshake_at == 0 && (read_done || write_done)) begin
      handshake_at = cyc + 1;
      return;
    end
    if (handshake_at == 0 || answered)
      return;
    waited = (cyc - 1 - handshake_at) / 2;
    if (s_axi_rvalid === 1'b1 || s_axi_bvalid === 1'b1) begin
      answered = 1'b1;
      if (waited > 25)
        $display("register access to 0x%04h: response %0d axi_clk cycles after its handshake at cycle %0d",
                 op_lines[op_index][47:32], waited, handshake_at);
      else if (waited == 25)
        fail($sformatf("register access to 0x%04h: response 25 axi_clk cycles after its handshake at cycle %0d",
                       op_lines[op_index][47:32], handshake_at));
    end else if (waited == 25) begin
      fail($sformatf("register access to 0x%04h has no response within 24 axi_clk cycles of its handshake at cycle %0d",
                     op_lines[op_index][47:32], handshake_at));
    end
  endtask

  task automatic check_id();
    if (r_data[31:8] != 24'hE3D101 || (r_data[7:0] != 8 && r_data[7:0] != 6)) begin
      $display("BENCH FAIL: ID register reads %08h, so no expected results can be chosen", r_data);
      $finish;
    end
    load_bins(32'(r_data[7:0]));
    check_response(0, 1'b1, 1'b1, r_resp, r_data);
    if ((flags & FLAG_WORKLOAD) != 0)
      $display("FIGURE bins_per_channel %0d", r_data[7:0]);
  endtask

  // END OF THE TIMELINE
  task automatic finish_timeline();
    int worst;
    longint updates, first_period, last_period;
    int matched;
    if (record_index != n_records)
      fail($sformatf("%0d of %0d expected records arrived", record_index, n_records));
    if (op_index != n_ops)
      fail($sformatf("%0d of %0d AXI ops completed", op_index, n_ops));
    if (fe_index != n_fe)
      fail($sformatf("%0d of %0d front-end checks were made", fe_index, n_fe));
    if ((flags & FLAG_WORKLOAD) != 0) begin
      worst = -1;
      matched = 0;
      first_period = -1;
      last_period = 0;
      for (int n = 0; n < n_windows; n++) begin
        int first_strobe, last_strobe, last_record, latency;
        first_strobe = window_lines[n][127:96];
        last_strobe = window_lines[n][95:64];
        last_record = window_lines[n][63:32];
        if (last_record < record_index) begin
          latency = record_seen[last_record] - (last_strobe + 1);
          if (latency > worst)
            worst = latency;
          if (latency > 144)
            fail($sformatf("window %0d: last channel record %0d cycles after its last sample", n, latency));
          matched++;
          if (first_period < 0)
            first_period = 64'(first_strobe / 64);
          last_period = 64'(last_strobe / 64);
        end
      end
      updates = longint'(matched) * 16 * bin_count * 128;
      if (errors == 0 && matched > 0) begin
        $display("FIGURE latency_cycles %0d", worst);
        $display("FIGURE bin_updates_per_sample_period %0d", updates / (last_period - first_period + 1));
      end else begin
        $display("FIGURE latency_cycles %0d", 99999);
        $display("FIGURE bin_updates_per_sample_period 0");
      end
    end
    if ((flags & FLAG_SWEEP) != 0)
      reset_sweep();
    else
      conclude();
  endtask

  task automatic conclude();
    $display("test %s: %0d records, %0d AXI transfers, %0d front-end checks", test_name, record_index, op_index,
             fe_index);
    total_cycles += cyc;
    if (case_number + 1 < test_list.size()) begin
      next_case();
      return;
    end
    finished = 1'b1;
    $display("FIGURE cycles %0d", total_cycles);
    if (errors != 0)
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // NEXT CASE OF THE RUN
  // Both resets fall and every input returns to its power-up value, then the
  // cycle count restarts from 0 on an even cycle, so that axi_clk keeps the
  // phase that the case's timeline expects.
  task automatic next_case();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    fe_strobe = 1'b0;
    fe_sample = '0;
    mcu_rec_ready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    if (cyc[0])
      @(negedge core_clk);
    cyc = 0;

    strobe_index = 0;
    reset_index = 0;
    ready_index = 0;
    record_index = 0;
    fe_index = 0;
    mcu_mode = 0;
    axi_mode = 0;
    garbage = 32'h1234_5678;
    mcu_lfsr = 32'h0bad_cafe;
    axi_lfsr = 32'h5eed_0001;
    record_fresh = 1'b1;
    core_release = 0;
    axi_release = 0;
    op_index = 0;
    op_busy = 1'b0;
    master_enable = 1'b1;
    burst_on = 1'b0;
    burst_checked = 1'b0;
    burst_start = 0;
    burst_half = 0;
    rx_run = 0;
    rx_strobes_at = 0;
    rx_seen_low = 1'b0;
    bins_loaded = 1'b0;
    bin_count = 0;

    case_number++;
    test_name = test_list[case_number];
    load_common();
  endtask

  // RESET SWEEP
  localparam logic [13:0] SWEEP_SB = 14'h27E0;
  localparam logic [13:0] SWEEP_REG = 14'h0030;
  localparam logic [13:0] SWEEP_OTHER = 14'h0034;

  task automatic sweep_transfer(input bit is_write, input logic [13:0] address, input logic [31:0] data,
                                input int reset_kind, input int offset_ps, output int outcome,
                                output logic [31:0] data_out, output int cycles);
    bit aw, w, ar, got;
    int start;
    @(negedge core_clk);
    if (cyc[0])
      @(negedge core_clk);
    aw = 1'b0;
    w = 1'b0;
    ar = 1'b0;
    got = 1'b0;
    outcome = -1;
    data_out = 32'h0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;

    // the reset may fall up to two cycles before the transfer starts
    if (reset_kind > 0)
      drive_reset(reset_kind, 8, offset_ps);
    repeat (2) @(negedge core_clk);
    start = cyc;
    if (!axi_rst_n)
      outcome = 3;
    else if (is_write) begin
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end
    while (outcome < 0) begin
      @(negedge core_clk);
      if (!axi_rst_n) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        outcome = 3;
      end else if (cyc[0]) begin
        if (s_axi_awvalid && s_axi_awready === 1'b1)
          aw = 1'b1;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
          w = 1'b1;
        if (s_axi_arvalid && s_axi_arready === 1'b1)
          ar = 1'b1;
        if (s_axi_bvalid === 1'b1) begin
          if (!is_write || !aw || !w)
            fail("unexpected write response in the reset sweep");
          outcome = 32'(s_axi_bresp);
        end
        if (s_axi_rvalid === 1'b1) begin
          if (is_write || !ar)
            fail("unexpected read response in the reset sweep");
          outcome = 32'(s_axi_rresp);
          data_out = s_axi_rdata;
        end
      end else begin
        if (aw)
          s_axi_awvalid = 1'b0;
        if (w)
          s_axi_wvalid = 1'b0;
        if (ar)
          s_axi_arvalid = 1'b0;
      end
      if (cyc > start + 600) begin
        fail($sformatf("reset sweep transfer to 0x%04h started at %0d never completed", address, start));
        outcome = 9;
      end
    end
    cycles = cyc - start;
    @(negedge core_clk);
    while (!core_rst_n || !axi_rst_n)
      @(negedge core_clk);
    repeat (12) @(negedge core_clk);
  endtask

  task automatic sweep_read(input logic [13:0] address, output logic [31:0] value);
    int outcome, cycles;
    sweep_transfer(1'b0, address, 32'h0, 0, 0, outcome, value, cycles);
    if (outcome != 0)
      fail($sformatf("read of 0x%04h after a reset trial gave response %0d", address, outcome));
  endtask

  task automatic sweep_write(input logic [13:0] address, input logic [31:0] value);
    int outcome, cycles;
    logic [31:0] unused;
    sweep_transfer(1'b1, address, value, 0, 0, outcome, unused, cycles);
    if (outcome != 0)
      fail($sformatf("write of 0x%04h after a reset trial gave response %0d", address, outcome));
  endtask

  task automatic reset_sweep();
    logic [31:0] known_sb, known_reg, value, fresh_value;
    int outcome, cycles, span, trials, note_taken;
    string what;
    trials = 0;
    note_taken = 0;
    sweep_write(SWEEP_SB, 32'h5A5A_0001);
    sweep_read(SWEEP_SB, known_sb);
    if (known_sb != 32'h5A5A_0001)
      fail($sformatf("SB_B word reads %08h after a clean write", known_sb));
    for (int combo = 0; combo < 8; combo++) begin
      bit is_write, core, both;
      int kind;
      logic [13:0] address;
      core = combo < 3;
      both = combo >= 6;
      kind = both ? 3 : core ? 1 : 2;
      is_write = combo != 1 && combo != 4 && combo != 7;
      address = (combo == 0 || combo == 1 || combo >= 5) ? SWEEP_SB : SWEEP_REG;
      what = $sformatf("%s against a %s of 0x%04h", both ? "both resets" : core ? "core reset" : "AXI reset",
                       is_write ? "write" : "read", address);
      sweep_read(SWEEP_REG, known_reg);
      fresh_value = 32'h0000_2000 + combo;
      sweep_transfer(is_write, address, fresh_value, 0, 0, outcome, value, span);
      if (outcome != 0)
        fail($sformatf("clean transfer before the sweep of %s gave response %0d", what, outcome));
      if (is_write && address == SWEEP_SB)
        known_sb = fresh_value;
      if (is_write && address == SWEEP_REG)
        known_reg = fresh_value;
      for (int step = 0; step < 2 * (span + 5); step++) begin
        logic [31:0] old_value, new_value, after;
        int offset_ps;
        offset_ps = int'((0.5 * step + 0.3) * period_ns * 1000.0);
        old_value = address == SWEEP_SB ? known_sb : known_reg;
        new_value = 32'h0000_3000 + 32'(combo * 256 + step) + (address == SWEEP_SB ? 32'h7100_0000 : 32'h0);
        sweep_transfer(is_write, address, new_value, kind, offset_ps, outcome, value, cycles);
        trials++;
        if (core && !(outcome == 0 || outcome == 2))
          fail($sformatf("%s at %0d ps: response %0d", what, offset_ps, outcome));
        if (!core && !both && !(outcome == 0 || outcome == 3))
          fail($sformatf("%s at %0d ps: response %0d", what, offset_ps, outcome));
        if (both && !(outcome == 0 || outcome == 2 || outcome == 3))
          fail($sformatf("%s at %0d ps: response %0d", what, offset_ps, outcome));
        if (!is_write && outcome == 0 && value != old_value)
          fail($sformatf("%s at %0d ps: OKAY with %08h, expected %08h", what, offset_ps, value, old_value));
        if (!is_write && outcome == 2 && value != 32'h0)
          fail($sformatf("%s at %0d ps: SLVERR with data %08h", what, offset_ps, value));
        if (core && address == SWEEP_REG) begin
          // registers are reset, unless the write was held off by the reset and then completed
          sweep_read(SWEEP_REG, after);
          if (after != 32'h400 && !(outcome == 0 && after == new_value))
            fail($sformatf("%s at %0d ps: THRESHOLD reads %08h after the core reset, response %0d", what, offset_ps,
                           after, outcome));
          known_reg = after;
        end else if (is_write) begin
          sweep_read(address, after);
          if (after != old_value && after != new_value)
            fail($sformatf("%s at %0d ps: reads %08h, neither the old %08h nor the new %08h, response %0d", what,
                           offset_ps, after, old_value, new_value, outcome));
          if (after == new_value && outcome == 3 && !core)
            note_taken++;
          if (address == SWEEP_SB)
            known_sb = after;
          else
            known_reg = after;
        end
      end
      sweep_read(SWEEP_OTHER, value);
      if (value[11:0] != 12'h800)
        fail($sformatf("PRESS_ZERO reads %08h after the sweep of %s", value, what));
    end
    sweep_read(14'h0000, value);
    if (value[31:8] != 24'hE3D101)
      fail($sformatf("ID reads %08h after the reset sweep", value));
    sweep_write(SWEEP_REG, 32'h0000_1234);
    sweep_read(SWEEP_REG, value);
    if (value[15:0] != 16'h1234)
      fail($sformatf("THRESHOLD reads %08h after the reset sweep", value));
    $display("reset sweep: %0d trials, %0d writes taken by the core before an AXI reset dropped the response",
             trials, note_taken);
    conclude();
  endtask

endmodule
