// ============================================================================
// iotlb_tb.sv  Self-checking testbench of johnstone_iotlb
// ============================================================================

`timescale 1ns/1ps

module iotlb_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int PORTS        = 4;
  localparam int STREAMS      = 32;
  localparam int FUNCTIONS    = 64;
  localparam int CLASSES      = 16;
  localparam int MIN_RESET    = 8;
  localparam int INIT_CLOCKS  = 256;
  localparam int READY_LATEST = 264;
  localparam int WATCHDOG     = 20000;
  localparam int MAX_ERRORS   = 20;

  // The AXI slave's reset passes a two-flop synchronizer and its outputs are
  // registered, so they may follow the old state for this many clocks of
  // clk_axi after rst_axi_n falls. The same grace is given to the DMA and ATS
  // outputs only at the start of a run, before any reset has acted.
  localparam int SYNC_GRACE   = 3;

  // A register reply that the core gave before its reset took effect still
  // crosses to clk_axi (held for one clk_axi period) and is registered on the
  // R or B channel, so a normal answer may appear up to this many clocks
  // after rst_n falls.
  localparam int REPLY_GRACE  = SYNC_GRACE + 6;

  // A page stays exempt from the one-request-per-page check for this long
  // after an invalidation of it is accepted, because a stale entry that
  // fetches again may overlap a new entry of the same page.
  localparam int STALE_WINDOW = 4096;

  // FUNC_STAT is read from live counters a few clocks behind the port, so a
  // count that has just fallen may still be read for this long
  localparam int ISSUED_LAG   = 4;

  localparam logic [3:0] ST_OK       = 4'd0;
  localparam logic [3:0] ST_CROSS    = 4'd1;
  localparam logic [3:0] ST_PERM     = 4'd2;
  localparam logic [3:0] ST_FAULT    = 4'd3;
  localparam logic [3:0] ST_DISABLED = 4'd4;
  localparam logic [3:0] ST_ANY      = 4'd15;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [11:0] A_ID     = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_HIT    = 12'h010;
  localparam logic [11:0] A_MISS   = 12'h014;
  localparam logic [11:0] A_ATS    = 12'h018;
  localparam logic [11:0] A_MASK   = 12'h040;
  localparam logic [11:0] A_CFG    = 12'h100;
  localparam logic [11:0] A_STAT   = 12'h200;

  localparam logic [31:0] CFG_RESET  = 32'h0001_4101;
  localparam logic [31:0] STAT_RESET = 32'h0008_0000;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns = 0.889;
  real    high_ns;
  real    low_ns;
  logic   clk = 1'b0;
  logic   clk_axi = 1'b0;
  longint cycle = 0;

  // clk_axi toggles on every rising edge of clk, so its rising edges are
  // aligned to every other rising edge of clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      clk_axi = ~clk_axi;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic             rst_n = 1'b0;
  logic             rst_axi_n = 1'b0;

  logic [PORTS-1:0] req_valid = '0;
  logic [95:0]      req_data [PORTS];
  wire  [PORTS-1:0] req_ready;
  wire  [PORTS-1:0] rsp_valid;
  logic [PORTS-1:0] rsp_ready = '0;
  wire  [79:0]      rsp_data [PORTS];

  wire              ats_req_valid;
  logic             ats_req_ready = 1'b0;
  wire  [63:0]      ats_req_data;
  logic             ats_cpl_valid = 1'b0;
  wire              ats_cpl_ready;
  logic [95:0]      ats_cpl_data = '0;
  logic             ats_inv_valid = 1'b0;
  wire              ats_inv_ready;
  logic [63:0]      ats_inv_data = '0;
  wire              ats_icpl_valid;
  logic             ats_icpl_ready = 1'b0;
  wire  [15:0]      ats_icpl_data;

  logic             axi_awvalid = 1'b0;
  wire              axi_awready;
  logic [11:0]      axi_awaddr = '0;
  logic             axi_wvalid = 1'b0;
  wire              axi_wready;
  logic [31:0]      axi_wdata = '0;
  logic [3:0]       axi_wstrb = '0;
  wire              axi_bvalid;
  logic             axi_bready = 1'b0;
  wire  [1:0]       axi_bresp;
  logic             axi_arvalid = 1'b0;
  wire              axi_arready;
  logic [11:0]      axi_araddr = '0;
  wire              axi_rvalid;
  logic             axi_rready = 1'b0;
  wire  [31:0]      axi_rdata;
  wire  [1:0]       axi_rresp;

  logic             scan_en = 1'b0;
  logic [15:0]      scan_in = '0;
  wire  [15:0]      scan_out;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      req_data[p] = '0;
    end
  end

  johnstone_iotlb dut (
    .clk            (clk),
    .clk_axi        (clk_axi),
    .rst_n          (rst_n),
    .rst_axi_n      (rst_axi_n),
    .dma0_req_valid (req_valid[0]),
    .dma0_req_ready (req_ready[0]),
    .dma0_req_data  (req_data[0]),
    .dma0_rsp_valid (rsp_valid[0]),
    .dma0_rsp_ready (rsp_ready[0]),
    .dma0_rsp_data  (rsp_data[0]),
    .dma1_req_valid (req_valid[1]),
    .dma1_req_ready (req_ready[1]),
    .dma1_req_data  (req_data[1]),
    .dma1_rsp_valid (rsp_valid[1]),
    .dma1_rsp_ready (rsp_ready[1]),
    .dma1_rsp_data  (rsp_data[1]),
    .dma2_req_valid (req_valid[2]),
    .dma2_req_ready (req_ready[2]),
    .dma2_req_data  (req_data[2]),
    .dma2_rsp_valid (rsp_valid[2]),
    .dma2_rsp_ready (rsp_ready[2]),
    .dma2_rsp_data  (rsp_data[2]),
    .dma3_req_valid (req_valid[3]),
    .dma3_req_ready (req_ready[3]),
    .dma3_req_data  (req_data[3]),
    .dma3_rsp_valid (rsp_valid[3]),
    .dma3_rsp_ready (rsp_ready[3]),
    .dma3_rsp_data  (rsp_data[3]),
    .ats_req_valid  (ats_req_valid),
    .ats_req_ready  (ats_req_ready),
    .ats_req_data   (ats_req_data),
    .ats_cpl_valid  (ats_cpl_valid),
    .ats_cpl_ready  (ats_cpl_ready),
    .ats_cpl_data   (ats_cpl_data),
    .ats_inv_valid  (ats_inv_valid),
    .ats_inv_ready  (ats_inv_ready),
    .ats_inv_data   (ats_inv_data),
    .ats_icpl_valid (ats_icpl_valid),
    .ats_icpl_ready (ats_icpl_ready),
    .ats_icpl_data  (ats_icpl_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int    errors = 0;
  bit    in_case = 1'b0;
  bit    case_abort = 1'b0;
  string test_name = "directed";
  bit    verbose = 1'b0;

  bit    finished = 1'b0;
  string faults_failed [$];

  // $finish ends the run at the end of the time step, so later calls in the
  // same step must not print a second verdict
  task automatic finish_run();
    string names;
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      names = "";
      foreach (faults_failed[i]) names = {names, i == 0 ? " fault " : ", fault ", faults_failed[i]};
      $display("BENCH FAIL%s", names);
      $error("%0d check(s) failed in +test=%s", errors, test_name);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Checks of the rules named in issues 33 and 37 carry the fault's name
  function automatic void fail_fault(input string fault, input string message);
    bit known = 1'b0;
    foreach (faults_failed[i]) begin
      if (faults_failed[i] == fault) known = 1'b1;
    end
    if (!known) faults_failed.push_back(fault);
    fail({"fault ", fault, ": ", message});
  endfunction

  // A hang inside a case abandons that case only
  task automatic hang(input string message);
    fail(message);
    dump_state();
    if (in_case) case_abort = 1'b1;
    else finish_run();
  endtask

  always @(posedge clk) begin
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  end

  // ==========================================================================
  // Host page table
  // ==========================================================================

  bit          host_vary = 1'b0;
  logic [42:0] pte_override [longint];

  function automatic logic [63:0] mix(input logic [63:0] word);
    logic [63:0] product;
    product = word * 64'h9E37_79B9_7F4A_7C15;
    return product ^ (product >> 29);
  endfunction

  function automatic longint page_key(input int func, input logic [35:0] vpn);
    return (longint'(func) << 36) | longint'(vpn);
  endfunction

  // Translation as {error, write, read, ppn}
  function automatic logic [42:0] host_translate(input int func, input logic [35:0] vpn,
                                                 input int version);
    longint      key;
    logic [63:0] word;
    logic [3:0]  kind;
    logic [2:0]  attr;

    key = (longint'(version & 12'hFFF) << 42) | page_key(func, vpn);
    if (pte_override.exists(key)) begin
      return pte_override[key];
    end

    attr = 3'b011;
    if (host_vary) begin
      word = {6'd0, 16'hFFFF, 6'(func), vpn};
      kind = 4'(mix(word) >> 40);
      case (kind)
        4'd0:    attr = 3'b100;
        4'd1:    attr = 3'b001;
        4'd2:    attr = 3'b010;
        4'd3:    attr = 3'b000;
        default: attr = 3'b011;
      endcase
    end
    word = {6'd0, 16'(version), 6'(func), vpn};
    return {attr, mix(word)[39:0]};
  endfunction

  // Response as {status, pa}
  function automatic logic [55:0] expect_response(input logic [42:0] translation,
                                                  input logic [11:0] offset, input bit posted);
    if (translation[42]) begin
      return {ST_FAULT, 52'd0};
    end
    if (posted ? !translation[41] : !translation[40]) begin
      return {ST_PERM, 52'd0};
    end
    return {ST_OK, translation[39:0], offset};
  endfunction

  // ==========================================================================
  // Invalidation history and translation versions
  // ==========================================================================

  typedef struct {
    int          func;
    logic [35:0] base;
    int          size;
    bit          done;
    longint      accepted;
  } inval_record_t;

  inval_record_t inv_records [$];

  function automatic bit in_range(input inval_record_t record, input int func,
                                  input logic [35:0] vpn);
    return record.func == func && (vpn >> record.size) == (record.base >> record.size);
  endfunction

  // Every invalidation that the host has started moves the page table on
  function automatic int page_version(input int func, input logic [35:0] vpn);
    int count = 0;
    foreach (inv_records[i]) begin
      if (in_range(inv_records[i], func, vpn)) count++;
    end
    return count;
  endfunction

  // Versions older than this must no longer be used
  function automatic int page_min_version(input int func, input logic [35:0] vpn);
    int count = 0;
    foreach (inv_records[i]) begin
      if (in_range(inv_records[i], func, vpn) && inv_records[i].done) count++;
    end
    return count;
  endfunction

  // Only an invalidation accepted after a request of the page had been
  // transferred can leave a stale request beside a new one
  function automatic bit stale_overlap_allowed(input int func, input logic [35:0] vpn,
                                               input longint first_sent);
    foreach (inv_records[i]) begin
      if (in_range(inv_records[i], func, vpn) && inv_records[i].accepted >= first_sent
          && (!inv_records[i].done || cycle - inv_records[i].accepted < STALE_WINDOW)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Register shadow
  // ==========================================================================

  int          tracker_entries = 16;
  logic [31:0] cfg_shadow [FUNCTIONS];
  logic [15:0] mask_shadow [CLASSES];
  int          cfg_writes_pending [FUNCTIONS];
  bit          cfg_unknown [FUNCTIONS];
  int          cap_limit [FUNCTIONS];
  longint      disable_since [FUNCTIONS];
  longint      disable_last [FUNCTIONS];
  longint      token_history [FUNCTIONS][$];

  // Highest count of requests outstanding since the current register read
  // began, so FUNC_STAT.issued can be bounded by transfers seen at the port
  int          issued_peak [FUNCTIONS];
  int          issued_before_drop [FUNCTIONS];
  longint      issued_drop_at [FUNCTIONS];

  function automatic int cfg_cap(input logic [31:0] word);
    return int'(word[10:5]);
  endfunction

  function automatic int cfg_burst(input logic [31:0] word);
    return int'(word[15:11]);
  endfunction

  function automatic int cfg_interval(input logic [31:0] word);
    return int'(word[27:16]);
  endfunction

  function automatic void shadow_reset();
    for (int f = 0; f < FUNCTIONS; f++) begin
      cfg_shadow[f] = CFG_RESET;
      cfg_writes_pending[f] = 0;
      cfg_unknown[f] = 1'b0;
      cap_limit[f] = cfg_cap(CFG_RESET);
      disable_since[f] = -1;
      token_history[f].delete();
    end
    for (int k = 0; k < CLASSES; k++) begin
      mask_shadow[k] = 16'hFFFF;
    end
  endfunction

  function automatic bit is_cfg(input logic [11:0] addr);
    return addr >= A_CFG && addr < A_CFG + 12'h100 && addr[1:0] == 2'b00;
  endfunction

  function automatic bit is_mask(input logic [11:0] addr);
    return addr >= A_MASK && addr < A_MASK + 12'h040 && addr[1:0] == 2'b00;
  endfunction

  function automatic bit is_stat(input logic [11:0] addr);
    return addr >= A_STAT && addr < A_STAT + 12'h100 && addr[1:0] == 2'b00;
  endfunction

  function automatic void cfg_write_issue(input logic [11:0] addr, input logic [31:0] data);
    int f;
    if (!is_cfg(addr)) return;
    f = int'((addr - A_CFG) >> 2);
    cfg_writes_pending[f]++;
    if (cfg_cap(data) > cap_limit[f]) cap_limit[f] = cfg_cap(data);
    token_history[f].delete();
    if (!data[0] && disable_since[f] < 0) disable_since[f] = cycle;
  endfunction

  // A write cancelled by an AXI reset may or may not have reached the core
  function automatic void cfg_write_done(input logic [11:0] addr, input logic [31:0] data,
                                         input logic [1:0] resp, input bit applied,
                                         input bit cancelled);
    int f;
    if (is_mask(addr) && resp == RESP_OKAY && applied) begin
      mask_shadow[(addr - A_MASK) >> 2] = data[15:0];
    end
    if (!is_cfg(addr)) return;
    f = int'((addr - A_CFG) >> 2);
    if (cfg_writes_pending[f] > 0) cfg_writes_pending[f]--;
    if (cancelled) cfg_unknown[f] = 1'b1;
    if (resp != RESP_OKAY || !applied) return;
    cfg_unknown[f] = 1'b0;
    cfg_shadow[f] = {4'd0, data[27:0]};
    if (cfg_writes_pending[f] == 0) cap_limit[f] = cfg_cap(data);
    if (data[0]) begin
      disable_last[f] = cycle;
      disable_since[f] = -1;
    end
  endfunction

  function automatic void note_issued_drop(input int func);
    if (cycle - issued_drop_at[func] > ISSUED_LAG) issued_before_drop[func] = ats_issued[func];
    else if (ats_issued[func] > issued_before_drop[func]) issued_before_drop[func] = ats_issued[func];
    issued_drop_at[func] = cycle;
  endfunction

  function automatic void issued_window_start();
    for (int f = 0; f < FUNCTIONS; f++) begin
      issued_peak[f] = ats_issued[f];
      if (issued_drop_at[f] >= 0 && cycle - issued_drop_at[f] <= ISSUED_LAG
          && issued_before_drop[f] > issued_peak[f]) begin
        issued_peak[f] = issued_before_drop[f];
      end
    end
  endfunction

  function automatic bit disabled_possible(input int func, input longint accepted);
    return disable_since[func] >= 0 || disable_last[func] >= accepted;
  endfunction

  // ==========================================================================
  // DMA stimulus and scoreboard
  // ==========================================================================

  typedef struct {
    logic [95:0] data;
    logic [3:0]  expect_status;
    logic [51:0] expect_pa;
  } stimulus_t;

  typedef struct {
    int          func;
    int          stream;
    logic [35:0] vpn;
    logic [11:0] offset;
    bit          posted;
    bit          crosses;
    longint      accepted;
    longint      first_valid;
    logic [3:0]  expect_status;
    logic [51:0] expect_pa;
  } pending_t;

  stimulus_t port_queue [PORTS][$];
  pending_t  pending [int];
  int        posted_order [PORTS * STREAMS][$];
  int        pending_count [PORTS];
  int        next_tag [PORTS];
  bit        rsp_stall [PORTS];
  int        rsp_ready_pct [PORTS];
  longint    rsp_total [PORTS];
  longint    accepted_total = 0;
  longint    old_version_total = 0;
  longint    accepted_cross = 0;
  longint    last_latency [PORTS];
  longint    first_ready [PORTS];
  longint    first_accept [PORTS];
  longint    last_progress = 0;
  bit        record_latency = 1'b0;
  longint    latency_of [int];
  int        disabled_answers [FUNCTIONS];

  function automatic logic [95:0] make_request(input int func, input int stream,
                                               input logic [47:0] iova, input logic [15:0] length,
                                               input bit posted, input logic [15:0] tag,
                                               input logic [3:0] reserved);
    return {reserved, tag, posted, length, 5'(stream), 6'(func), iova};
  endfunction

  function automatic bit request_crosses(input logic [47:0] iova, input logic [15:0] length);
    return 32'(iova[11:0]) + 32'(length) > 32'd4095;
  endfunction

  function automatic int fresh_tag(input int port);
    int tag;
    do begin
      next_tag[port] = (next_tag[port] + 1) & 16'hFFFF;
      tag = next_tag[port];
    end while (pending.exists((port << 16) | tag));
    return tag;
  endfunction

  function automatic void push_request(input int port, input int func, input int stream,
                                       input logic [47:0] iova, input logic [15:0] length,
                                       input bit posted, input int tag,
                                       input logic [3:0] expect_status,
                                       input logic [51:0] expect_pa);
    stimulus_t item;
    item.data = make_request(func, stream, iova, length, posted, 16'(tag),
                             host_vary ? 4'($urandom) : 4'd0);
    item.expect_status = expect_status;
    item.expect_pa = expect_pa;
    port_queue[port].push_back(item);
  endfunction

  function automatic void accept_request(input int port);
    stimulus_t item;
    pending_t  entry;
    int        tag;
    int        key;

    item = port_queue[port].pop_front();
    tag = int'(item.data[91:76]);
    key = (port << 16) | tag;
    if (pending.exists(key)) begin
      fail($sformatf("port %0d: bench reused tag %04x", port, tag));
    end
    entry.func = int'(item.data[53:48]);
    entry.stream = int'(item.data[58:54]);
    entry.vpn = item.data[47:12];
    entry.offset = item.data[11:0];
    entry.posted = item.data[75];
    entry.crosses = request_crosses(item.data[47:0], item.data[74:59]);
    entry.accepted = cycle;
    entry.first_valid = -1;
    entry.expect_status = item.expect_status;
    entry.expect_pa = item.expect_pa;
    pending[key] = entry;
    pending_count[port]++;
    accepted_total++;
    if (entry.crosses) accepted_cross++;
    if (entry.posted) begin
      posted_order[port * STREAMS + entry.stream].push_back(tag);
    end
  endfunction

  function automatic void finish_response(input int port, input logic [79:0] data);
    int          tag;
    int          key;
    int          lane;
    pending_t    entry;
    logic [3:0]  status;
    logic [51:0] pa;
    logic [55:0] expected;
    bit          matched;
    int          low;
    int          high;

    tag = int'(data[67:52]);
    status = data[71:68];
    pa = data[51:0];
    key = (port << 16) | tag;
    rsp_total[port]++;

    if (!pending.exists(key)) begin
      fail($sformatf("port %0d: response for tag %04x that has no request", port, tag));
      return;
    end
    entry = pending[key];
    pending.delete(key);
    pending_count[port]--;
    last_latency[port] = entry.first_valid - entry.accepted;
    if (record_latency) latency_of[key] = entry.first_valid - entry.accepted;

    if (data[79:72] != 8'd0) begin
      fail($sformatf("port %0d tag %04x: reserved bits %02x", port, tag, data[79:72]));
    end

    // Posted order per {port, stream}
    if (entry.posted) begin
      lane = port * STREAMS + entry.stream;
      if (posted_order[lane].size() == 0 || posted_order[lane][0] != tag) begin
        fail($sformatf("port %0d stream %0d: posted tag %04x left ahead of tag %04x",
                       port, entry.stream, tag,
                       posted_order[lane].size() ? posted_order[lane][0] : -1));
        foreach (posted_order[lane][i]) begin
          if (posted_order[lane][i] == tag) begin
            posted_order[lane].delete(i);
            break;
          end
        end
      end else begin
        void'(posted_order[lane].pop_front());
      end
    end

    // Status and address against the host's table
    matched = 1'b0;
    if (entry.crosses) begin
      matched = status == ST_CROSS && pa == '0;
    end else begin
      low = page_min_version(entry.func, entry.vpn);
      high = page_version(entry.func, entry.vpn);
      for (int version = low; version <= high; version++) begin
        expected = expect_response(host_translate(entry.func, entry.vpn, version),
                                   entry.offset, entry.posted);
        if (expected == {status, pa}) begin
          matched = 1'b1;
          if (version < high && status == ST_OK) old_version_total++;
        end
      end
      if (status == ST_DISABLED && pa == '0 && disabled_possible(entry.func, entry.accepted)) begin
        matched = 1'b1;
      end
    end
    if (status == ST_DISABLED) disabled_answers[entry.func]++;
    if (status == ST_OK && stray_ppn.exists(pa[51:12])) begin
      fail_fault("1a", $sformatf("port %0d tag %04x f%0d page %09x: pa %013x from the stray completion for id %0d",
                                 port, tag, entry.func, entry.vpn, pa, stray_ppn[pa[51:12]]));
    end else if (!matched) begin
      fail($sformatf("port %0d tag %04x f%0d page %09x %s: status %0d pa %013x not allowed (versions %0d..%0d, first %013x)",
                     port, tag, entry.func, entry.vpn, entry.posted ? "posted" : "non-posted",
                     status, pa, page_min_version(entry.func, entry.vpn),
                     page_version(entry.func, entry.vpn),
                     expect_response(host_translate(entry.func, entry.vpn,
                                                    page_version(entry.func, entry.vpn)),
                                     entry.offset, entry.posted)));
    end

    // Exact outcome given by a case
    if (entry.expect_status != ST_ANY
        && (status != entry.expect_status || pa != entry.expect_pa)) begin
      fail($sformatf("port %0d tag %04x: status %0d pa %013x, case expects status %0d pa %013x",
                     port, tag, status, pa, entry.expect_status, entry.expect_pa));
    end
  endfunction

  // ==========================================================================
  // ATS host
  // ==========================================================================

  typedef struct {
    int          func;
    logic [35:0] vpn;
    longint      sent;
    int          version;
    bit          held;
  } ats_entry_t;

  typedef struct {
    logic [95:0] data;
    longint      due;
    int          id;
    bit          genuine;
  } completion_t;

  ats_entry_t  ats_out [int];
  int          ats_issued [FUNCTIONS];
  longint      ats_sent_of [FUNCTIONS];
  longint      ats_last_of [FUNCTIONS];
  int          ats_per_page [longint];
  longint      page_first_sent [longint];
  int          stray_ppn [logic [39:0]];
  bit          stray_while_offered = 1'b0;
  bit          hold_page [longint];
  completion_t cpl_queue [$];
  int          stale_ids [$];
  longint      ats_total = 0;
  longint      ats_total_at [64];
  int          host_delay = 20;
  int          host_jitter = 0;
  bit          host_shuffle = 1'b0;
  int          ats_req_ready_pct = 100;
  int          icpl_ready_pct = 100;
  bit          ats_stall = 1'b0;

  function automatic void schedule_completion(input int id, input longint due);
    completion_t item;
    logic [42:0] translation;
    ats_entry_t  entry;

    entry = ats_out[id];
    translation = host_translate(entry.func, entry.vpn, entry.version);
    item.data = '0;
    item.data[39:0] = translation[39:0];
    item.data[40] = translation[40];
    item.data[41] = translation[41];
    item.data[42] = translation[42];
    item.data[48:43] = 6'(id);
    if (host_vary) begin
      item.data[95:49] = {$urandom, $urandom};
      if (translation[42]) begin
        item.data[41:0] = {$urandom, $urandom};
      end
    end
    item.due = due;
    item.id = id;
    item.genuine = 1'b1;
    cpl_queue.push_back(item);
  endfunction

  function automatic void send_spurious(input int id, input bit usable = 1'b0);
    completion_t item;
    item.data = {$urandom, $urandom, $urandom};
    item.data[42] = 1'b0;
    if (usable) item.data[41:40] = 2'b11;
    stray_ppn[item.data[39:0]] = id;
    item.data[48:43] = 6'(id);
    item.due = cycle;
    item.id = id;
    item.genuine = 1'b0;
    cpl_queue.push_back(item);
  endfunction

  function automatic void ats_request(input logic [63:0] data);
    int          id;
    int          func;
    logic [35:0] vpn;
    longint      key;
    ats_entry_t  entry;
    int          count;
    longint      window;
    int          bound;
    int          burst;
    int          interval;

    id = int'(data[47:42]);
    func = int'(data[41:36]);
    vpn = data[35:0];
    key = page_key(func, vpn);

    if (data[63:48] != 16'd0) begin
      fail($sformatf("ATS request reserved bits %04x", data[63:48]));
    end
    if (id >= tracker_entries) begin
      fail($sformatf("ATS request id %0d not below %0d", id, tracker_entries));
    end
    if (ats_out.exists(id)) begin
      fail($sformatf("ATS request id %0d already outstanding (f%0d page %09x)",
                     id, ats_out[id].func, ats_out[id].vpn));
    end
    foreach (ats_out[other]) begin
      if (ats_out[other].func == func && ats_out[other].vpn == vpn
          && !stale_overlap_allowed(func, vpn, page_first_sent[key])) begin
        fail_fault("1b", $sformatf("second ATS request for f%0d page %09x (ids %0d and %0d) with no invalidation accepted after the first transfer of the page",
                                   func, vpn, other, id));
      end
    end

    // Cap, counted from the transfer of the request to that of its completion
    if (ats_issued[func] >= cap_limit[func]) begin
      fail_fault("1d", $sformatf("f%0d sends request %0d with cap %0d", func, ats_issued[func] + 1,
                                 cap_limit[func]));
    end

    // A row that allows no request binds from its write response
    if (cfg_writes_pending[func] == 0 && !cfg_unknown[func]
        && (!cfg_shadow[func][0] || cfg_cap(cfg_shadow[func]) == 0
            || cfg_burst(cfg_shadow[func]) == 0)) begin
      fail_fault("1d", $sformatf("f%0d sends a request after FUNC_CFG %08x was answered",
                                 func, cfg_shadow[func]));
    end

    // Token bound over every window since the last row write
    if (cfg_writes_pending[func] == 0) begin
      burst = cfg_burst(cfg_shadow[func]);
      interval = cfg_interval(cfg_shadow[func]);
      token_history[func].push_back(cycle);
      if (token_history[func].size() > 64) void'(token_history[func].pop_front());
      count = 0;
      for (int i = token_history[func].size() - 1; i >= 0; i--) begin
        count++;
        window = cycle - token_history[func][i] + 1;
        bound = interval != 0 ? burst + 1 + int'(window / interval) : burst;
        if (count > bound) begin
          fail_fault("1e", $sformatf("f%0d sends %0d requests in %0d clocks (burst %0d, interval %0d)",
                                     func, count, window, burst, interval));
          token_history[func].delete();
          break;
        end
      end
    end

    entry.func = func;
    entry.vpn = vpn;
    entry.sent = cycle;
    entry.version = page_version(func, vpn);
    entry.held = hold_page.exists(key);
    ats_out[id] = entry;
    ats_issued[func]++;
    ats_sent_of[func]++;
    ats_last_of[func] = cycle;
    if (ats_issued[func] > issued_peak[func]) issued_peak[func] = ats_issued[func];
    ats_total++;
    if (!page_first_sent.exists(key)) page_first_sent[key] = cycle;
    if (ats_per_page.exists(key)) ats_per_page[key]++;
    else ats_per_page[key] = 1;
    if (!entry.held) begin
      schedule_completion(id, cycle + host_delay + (host_jitter ? $urandom_range(host_jitter) : 0));
    end
    if (verbose) $display("%0d: ATS request id %0d f%0d page %09x%s", cycle, id, func, vpn,
                          entry.held ? " held" : "");
  endfunction

  function automatic bit release_page(input int func, input logic [35:0] vpn, input int delay);
    int     chosen = -1;
    longint key;
    key = page_key(func, vpn);
    hold_page.delete(key);
    // Reading an absent key of an associative array would create it
    foreach (ats_out[id]) begin
      if (ats_out[id].func == func && ats_out[id].vpn == vpn && ats_out[id].held) begin
        if (chosen < 0) chosen = id;
        else if (ats_out[id].sent < ats_out[chosen].sent) chosen = id;
      end
    end
    if (chosen < 0) return 1'b0;
    ats_out[chosen].held = 1'b0;
    schedule_completion(chosen, cycle + delay);
    return 1'b1;
  endfunction

  // ==========================================================================
  // Invalidation driver
  // ==========================================================================

  typedef struct {
    int          func;
    logic [35:0] vpn;
    int          size;
    logic [15:0] itag;
  } inval_t;

  inval_t      inv_queue [$];
  bit          inv_driving = 1'b0;
  bit          inv_busy = 1'b0;
  logic [15:0] inv_itag = '0;
  int          inv_offered = -1;
  int          inv_current = -1;
  int          inv_accepted_count = 0;
  logic [15:0] last_icpl = '0;

  // ==========================================================================
  // Reset state
  // ==========================================================================

  typedef enum int {CORE_RESET, CORE_INIT, CORE_WAKE, CORE_RUN} core_state_t;

  core_state_t core_state = CORE_RESET;
  longint      core_fall = 0;
  int          core_grace = SYNC_GRACE;
  longint      core_rise = -1;
  bit          wake_late = 1'b0;
  longint      axi_fall = 0;
  longint      axi_rise = -1;
  int          core_resets = 0;

  function automatic bit core_running();
    return core_state == CORE_RUN;
  endfunction

  // The bench plays the DMA engines and the host, which are reset with the
  // block: their requests, holds and completions are dropped.
  function automatic void core_reset_begin();
    core_state = CORE_RESET;
    core_fall = cycle;
    core_grace = 0;
    core_resets++;
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].delete();
      pending_count[p] = 0;
      first_ready[p] = -1;
      first_accept[p] = -1;
      req_valid[p] = 1'b0;
      rsp_ready[p] = 1'b0;
    end
    pending.delete();
    for (int lane = 0; lane < PORTS * STREAMS; lane++) begin
      posted_order[lane].delete();
    end
    stale_ids.delete();
    foreach (ats_out[id]) stale_ids.push_back(id);
    ats_out.delete();
    ats_per_page.delete();
    page_first_sent.delete();
    hold_page.delete();
    cpl_queue.delete();
    for (int f = 0; f < FUNCTIONS; f++) begin
      ats_issued[f] = 0;
      issued_peak[f] = 0;
      issued_drop_at[f] = -1;
    end
    ats_total = 0;
    for (int i = 0; i < 64; i++) ats_total_at[i] = 0;
    accepted_total = 0;
    accepted_cross = 0;
    ats_cpl_valid = 1'b0;
    ats_req_ready = 1'b0;
    ats_inv_valid = 1'b0;
    ats_icpl_ready = 1'b0;
    inv_queue.delete();
    inv_driving = 1'b0;
    inv_busy = 1'b0;
    foreach (inv_records[i]) inv_records[i].done = 1'b1;
    shadow_reset();
  endfunction

  // ==========================================================================
  // Clock-domain engine
  // ==========================================================================

  logic [PORTS-1:0] rsp_valid_seen = '0;
  logic [79:0]      rsp_data_seen [PORTS];
  logic [PORTS-1:0] rsp_fire_seen = '0;
  logic             ats_req_valid_seen = 1'b0;
  logic [63:0]      ats_req_data_seen = '0;
  logic             ats_req_fire_seen = 1'b0;
  logic             icpl_valid_seen = 1'b0;
  logic [15:0]      icpl_data_seen = '0;
  logic             icpl_fire_seen = 1'b0;
  bit               cpl_driving = 1'b0;
  completion_t      cpl_current;

  function automatic void drive_inputs();
    int chosen;

    // DMA engines
    for (int p = 0; p < PORTS; p++) begin
      if (core_state != CORE_RESET && port_queue[p].size() != 0) begin
        req_valid[p] = 1'b1;
        req_data[p] = port_queue[p][0].data;
      end else begin
        req_valid[p] = 1'b0;
      end
      rsp_ready[p] = core_running() && !rsp_stall[p]
                     && ($urandom_range(99) < rsp_ready_pct[p]);
    end

    // Host: translation requests and completions
    ats_req_ready = core_running() && !ats_stall && ($urandom_range(99) < ats_req_ready_pct);
    if (!cpl_driving && core_running()) begin
      chosen = -1;
      foreach (cpl_queue[i]) begin
        if (cpl_queue[i].due <= cycle) begin
          if (chosen < 0 || (host_shuffle && $urandom_range(1) == 0)) chosen = i;
          if (!host_shuffle) break;
        end
      end
      if (chosen >= 0 && !cpl_queue[chosen].genuine && ats_req_valid
          && int'(ats_req_data[47:42]) == cpl_queue[chosen].id
          && (ats_req_ready || !stray_while_offered)) begin
        // A host never answers a request in the cycle that offers it
        chosen = -1;
      end
      if (chosen >= 0) begin
        cpl_current = cpl_queue[chosen];
        cpl_queue.delete(chosen);
        if (!cpl_current.genuine && ats_out.exists(cpl_current.id)) begin
          // The id was given out again before the stray completion left
          chosen = -1;
        end else begin
          cpl_driving = 1'b1;
        end
      end
    end
    ats_cpl_valid = cpl_driving;
    ats_cpl_data = cpl_current.data;

    // Host: invalidations
    if (!inv_driving && core_running() && inv_queue.size() != 0) begin
      inval_record_t record;
      int size;
      size = inv_queue[0].size > 36 ? 36 : inv_queue[0].size;
      record.func = inv_queue[0].func;
      record.base = size >= 36 ? 36'd0 : (inv_queue[0].vpn >> size) << size;
      record.size = size;
      record.done = 1'b0;
      record.accepted = -1;
      inv_records.push_back(record);
      inv_offered = inv_records.size() - 1;
      inv_driving = 1'b1;
    end
    ats_inv_valid = inv_driving;
    if (inv_driving) begin
      ats_inv_data = {inv_queue[0].itag, 6'(inv_queue[0].size), 6'(inv_queue[0].func),
                      inv_queue[0].vpn};
    end
    ats_icpl_ready = core_running() && ($urandom_range(99) < icpl_ready_pct);
  endfunction

  function automatic void check_quiet();
    bit core_quiet;
    bit axi_quiet;

    core_quiet = (core_state == CORE_RESET && cycle >= core_fall + core_grace)
                 || (core_state == CORE_INIT && cycle < core_rise + INIT_CLOCKS);
    if (core_quiet) begin
      if (req_ready != '0 || rsp_valid != '0 || ats_req_valid || ats_cpl_ready
          || ats_inv_ready || ats_icpl_valid) begin
        fail($sformatf("ready or valid high in core reset or initialization (req_ready %b rsp_valid %b ats %b%b%b%b)",
                       req_ready, rsp_valid, ats_req_valid, ats_cpl_ready, ats_inv_ready,
                       ats_icpl_valid));
      end
      if (cycle >= core_fall + 2 * SYNC_GRACE && (axi_awready || axi_wready || axi_arready)) begin
        fail("AXI ready high in core reset or initialization");
      end
    end

    axi_quiet = !rst_axi_n && cycle >= axi_fall + 2 * SYNC_GRACE;
    if (axi_quiet && (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid
                      || axi_bresp != 2'd0 || axi_rresp != 2'd0 || axi_rdata != 32'd0)) begin
      fail("AXI output high in AXI reset");
    end
    if (rst_axi_n && axi_rise >= 0 && cycle < axi_rise + 3
        && (axi_awready || axi_wready || axi_arready)) begin
      fail("AXI ready high before the slave left reset");
    end

    if (core_running() && !ats_cpl_ready) begin
      fail("ats_cpl_ready low out of reset and initialization");
    end
    if (core_running() && inv_busy && ats_inv_ready) begin
      fail("ats_inv_ready high while an invalidation is in progress");
    end
  endfunction

  function automatic void sample_outputs(input logic [PORTS-1:0] ready_before,
                                         input logic cpl_ready_before,
                                         input logic inv_ready_before);
    bit progress = 1'b0;

    ats_total_at[cycle % 64] = ats_total;

    // Core state
    if (core_state == CORE_RESET && rst_n) core_state = CORE_INIT;
    if (core_state == CORE_INIT && cycle >= core_rise + INIT_CLOCKS) core_state = CORE_WAKE;
    if (core_state == CORE_WAKE) begin
      if (req_ready == '1 && ats_cpl_ready) begin
        core_state = CORE_RUN;
        rsp_valid_seen = '0;
        ats_req_valid_seen = 1'b0;
        icpl_valid_seen = 1'b0;
      end else if (cycle > core_rise + READY_LATEST && !wake_late) begin
        wake_late = 1'b1;
        fail($sformatf("block not ready %0d clocks after rst_n rose", READY_LATEST));
      end
    end

    check_quiet();
    if (core_state == CORE_WAKE || core_state == CORE_RUN) begin
      for (int p = 0; p < PORTS; p++) begin
        if (req_ready[p] && first_ready[p] < 0) first_ready[p] = cycle;
        if (req_valid[p] && req_ready[p] && first_accept[p] < 0) first_accept[p] = cycle;
      end
    end
    if (core_state == CORE_WAKE) begin
      for (int p = 0; p < PORTS; p++) begin
        if (req_valid[p] && req_ready[p]) accept_request(p);
      end
    end
    if (!core_running()) return;

    if (req_ready != ready_before || ats_cpl_ready != cpl_ready_before
        || ats_inv_ready != inv_ready_before) begin
      fail("a ready output follows a valid input in the same cycle");
    end

    // DMA requests
    for (int p = 0; p < PORTS; p++) begin
      if (req_valid[p] && req_ready[p]) begin
        accept_request(p);
        progress = 1'b1;
      end
    end

    // DMA responses
    for (int p = 0; p < PORTS; p++) begin
      if (rsp_valid_seen[p] && !rsp_fire_seen[p]
          && (!rsp_valid[p] || rsp_data[p] != rsp_data_seen[p])) begin
        fail($sformatf("port %0d: response withdrawn or changed before its transfer", p));
      end
      rsp_valid_seen[p] = rsp_valid[p];
      rsp_data_seen[p] = rsp_data[p];
      rsp_fire_seen[p] = rsp_valid[p] && rsp_ready[p];
      if (rsp_valid[p]) begin
        int key;
        key = (p << 16) | int'(rsp_data[p][67:52]);
        if (pending.exists(key) && pending[key].first_valid < 0) begin
          pending[key].first_valid = cycle;
        end
      end
      if (rsp_valid[p] && rsp_ready[p]) begin
        finish_response(p, rsp_data[p]);
        progress = 1'b1;
      end
    end

    // Translation requests
    if (ats_req_valid_seen && !ats_req_fire_seen
        && (!ats_req_valid || ats_req_data != ats_req_data_seen)) begin
      fail("ATS request withdrawn or changed before its transfer");
    end
    ats_req_valid_seen = ats_req_valid;
    ats_req_data_seen = ats_req_data;
    ats_req_fire_seen = ats_req_valid && ats_req_ready;
    if (ats_req_valid && ats_req_ready) begin
      ats_request(ats_req_data);
      progress = 1'b1;
    end

    // Translation completions
    if (ats_cpl_valid && ats_cpl_ready) begin
      if (cpl_current.genuine && ats_out.exists(cpl_current.id)) begin
        note_issued_drop(ats_out[cpl_current.id].func);
        ats_issued[ats_out[cpl_current.id].func]--;
        ats_out.delete(cpl_current.id);
      end
      cpl_driving = 1'b0;
      progress = 1'b1;
    end

    // Invalidation completions, before acceptance of the next invalidation
    if (icpl_valid_seen && !icpl_fire_seen
        && (!ats_icpl_valid || ats_icpl_data != icpl_data_seen)) begin
      fail("invalidation completion withdrawn or changed before its transfer");
    end
    icpl_valid_seen = ats_icpl_valid;
    icpl_data_seen = ats_icpl_data;
    icpl_fire_seen = ats_icpl_valid && ats_icpl_ready;
    if (ats_icpl_valid && !inv_busy) begin
      fail("invalidation completion with no invalidation in progress");
    end
    if (ats_icpl_valid && ats_icpl_ready && inv_busy) begin
      if (ats_icpl_data != inv_itag) begin
        fail($sformatf("invalidation completion itag %04x, expected %04x", ats_icpl_data,
                       inv_itag));
      end
      inv_records[inv_current].done = 1'b1;
      inv_busy = 1'b0;
      last_icpl = ats_icpl_data;
      progress = 1'b1;
    end

    // Invalidations
    if (ats_inv_valid && ats_inv_ready) begin
      inv_records[inv_offered].accepted = cycle;
      inv_current = inv_offered;
      inv_itag = inv_queue[0].itag;
      void'(inv_queue.pop_front());
      inv_driving = 1'b0;
      inv_busy = 1'b1;
      inv_accepted_count++;
      progress = 1'b1;
    end

    if (progress) last_progress = cycle;
  endfunction

  always @(negedge clk) begin
    logic [PORTS-1:0] ready_before;
    logic             cpl_ready_before;
    logic             inv_ready_before;

    ready_before = req_ready;
    cpl_ready_before = ats_cpl_ready;
    inv_ready_before = ats_inv_ready;
    drive_inputs();
    #0.001;
    sample_outputs(ready_before, cpl_ready_before, inv_ready_before);
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint cycle_limit = 3_000_000;

  function automatic bit work_outstanding();
    bit queued = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (port_queue[p].size() != 0) queued = 1'b1;
    end
    return queued || pending.size() != 0 || inv_busy || inv_driving || cpl_queue.size() != 0;
  endfunction

  function automatic void dump_state();
    $display("state: core %s, pending %0d (ports %0d %0d %0d %0d), ATS outstanding %0d, completions queued %0d, invalidation %s",
             core_state.name(), pending.size(), pending_count[0], pending_count[1],
             pending_count[2], pending_count[3], ats_out.size(), cpl_queue.size(),
             inv_busy ? "busy" : (inv_driving ? "offered" : "idle"));
    foreach (pending[key]) begin
      $display("  port %0d tag %04x f%0d stream %0d page %09x %s accepted %0d",
               key >> 16, key & 16'hFFFF, pending[key].func, pending[key].stream,
               pending[key].vpn, pending[key].posted ? "posted" : "non-posted",
               pending[key].accepted);
    end
    foreach (ats_out[id]) begin
      $display("  ATS id %0d f%0d page %09x sent %0d%s", id, ats_out[id].func,
               ats_out[id].vpn, ats_out[id].sent, ats_out[id].held ? " held" : "");
    end
  endfunction

  // An idle wait is no hang, so the count starts again with the next work
  always @(posedge clk) begin
    if (!work_outstanding()) last_progress = cycle;
    if (core_running() && work_outstanding() && cycle - last_progress > WATCHDOG) begin
      fail($sformatf("no transfer for %0d clocks with work outstanding", WATCHDOG));
      dump_state();
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail("run exceeds its cycle limit");
      finish_run();
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit     axi_expect_b = 1'b0;
  bit     axi_expect_r = 1'b0;
  bit     axi_write_busy = 1'b0;
  bit     axi_read_busy = 1'b0;
  int     axi_wait_pct = 0;
  longint axi_timeout = 4000;
  logic   axi_bvalid_seen = 1'b0;
  logic   axi_rvalid_seen = 1'b0;
  logic   axi_bfire_seen = 1'b0;
  logic   axi_rfire_seen = 1'b0;
  logic [1:0]  axi_bresp_seen = '0;
  logic [33:0] axi_r_seen = '0;

  // Drive point: a clk falling edge a quarter period before a clk_axi rising edge
  task automatic axi_edge();
    do @(negedge clk); while (clk_axi !== 1'b0);
    #0.002;
  endtask

  // Response monitor on clk_axi
  always @(negedge clk) begin
    if (clk_axi === 1'b0) begin
      #0.004;
      if (rst_axi_n && axi_rise >= 0 && cycle >= axi_rise + 2) begin
        if (axi_bvalid_seen && !axi_bfire_seen && (!axi_bvalid || axi_bresp != axi_bresp_seen)) begin
          fail("AXI write response withdrawn or changed before its transfer");
        end
        if (axi_rvalid_seen && !axi_rfire_seen
            && (!axi_rvalid || {axi_rresp, axi_rdata} != axi_r_seen)) begin
          fail("AXI read response withdrawn or changed before its transfer");
        end
        if (axi_bvalid && !axi_expect_b) fail("AXI write response with no write outstanding");
        if (axi_rvalid && !axi_expect_r) fail("AXI read response with no read outstanding");
      end
      axi_bvalid_seen = axi_bvalid;
      axi_rvalid_seen = axi_rvalid;
      axi_bresp_seen = axi_bresp;
      axi_r_seen = {axi_rresp, axi_rdata};
      axi_bfire_seen = axi_bvalid && axi_bready;
      axi_rfire_seen = axi_rvalid && axi_rready;
    end
  end

  // An access taken shortly before or during a core reset may end in SLVERR
  function automatic bit reset_overlaps(input longint issued, input longint answered);
    return core_resets > 0 && core_fall >= issued - 2 * SYNC_GRACE && core_fall <= answered;
  endfunction

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           output logic [1:0] resp, output bit cancelled,
                           output longint issued, output longint answered);
    bit     aw_fire = 1'b0;
    bit     w_fire = 1'b0;
    bit     b_fire = 1'b0;
    bit     aw_done = 1'b0;
    bit     w_done = 1'b0;
    int     w_delay;
    longint start;

    while (axi_write_busy) @(posedge clk);
    axi_write_busy = 1'b1;
    cancelled = 1'b0;
    resp = RESP_SLVERR;
    w_delay = axi_wait_pct != 0 ? $urandom_range(3) : 0;
    axi_edge();
    start = cycle;
    issued = cycle;
    answered = cycle;
    cfg_write_issue(addr, data);
    axi_expect_b = 1'b1;
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = 4'($urandom);
    axi_awvalid = 1'b1;
    axi_wvalid = w_delay == 0;

    // Address and data, in any order
    while (!(aw_done && w_done)) begin
      #0.001;
      aw_fire = axi_awvalid && axi_awready;
      w_fire = axi_wvalid && axi_wready;
      axi_edge();
      if (!rst_axi_n) begin
        cancelled = 1'b1;
        break;
      end
      if (aw_fire) begin
        axi_awvalid = 1'b0;
        aw_done = 1'b1;
      end
      if (w_fire) begin
        axi_wvalid = 1'b0;
        w_done = 1'b1;
      end
      if (aw_done && w_done) issued = cycle;
      if (!w_done && !axi_wvalid) begin
        if (w_delay > 0) w_delay--;
        if (w_delay == 0) axi_wvalid = 1'b1;
      end
      if (cycle - start > axi_timeout) begin
        fail($sformatf("AXI write to %03x not accepted", addr));
        cancelled = 1'b1;
        break;
      end
    end

    // Write response
    while (!cancelled) begin
      axi_bready = axi_wait_pct == 0 || $urandom_range(99) >= axi_wait_pct;
      #0.001;
      b_fire = axi_bvalid && axi_bready;
      if (b_fire) begin
        resp = axi_bresp;
        answered = cycle;
      end
      axi_edge();
      if (b_fire) break;
      if (!rst_axi_n) begin
        cancelled = 1'b1;
        break;
      end
      if (cycle - start > axi_timeout) begin
        fail($sformatf("AXI write to %03x not answered", addr));
        cancelled = 1'b1;
        break;
      end
    end

    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_expect_b = 1'b0;
    cfg_write_done(addr, data, resp, !cancelled && !reset_overlaps(issued, answered), cancelled);
    axi_write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data,
                          output logic [1:0] resp, output bit cancelled,
                          output longint issued, output longint answered);
    bit     ar_fire = 1'b0;
    bit     r_fire = 1'b0;
    longint start;

    while (axi_read_busy) @(posedge clk);
    axi_read_busy = 1'b1;
    cancelled = 1'b0;
    data = '0;
    resp = RESP_SLVERR;
    axi_edge();
    start = cycle;
    issued = cycle;
    answered = cycle;
    axi_expect_r = 1'b1;
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    issued_window_start();

    forever begin
      #0.001;
      ar_fire = axi_arvalid && axi_arready;
      axi_edge();
      if (!rst_axi_n) begin
        cancelled = 1'b1;
        break;
      end
      if (ar_fire) begin
        issued = cycle;
        break;
      end
      if (cycle - start > axi_timeout) begin
        fail($sformatf("AXI read of %03x not accepted", addr));
        cancelled = 1'b1;
        break;
      end
    end
    axi_arvalid = 1'b0;

    while (!cancelled) begin
      axi_rready = axi_wait_pct == 0 || $urandom_range(99) >= axi_wait_pct;
      #0.001;
      r_fire = axi_rvalid && axi_rready;
      if (r_fire) begin
        data = axi_rdata;
        resp = axi_rresp;
        answered = cycle;
      end
      axi_edge();
      if (r_fire) break;
      if (!rst_axi_n) begin
        cancelled = 1'b1;
        break;
      end
      if (cycle - start > axi_timeout) begin
        fail($sformatf("AXI read of %03x not answered", addr));
        cancelled = 1'b1;
        break;
      end
    end
    axi_rready = 1'b0;
    axi_expect_r = 1'b0;
    axi_read_busy = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Register checks from the specification
  // --------------------------------------------------------------------------

  function automatic logic [1:0] write_resp_of(input logic [11:0] addr);
    return (is_cfg(addr) || is_mask(addr)) ? RESP_OKAY : RESP_SLVERR;
  endfunction

  function automatic bit readable(input logic [11:0] addr);
    return addr == A_ID || addr == A_STATUS || addr == A_HIT || addr == A_MISS || addr == A_ATS
           || is_mask(addr) || is_cfg(addr) || is_stat(addr);
  endfunction

  // General checks of a read that completed; a case may add an exact value
  function automatic void check_read(input logic [11:0] addr, input logic [31:0] data,
                                     input logic [1:0] resp, input longint issued,
                                     input longint answered);
    int     f;
    longint low;
    longint high;
    int     burst;

    if (reset_overlaps(issued, answered)) begin
      if (resp == RESP_SLVERR && data == '0) return;
      if (resp == RESP_OKAY && answered <= core_fall + REPLY_GRACE) return;
      fail($sformatf("read of %03x taken at %0d, rst_n low at %0d, answered at %0d: resp %0d data %08x",
                     addr, issued, core_fall, answered, resp, data));
      return;
    end
    if (resp == RESP_SLVERR && data != '0) begin
      fail($sformatf("read of %03x: SLVERR with data %08x", addr, data));
    end
    if (!readable(addr)) begin
      if (resp != RESP_SLVERR) fail($sformatf("read of %03x: resp %0d, expected SLVERR", addr, resp));
      return;
    end
    if (resp != RESP_OKAY) begin
      fail($sformatf("read of %03x: resp %0d, expected OKAY", addr, resp));
      return;
    end

    if (addr == A_ID) begin
      if (data[31:8] != 24'h4A4F00 || data[7:0] < 8'd16 || data[7:0] > 8'd48) begin
        fail($sformatf("ID reads %08x", data));
      end
    end else if (addr == A_STATUS) begin
      if (data[0] || data[13:8] > tracker_entries || (data & ~32'h3F03) != '0) begin
        fail($sformatf("STATUS reads %08x", data));
      end
    end else if (addr == A_ATS) begin
      low = ats_total_at[(issued - 4) % 64];
      high = ats_total;
      if (issued < 4 || answered - issued > 60) low = 0;
      if (longint'(data) < low || longint'(data) > high) begin
        fail($sformatf("ATS_COUNT reads %0d, requests seen %0d..%0d", data, low, high));
      end
    end else if (addr == A_HIT || addr == A_MISS) begin
      if (longint'(data) > accepted_total) begin
        fail($sformatf("%s reads %0d after %0d requests", addr == A_HIT ? "HIT_COUNT" : "MISS_COUNT",
                       data, accepted_total));
      end
    end else if (is_mask(addr)) begin
      if (data[31:16] != '0) fail($sformatf("CLASS_MASK reads %08x", data));
      if (axi_write_busy == 1'b0 && data[15:0] != mask_shadow[(addr - A_MASK) >> 2]) begin
        fail($sformatf("CLASS_MASK %03x reads %04x, written %04x", addr, data[15:0],
                       mask_shadow[(addr - A_MASK) >> 2]));
      end
    end else if (is_cfg(addr)) begin
      f = int'((addr - A_CFG) >> 2);
      if (cfg_writes_pending[f] == 0 && !cfg_unknown[f] && data != cfg_shadow[f]) begin
        fail($sformatf("FUNC_CFG[%0d] reads %08x, written %08x", f, data, cfg_shadow[f]));
      end
    end else if (is_stat(addr)) begin
      f = int'((addr - A_STAT) >> 2);
      burst = cfg_burst(cfg_shadow[f]);
      if ((data & ~32'h001F_3F3F) != '0 || data[5:0] > data[13:8]
          || data[13:8] > tracker_entries) begin
        fail($sformatf("FUNC_STAT[%0d] reads %08x", f, data));
      end
      if (cfg_writes_pending[f] == 0
          && (int'(data[5:0]) > cap_limit[f] || int'(data[20:16]) > burst)) begin
        fail($sformatf("FUNC_STAT[%0d] reads %08x with cap %0d and burst %0d", f, data,
                       cap_limit[f], burst));
      end
      if (int'(data[5:0]) > issued_peak[f]) begin
        fail_fault("1c", $sformatf("FUNC_STAT[%0d] reads %08x, issued %0d with at most %0d requests transferred and not completed",
                                   f, data, data[5:0], issued_peak[f]));
      end
    end
  endfunction

  function automatic void check_write(input logic [11:0] addr, input logic [1:0] resp,
                                      input longint issued, input longint answered);
    if (reset_overlaps(issued, answered) && resp == RESP_SLVERR) return;
    if (resp != write_resp_of(addr)) begin
      fail($sformatf("write to %03x: resp %0d, expected %0d", addr, resp, write_resp_of(addr)));
    end
  endfunction

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit         cancelled;
    longint     issued;
    longint     answered;
    axi_write(addr, data, resp, cancelled, issued, answered);
    if (!cancelled) check_write(addr, resp, issued, answered);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit         cancelled;
    longint     issued;
    longint     answered;
    axi_read(addr, data, resp, cancelled, issued, answered);
    if (!cancelled) check_read(addr, data, resp, issued, answered);
  endtask

  task automatic set_cfg(input int func, input bit enable, input int klass, input int cap,
                         input int burst, input int interval);
    reg_write(A_CFG + 12'(func * 4), {4'd0, 12'(interval), 5'(burst), 6'(cap), 4'(klass), enable});
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic wait_clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_running();
    longint start = cycle;
    while (!core_running()) begin
      @(posedge clk);
      if (cycle - start > INIT_CLOCKS + READY_LATEST + 100) begin
        fail("block never became ready after reset");
        finish_run();
      end
    end
  endtask

  function automatic bit ports_idle(input int port);
    if (port >= 0) return port_queue[port].size() == 0 && pending_count[port] == 0;
    for (int p = 0; p < PORTS; p++) begin
      if (port_queue[p].size() != 0 || pending_count[p] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drain(input int port = -1, input int limit = 60000);
    longint start = cycle;
    while (!ports_idle(port)
           || (port < 0 && (ats_out.size() != 0 || cpl_queue.size() != 0 || cpl_driving
                            || inv_busy || inv_driving))) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        hang($sformatf("drain did not finish in %0d clocks", limit));
        return;
      end
    end
    wait_clocks(4);
  endtask

  // Pulls one or both reset pins low for `length` clocks at `phase_ps` after
  // a clk rising edge, then waits for the block to come back.
  task automatic apply_reset(input bit core, input bit axi, input int length = MIN_RESET,
                             input int phase_ps = 100, input bit wait_ready = 1'b1);
    @(posedge clk);
    #(phase_ps / 1000.0);
    if (verbose) $display("%0d: reset%s%s for %0d clocks", cycle, core ? " core" : "",
                          axi ? " axi" : "", length);
    if (core) begin
      rst_n = 1'b0;
      core_reset_begin();
    end
    if (axi) begin
      rst_axi_n = 1'b0;
      axi_fall = cycle;
      axi_expect_b = 1'b0;
      axi_expect_r = 1'b0;
    end
    repeat (length) @(posedge clk);
    #(phase_ps / 1000.0);
    if (core) begin
      rst_n = 1'b1;
      core_rise = cycle;
    end
    if (axi) begin
      rst_axi_n = 1'b1;
      axi_rise = cycle;
    end
    if (wait_ready) begin
      if (core) wait_running();
      if (axi) wait_clocks(8);
    end
  endtask

  task automatic send_inval(input int func, input logic [35:0] vpn, input int size,
                            input logic [15:0] itag, input bit wait_accept);
    inval_t item;
    int     target;
    longint start = cycle;
    item.func = func;
    item.vpn = vpn;
    item.size = size;
    item.itag = itag;
    inv_queue.push_back(item);
    target = inv_accepted_count + inv_queue.size();
    while (wait_accept && inv_accepted_count < target) begin
      @(posedge clk);
      if (cycle - start > WATCHDOG / 2) begin
        hang("invalidation not accepted");
        return;
      end
    end
  endtask

  task automatic wait_icpl(input logic [15:0] itag);
    longint start = cycle;
    while (inv_busy || inv_driving) begin
      @(posedge clk);
      if (cycle - start > WATCHDOG / 2) begin
        hang($sformatf("no invalidation completion for itag %04x", itag));
        return;
      end
    end
    if (!case_abort && last_icpl != itag) fail($sformatf("last invalidation completion %04x, case waits for %04x",
                                          last_icpl, itag));
  endtask

  task automatic wait_ats_count(input int func, input logic [35:0] vpn, input int count);
    longint start = cycle;
    longint key = page_key(func, vpn);
    while (!ats_per_page.exists(key) || ats_per_page[key] < count) begin
      @(posedge clk);
      if (cycle - start > WATCHDOG / 2) begin
        hang($sformatf("no ATS request %0d for f%0d page %09x", count, func, vpn));
        return;
      end
    end
  endtask

  function automatic int ats_count_of(input int func, input logic [35:0] vpn);
    longint key = page_key(func, vpn);
    return ats_per_page.exists(key) ? ats_per_page[key] : 0;
  endfunction

  function automatic void set_traffic_defaults();
    host_vary = 1'b0;
    host_delay = 20;
    host_jitter = 0;
    host_shuffle = 1'b0;
    ats_req_ready_pct = 100;
    icpl_ready_pct = 100;
    ats_stall = 1'b0;
    axi_wait_pct = 0;
    for (int p = 0; p < PORTS; p++) begin
      rsp_stall[p] = 1'b0;
      rsp_ready_pct[p] = 100;
    end
  endfunction

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  task automatic run_case(input string path);
    int          fd;
    string       line;
    string       command;
    string       word;
    string       name;
    int          fields;
    int          port;
    int          func;
    int          stream;
    int          posted;
    int          status;
    int          count;
    int          low;
    int          high;
    int          version;
    int          size;
    int          value;
    int          read_bit;
    int          write_bit;
    int          error_bit;
    logic [15:0] tag;
    logic [47:0] iova;
    logic [15:0] length;
    logic [51:0] pa;
    logic [35:0] vpn;
    logic [39:0] ppn;
    logic [15:0] itag;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] got;
    logic [1:0]  resp;
    logic [1:0]  got_resp;
    bit          cancelled;
    longint      issued;
    longint      answered;
    int          line_number = 0;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open case %s", path));
      return;
    end
    in_case = 1'b1;
    case_abort = 1'b0;
    while (!case_abort && $fgets(line, fd)) begin
      line_number++;
      command = "";
      fields = $sscanf(line, "%s", command);
      if (command == "" || command.substr(0, 0) == "#") continue;

      case (command)
        "case": begin
          fields = $sscanf(line, "%s %s", command, name);
          $display("case %s", name);
        end

        "reset": begin
          fields = $sscanf(line, "%s %s", command, word);
          apply_reset(word != "axi", word != "core");
          if (word != "axi") set_traffic_defaults();
        end

        "host": begin
          fields = $sscanf(line, "%s %s %d", command, word, value);
          if (fields == 3 && word == "delay") host_delay = value;
          else fields = 0;
        end

        "pte": begin
          fields = $sscanf(line, "%s %d %h %d %h %d %d %d", command, func, vpn, version, ppn,
                           read_bit, write_bit, error_bit);
          if (fields == 8) begin
            pte_override[(longint'(version) << 42) | page_key(func, vpn)] =
              {1'(error_bit), 1'(write_bit), 1'(read_bit), ppn};
          end
        end

        "hold": begin
          fields = $sscanf(line, "%s %d %h", command, func, vpn);
          if (fields == 3) hold_page[page_key(func, vpn)] = 1'b1;
        end

        "release": begin
          fields = $sscanf(line, "%s %d %h %d", command, func, vpn, value);
          if (fields == 4) void'(release_page(func, vpn, value));
        end

        "spurious": begin
          fields = $sscanf(line, "%s %s", command, word);
          if (word == "old") begin
            foreach (stale_ids[i]) send_spurious(stale_ids[i]);
          end else begin
            fields = $sscanf(line, "%s %d", command, value);
            if (ats_out.exists(value)) fail($sformatf("case sends a stray completion for live id %0d", value));
            else send_spurious(value);
          end
          wait_clocks(4);
        end

        "req": begin
          fields = $sscanf(line, "%s %d %h %d %d %h %h %d %d %h", command, port, tag, func,
                           stream, iova, length, posted, status, pa);
          if (fields == 10) begin
            push_request(port, func, stream, iova, length, posted[0], tag, 4'(status), pa);
          end
        end

        "rsp": begin
          fields = $sscanf(line, "%s %d %d", command, port, value);
          if (fields == 3) rsp_stall[port] = value == 0;
        end

        "wait": begin
          fields = $sscanf(line, "%s %d", command, value);
          if (fields == 2) wait_clocks(value);
        end

        "drain": begin
          drain();
          fields = 1;
        end

        "drainport": begin
          fields = $sscanf(line, "%s %d", command, port);
          if (fields == 2) drain(port);
        end

        "waitats": begin
          fields = $sscanf(line, "%s %d %h %d", command, func, vpn, count);
          if (fields == 4) wait_ats_count(func, vpn, count);
        end

        "ats": begin
          fields = $sscanf(line, "%s %d %h %d %d", command, func, vpn, low, high);
          if (fields == 5) begin
            count = ats_count_of(func, vpn);
            if (count < low || count > high) begin
              fail($sformatf("%s: %0d ATS requests for f%0d page %09x, expected %0d..%0d",
                             name, count, func, vpn, low, high));
            end
          end
        end

        "inv": begin
          fields = $sscanf(line, "%s %d %h %d %h", command, func, vpn, size, itag);
          if (fields == 5) send_inval(func, vpn, size, itag, 1'b1);
        end

        "icpl": begin
          fields = $sscanf(line, "%s %h", command, itag);
          if (fields == 2) wait_icpl(itag);
        end

        "axiw": begin
          fields = $sscanf(line, "%s %h %h %d", command, addr, data, value);
          if (fields == 4) begin
            axi_write(addr, data, got_resp, cancelled, issued, answered);
            if (cancelled || got_resp != 2'(value)) begin
              fail($sformatf("%s: write %03x resp %0d, expected %0d", name, addr, got_resp, value));
            end
            check_write(addr, got_resp, issued, answered);
          end
        end

        "axir": begin
          fields = $sscanf(line, "%s %h %h %h %d", command, addr, data, mask, value);
          if (fields == 5) begin
            axi_read(addr, got, got_resp, cancelled, issued, answered);
            if (cancelled || got_resp != 2'(value) || ((got ^ data) & mask) != '0) begin
              fail($sformatf("%s: read %03x gives %08x resp %0d, expected %08x mask %08x resp %0d",
                             name, addr, got, got_resp, data, mask, value));
            end
            check_read(addr, got, got_resp, issued, answered);
          end
        end

        "end": break;

        default: fields = 0;
      endcase

      if (fields <= 0) begin
        fail($sformatf("%s line %0d not understood: %s", path, line_number, line));
      end
    end
    $fclose(fd);
    if (!case_abort) drain();
    if (case_abort) begin
      $display("case %s abandoned, core reset", name);
      apply_reset(1'b1, 1'b0);
    end
    in_case = 1'b0;
    case_abort = 1'b0;
  endtask

  task automatic run_case_list(input string list);
    int    fd;
    string line;
    string path;
    int    cases = 0;

    fd = $fopen(list, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open case list %s", list));
      return;
    end
    while ($fgets(line, fd)) begin
      path = "";
      void'($sscanf(line, "%s", path));
      if (path == "" || path.substr(0, 0) == "#") continue;
      run_case(path);
      cases++;
    end
    $fclose(fd);
    if (cases == 0) fail($sformatf("case list %s holds no case", list));
    $display("%0d cases from %s", cases, list);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  int          gen_functions [$];
  int          gen_pages = 64;
  int          gen_posted_pct = 50;
  int          gen_cross_pct = 2;
  int          gen_streams = 4;
  int          gen_issue_pct = 100;
  int          gen_conflict_pct = 0;
  int          gen_depth = 2;
  logic [35:0] gen_base = 36'h10_0000;
  bit          gen_on [PORTS];

  function automatic logic [35:0] gen_page(input int index, input int slot);
    logic [35:0] vpn;
    vpn = gen_base + (36'(index) << 20) + 36'(index * gen_pages + slot);
    if (gen_conflict_pct != 0 && $urandom_range(99) < gen_conflict_pct) begin
      vpn = vpn + (36'($urandom_range(1, 3)) << 11);
    end
    return vpn;
  endfunction

  function automatic void gen_request(input int port);
    int          index;
    int          func;
    logic [35:0] vpn;
    logic [15:0] length;
    logic [11:0] offset;
    bit          posted;

    index = $urandom_range(gen_functions.size() - 1);
    func = gen_functions[index];
    vpn = gen_page(index, $urandom_range(gen_pages - 1));
    if ($urandom_range(99) < gen_cross_pct) begin
      length = 16'($urandom_range(16'h100, 16'h1FF));
      offset = 12'($urandom_range(12'hF01, 12'hFFF));
    end else begin
      case ($urandom_range(3))
        0: length = 16'h0007;
        1: length = 16'h003F;
        2: length = 16'h00FF;
        default: length = 16'h01FF;
      endcase
      offset = 12'($urandom_range(0, 4095 - int'(length)));
    end
    posted = $urandom_range(99) < gen_posted_pct;
    push_request(port, func, $urandom_range(gen_streams - 1), {vpn, offset}, length, posted,
                 fresh_tag(port), ST_ANY, '0);
  endfunction

  always @(posedge clk) begin
    if (core_running()) begin
      for (int p = 0; p < PORTS; p++) begin
        if (gen_on[p] && port_queue[p].size() < gen_depth && $urandom_range(99) < gen_issue_pct) begin
          gen_request(p);
        end
      end
    end
  end

  function automatic void traffic(input bit on);
    for (int p = 0; p < PORTS; p++) gen_on[p] = on;
  endfunction

  // Register traffic beside the DMA traffic
  bit reg_traffic_on = 1'b0;
  bit reg_traffic_busy = 1'b0;

  task automatic reg_traffic();
    logic [31:0] data;
    int          choice;
    int          f;
    reg_traffic_busy = 1'b1;
    while (reg_traffic_on) begin
      wait_clocks($urandom_range(20, 200));
      if (!reg_traffic_on) break;
      choice = $urandom_range(99);
      f = gen_functions[$urandom_range(gen_functions.size() - 1)];
      if (choice < 40) begin
        reg_read(12'($urandom_range(0, 1023) * 4), data);
      end else if (choice < 70) begin
        case ($urandom_range(4))
          0: reg_read(A_ATS, data);
          1: reg_read(A_STAT + 12'(f * 4), data);
          2: reg_read(A_CFG + 12'(f * 4), data);
          3: reg_read(A_STATUS, data);
          default: reg_read(A_HIT, data);
        endcase
      end else if (choice < 90) begin
        set_cfg(f, $urandom_range(9) != 0, $urandom_range(3), $urandom_range(1, 8),
                $urandom_range(1, 8), $urandom_range(1, 12));
      end else begin
        reg_write(A_MASK + 12'($urandom_range(1, 3) * 4), 16'($urandom));
      end
    end
    reg_traffic_busy = 1'b0;
  endtask

  task automatic stop_reg_traffic();
    reg_traffic_on = 1'b0;
    while (reg_traffic_busy) @(posedge clk);
  endtask

  task automatic restore_config();
    foreach (gen_functions[i]) set_cfg(gen_functions[i], 1, 0, 8, 8, 1);
  endtask

  // Counters against the bench's own counts at a quiet point
  task automatic check_counters();
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] requests;
    logic [31:0] data;
    reg_read(A_HIT, hits);
    reg_read(A_MISS, misses);
    reg_read(A_ATS, requests);
    if (longint'(requests) != ats_total) begin
      fail($sformatf("ATS_COUNT %0d, requests seen %0d", requests, ats_total));
    end
    if (longint'(hits) + longint'(misses) < accepted_total - accepted_cross
        || longint'(hits) + longint'(misses) > accepted_total) begin
      fail($sformatf("HIT_COUNT %0d + MISS_COUNT %0d against %0d lookups and %0d CROSS requests",
                     hits, misses, accepted_total - accepted_cross, accepted_cross));
    end
    foreach (gen_functions[i]) begin
      reg_read(A_STAT + 12'(gen_functions[i] * 4), data);
      if (data[13:0] != '0) begin
        fail($sformatf("FUNC_STAT[%0d] reads %08x with nothing outstanding", gen_functions[i], data));
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic start_up();
    logic [31:0] id;
    shadow_reset();
    set_traffic_defaults();
    for (int p = 0; p < PORTS; p++) begin
      next_tag[p] = p << 12;
      gen_on[p] = 1'b0;
      first_ready[p] = -1;
      first_accept[p] = -1;
      pending_count[p] = 0;
      rsp_total[p] = 0;
    end
    for (int f = 0; f < FUNCTIONS; f++) begin
      ats_issued[f] = 0;
      issued_peak[f] = 0;
      issued_drop_at[f] = -1;
      disable_last[f] = -1;
    end
    repeat (2 * MIN_RESET) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    core_rise = cycle;
    axi_rise = cycle;
    wait_running();
    reg_read(A_ID, id);
    if (id[31:8] == 24'h4A4F00 && id[7:0] >= 8'd16 && id[7:0] <= 8'd48) begin
      tracker_entries = int'(id[7:0]);
    end
    $display("ID %08x, %0d tracker entries", id, tracker_entries);
  endtask

  // --------------------------------------------------------------------------
  // Random traffic with every kind of backpressure
  // --------------------------------------------------------------------------

  task automatic test_random();
    host_vary = 1'b1;
    host_delay = 4;
    host_jitter = 120;
    host_shuffle = 1'b1;
    ats_req_ready_pct = 80;
    icpl_ready_pct = 70;
    axi_wait_pct = 30;
    for (int p = 0; p < PORTS; p++) rsp_ready_pct[p] = 60 + 10 * p;
    gen_functions = '{1, 2, 3, 4, 9, 10};
    gen_pages = 48;
    gen_conflict_pct = 10;
    gen_streams = 6;
    gen_posted_pct = 50;
    gen_cross_pct = 3;
    gen_issue_pct = 70;
    reg_write(A_MASK + 12'(4 * 1), 16'h5555);
    reg_write(A_MASK + 12'(4 * 2), 16'h0000);
    set_cfg(9, 1, 1, 4, 4, 6);
    set_cfg(10, 1, 2, 8, 8, 1);

    reg_traffic_on = 1'b1;
    fork
      reg_traffic();
    join_none
    traffic(1'b1);
    for (int round = 0; round < 24; round++) begin
      wait_clocks($urandom_range(400, 900));
      if ($urandom_range(2) == 0) begin
        int index;
        index = $urandom_range(gen_functions.size() - 1);
        send_inval(gen_functions[index], gen_page(index, $urandom_range(gen_pages - 1)),
                   $urandom_range(0, 5), 16'($urandom), 1'b0);
      end
      if (round == 12) begin
        for (int p = 0; p < PORTS; p++) rsp_stall[p] = 1'b1;
        wait_clocks(300);
        for (int p = 0; p < PORTS; p++) rsp_stall[p] = 1'b0;
      end
    end
    traffic(1'b0);
    stop_reg_traffic();
    restore_config();
    drain();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Ordering, merging, R1 and R3
  // --------------------------------------------------------------------------

  // A lone posted hit on every {port, stream}, which must take 7 clocks
  task automatic lone_posted_hits(input logic [35:0] base, input string when);
    bit done;
    for (int p = 0; p < PORTS; p++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        push_request(p, 48, stream, {base + 36'(stream), 12'h200}, 16'h3F, 1'b1, fresh_tag(p),
                     ST_ANY, '0);
        wait_ports(4'(1 << p), 100, done);
        if (!done) begin
          fail($sformatf("port %0d stream %0d: posted hit %s not answered in 100 clocks", p,
                         stream, when));
        end else if (last_latency[p] != 7) begin
          fail($sformatf("port %0d stream %0d: posted hit %s answered after %0d clocks, not 7",
                         p, stream, when, last_latency[p]));
        end
      end
    end
    drain();
  endtask

  // Posted hits on every {port, stream} take the direct path, before and
  // after three posted misses of the stream were parked together
  task automatic posted_lanes();
    logic [35:0] base = 36'h3_8000;
    logic [35:0] fresh = 36'h3_9000;

    for (int stream = 0; stream < STREAMS; stream++) begin
      push_request(stream % PORTS, 48, 0, {base + 36'(stream), 12'h0}, 16'h3F, 1'b0,
                   fresh_tag(stream % PORTS), ST_ANY, '0);
    end
    drain();
    lone_posted_hits(base, "with nothing parked");

    // Eight streams at a time keep each port within its 32 descriptors
    for (int group = 0; group < STREAMS; group += 8) begin
      for (int stream = group; stream < group + 8; stream++) begin
        for (int p = 0; p < PORTS; p++) begin
          for (int i = 0; i < 3; i++) begin
            push_request(p, 48, stream, {fresh + 36'(stream), 12'(64 * i)}, 16'h3F, 1'b1,
                         fresh_tag(p), ST_ANY, '0);
          end
        end
      end
      drain();
    end
    lone_posted_hits(fresh, "after three parked misses");
  endtask

  // Port 3 stream 28 with four posted misses parked together and replayed
  // one at a time, then a fifth alone. Its posted hits must go direct after.
  task automatic stacked_misses();
    logic [35:0] page [5];
    longint      start;
    bit          done;
    bit          sent;

    for (int i = 0; i < 5; i++) page[i] = 36'h3_A000 + 36'(i);

    // Four held completions
    for (int i = 0; i < 4; i++) begin
      hold_page[page_key(48, page[i])] = 1'b1;
      push_page(3, 48, 28, page[i], 1'b1);
    end
    start = cycle;
    do begin
      @(posedge clk);
      sent = 1'b1;
      for (int i = 0; i < 4; i++) begin
        if (ats_count_of(48, page[i]) == 0) sent = 1'b0;
      end
    end while (!sent && cycle - start < 300);
    if (!sent) fail("stacked misses: port 3 stream 28 sent no ATS request for a held page");
    wait_clocks(20);

    // Released in order, one replay at a time
    for (int i = 0; i < 4; i++) begin
      void'(release_page(48, page[i], 0));
      wait_clocks(40);
    end
    drain();

    push_page(3, 48, 28, page[4], 1'b1);
    drain();

    // Nothing parked now
    for (int i = 0; i < 5; i++) begin
      push_request(3, 48, 28, {page[i], 12'h200}, 16'h3F, 1'b1, fresh_tag(3), ST_ANY, '0);
      wait_ports(4'b1000, 100, done);
      if (!done) begin
        fail($sformatf("stacked misses: posted hit %0d of port 3 stream 28 not answered in 100 clocks", i));
      end else if (last_latency[3] != 7) begin
        fail($sformatf("stacked misses: posted hit %0d of port 3 stream 28 answered after %0d clocks, not 7",
                       i, last_latency[3]));
      end
    end
    drain();
  endtask

  task automatic test_order();
    logic [35:0] vpn;
    longint      start;
    longint      responses;
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    int          rate;

    run_case_list("tests/cases/order.lst");
    set_traffic_defaults();

    // Posted streams behind parked misses, long and uneven completions
    host_delay = 20;
    host_jitter = 200;
    host_shuffle = 1'b1;
    gen_functions = '{50, 51};
    gen_pages = 24;
    gen_streams = 3;
    gen_posted_pct = 85;
    gen_cross_pct = 4;
    gen_issue_pct = 60;
    gen_conflict_pct = 0;
    traffic(1'b1);
    wait_clocks(3000);
    traffic(1'b0);
    drain();

    // One page from every port in the same clock
    host_jitter = 0;
    host_shuffle = 1'b0;
    for (int i = 0; i < 16; i++) begin
      vpn = 36'h2_0000 + 36'(i * 9);
      for (int p = 0; p < PORTS; p++) begin
        push_request(p, 52, i % 4, {vpn, 12'(p * 64)}, 16'h3F, (p + i) % 2, fresh_tag(p), ST_ANY, '0);
      end
      wait_clocks(i % 5);
    end
    drain();
    for (int i = 0; i < 16; i++) begin
      vpn = 36'h2_0000 + 36'(i * 9);
      if (ats_count_of(52, vpn) != 1) begin
        fail($sformatf("merge: %0d ATS requests for page %09x", ats_count_of(52, vpn), vpn));
      end
    end

    // R1: a steady posted stream to one missing page, completion swept past the fill
    for (int delay = 2; delay <= 40; delay++) begin
      host_delay = delay;
      vpn = 36'h3_0000 + 36'(delay * 8 + delay % 8);
      for (int i = 0; i < 40; i++) begin
        push_request(0, 53, 1, {vpn, 12'(i * 64)}, 16'h3F, 1'b1, fresh_tag(0), ST_ANY, '0);
      end
      drain();
      if (ats_count_of(53, vpn) != 1) begin
        fail($sformatf("R1: %0d ATS requests for page %09x with completion delay %0d",
                       ats_count_of(53, vpn), vpn, delay));
      end
    end

    posted_lanes();
    stacked_misses();

    // R3: posted streams from a cold cache return to more than 3 hits a clock
    apply_reset(1'b1, 1'b0);
    set_traffic_defaults();
    host_delay = 30;
    gen_functions = '{54, 55, 56, 57};
    gen_base = 36'h30_0000;
    gen_pages = 64;
    gen_streams = 1;
    gen_posted_pct = 100;
    gen_cross_pct = 0;
    gen_issue_pct = 100;
    gen_depth = 4;
    traffic(1'b1);
    start = cycle;
    reg_read(A_MISS, misses_before);
    misses_after = misses_before + 1;
    while (misses_after != misses_before && cycle - start < 20000) begin
      misses_before = misses_after;
      wait_clocks(500);
      reg_read(A_MISS, misses_after);
    end
    $display("R3: no miss in 500 clocks after %0d clocks from cold", cycle - start);
    start = cycle;
    responses = rsp_total[0] + rsp_total[1] + rsp_total[2] + rsp_total[3];
    wait_clocks(2000);
    responses = rsp_total[0] + rsp_total[1] + rsp_total[2] + rsp_total[3] - responses;
    reg_read(A_MISS, misses_after);
    rate = int'((responses - longint'(misses_after - misses_before)) * 1000 / (cycle - start));
    traffic(1'b0);
    gen_depth = 2;
    drain();
    $display("R3: %0d hits per 1000 clocks once warm (%0d misses in the window)", rate,
             misses_after - misses_before);
    if (rate < 3000) fail($sformatf("R3: %0d hits per 1000 clocks once warm, below 3000", rate));
  endtask

  // --------------------------------------------------------------------------
  // Governor: cap, rate, class masks, R4 and R5
  // --------------------------------------------------------------------------

  task automatic test_governor();
    logic [31:0] data;
    logic [31:0] hits_before;
    logic [31:0] misses_before;
    logic [31:0] hits_after;
    logic [31:0] misses_after;
    logic [1:0]  resp;
    bit          cancelled;
    longint      issued;
    longint      answered;
    longint      start;
    longint      responses;
    longint      worst;
    int          rate;

    run_case_list("tests/cases/governor.lst");
    set_traffic_defaults();

    // R4: a throttled function beside full-rate traffic of others
    host_delay = 30;
    for (int b = 0; b < 64; b++) begin
      push_request(1 + b % 3, 56, 0, {36'h5_0000 + 36'(b), 12'h0}, 16'h3F, 1'b0,
                   fresh_tag(1 + b % 3), ST_ANY, '0);
    end
    drain();
    set_cfg(55, 1, 0, 2, 1, 4095);
    for (int i = 0; i < 32; i++) begin
      push_request(0, 55, i % 4, {36'h6_0000 + 36'(i * 3), 12'h40}, 16'h3F, i % 2,
                   fresh_tag(0), ST_ANY, '0);
    end
    gen_functions = '{56};
    gen_base = 36'h5_0000;
    gen_pages = 64;
    gen_conflict_pct = 0;
    gen_streams = 4;
    gen_posted_pct = 50;
    gen_cross_pct = 0;
    gen_issue_pct = 100;
    wait_clocks(500);
    for (int p = 1; p < PORTS; p++) gen_on[p] = 1'b1;
    wait_clocks(200);
    start = cycle;
    responses = rsp_total[1] + rsp_total[2] + rsp_total[3];
    wait_clocks(2000);
    responses = rsp_total[1] + rsp_total[2] + rsp_total[3] - responses;
    rate = int'(responses * 1000 / (cycle - start));
    $display("R4: ports 1 to 3 answer %0d per 1000 clocks beside a throttled function", rate);
    if (rate < 2000) fail($sformatf("R4: ports 1 to 3 answer only %0d per 1000 clocks", rate));
    traffic(1'b0);
    set_cfg(55, 1, 0, 8, 8, 1);
    drain(-1, 5000);

    // Rate over long windows, with allocation bursts from two ports
    set_cfg(57, 1, 0, 4, 3, 40);
    for (int i = 0; i < 60; i++) begin
      push_request(i % 2, 57, i % 4, {36'h7_0000 + 36'(i), 12'h0}, 16'h3F, 1'b0,
                   fresh_tag(i % 2), ST_ANY, '0);
    end
    drain();

    // R5: register reads while 32 misses allocate
    host_delay = 150;
    worst = 0;
    for (int i = 0; i < 32; i++) begin
      push_request(i % 4, 58 + i % 4, i % 8, {36'h8_0000 + 36'(i), 12'h0}, 16'h3F, 1'b0,
                   fresh_tag(i % 4), ST_ANY, '0);
    end
    for (int i = 0; i < 10; i++) begin
      axi_read(A_CFG + 12'((58 + i % 4) * 4), data, resp, cancelled, issued, answered);
      check_read(A_CFG + 12'((58 + i % 4) * 4), data, resp, issued, answered);
      if (answered - issued > worst) worst = answered - issued;
    end
    $display("R5: longest FUNC_CFG read during an allocation burst %0d clocks", worst);
    if (worst > 400) fail($sformatf("R5: FUNC_CFG read took %0d clocks", worst));
    drain();

    // A class whose mask allows no way: every lookup misses
    reg_write(A_MASK + 12'(4 * 6), 16'h0000);
    set_cfg(59, 1, 6, 8, 8, 1);
    host_delay = 20;
    reg_read(A_HIT, hits_before);
    reg_read(A_MISS, misses_before);
    for (int i = 0; i < 48; i++) begin
      push_request(i % 4, 59, i % 3, {36'h9_0000 + 36'(i % 6), 12'h0}, 16'h3F, i % 2,
                   fresh_tag(i % 4), ST_ANY, '0);
      if (i % 4 == 3) wait_clocks(60);
    end
    drain();
    reg_read(A_HIT, hits_after);
    reg_read(A_MISS, misses_after);
    if (hits_after != hits_before || misses_after - misses_before != 48) begin
      fail($sformatf("class without ways: %0d hits and %0d misses for 48 lookups",
                     hits_after - hits_before, misses_after - misses_before));
    end

    token_floors();
    loaded_status_reads();
  endtask

  // --------------------------------------------------------------------------
  // Token floors of every function
  // --------------------------------------------------------------------------

  // A full burst of misses at once is sent within this many clocks of the
  // first (misses allocate while the floor covers them, so none waits for a
  // deferred retry)
  localparam int BURST_BOUND = 60;

  // Requests of a function fed above its rate, in a window of this length,
  // must reach a third of burst + W / interval. Allocation is judged on a
  // lower bound of the tokens, which a refused miss refreshes, and the miss
  // allocates only when it retries. A function fed every 11 clocks with one
  // token per 17 clocks was seen to send 8 to 11 requests in 300 clocks, so
  // a third (6) leaves room for the refresh and retry delays.
  localparam int RATE_WINDOW = 300;

  // FUNC_STAT entries in WAIT_ISSUE are covered by the function's tokens and
  // those due within the next TOKEN_LEAD clocks, and by one more when a
  // committed request can wait for its transfer. A committed request
  // transfers within 2 clocks while ats_req_ready is high.
  localparam int TOKEN_LEAD = 16;

  task automatic check_waiting(input int func, input string when);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          cancelled;
    longint      issued;
    longint      answered;
    int          waiting;
    int          allowed;
    int          interval;
    int          due;

    axi_read(A_STAT + 12'(func * 4), data, resp, cancelled, issued, answered);
    wait_clocks(4);
    if (cancelled || resp != RESP_OKAY) return;
    interval = cfg_interval(cfg_shadow[func]);
    due = interval != 0 ? (TOKEN_LEAD + interval - 1) / interval : 0;
    waiting = int'(data[13:8]) - int'(data[5:0]);
    allowed = int'(data[20:16]) + due;
    if (allowed > cfg_burst(cfg_shadow[func])) allowed = cfg_burst(cfg_shadow[func]);
    allowed += ats_last_of[func] >= issued ? 1 : 0;
    if (waiting > allowed) begin
      fail($sformatf("f%0d %s: FUNC_STAT %08x, %0d entries wait to send with %0d tokens",
                     func, when, data, waiting, data[20:16]));
    end
  endtask

  task automatic token_floors();
    logic [35:0] vpn = 36'hC_0000;
    longint      start;
    longint      sent_before [4];
    int          func;
    int          paused;
    int          sent;
    int          bound;
    bit          feeding;

    set_traffic_defaults();
    host_delay = 20;

    // Burst of 8 misses at a full bucket, one function at a time
    for (int f = 0; f < FUNCTIONS; f++) begin
      set_cfg(f, 1, 0, 63, 8, 4095);
      sent_before[0] = ats_sent_of[f];
      start = cycle;
      for (int i = 0; i < 8; i++) begin
        push_request(i % PORTS, f, (f + i) % STREAMS, {vpn, 12'h0}, 16'h3F, i % 2,
                     fresh_tag(i % PORTS), ST_ANY, '0);
        vpn++;
      end
      while (ats_sent_of[f] - sent_before[0] < 8 && cycle - start < 4 * BURST_BOUND) begin
        @(posedge clk);
      end
      if (ats_sent_of[f] - sent_before[0] < 8 || cycle - start > BURST_BOUND) begin
        fail($sformatf("f%0d with burst 8 sends %0d of 8 requests in %0d clocks", f,
                       ats_sent_of[f] - sent_before[0], cycle - start));
      end
    end
    drain();

    // Four functions fed above one token per 17 clocks, four others paused
    for (int round = 0; round < FUNCTIONS / 4; round++) begin
      for (int k = 0; k < 4; k++) begin
        func = 4 * round + k;
        paused = (func + FUNCTIONS / 2) % FUNCTIONS;
        set_cfg(func, 1, 0, 63, 1, 16);
        set_cfg(paused, 1, 0, 8, 0, 1);
        for (int i = 0; i < 2; i++) begin
          push_request((k + 2 * i) % PORTS, paused, 16 + k, {vpn, 12'h0}, 16'h3F, 1'b0,
                       fresh_tag((k + 2 * i) % PORTS), ST_ANY, '0);
          vpn++;
        end
      end
      for (int k = 0; k < 4; k++) sent_before[k] = ats_sent_of[4 * round + k];

      start = cycle;
      feeding = 1'b1;
      fork
        begin
          for (int t = 0; cycle - start < RATE_WINDOW; t++) begin
            for (int k = 0; k < 4; k++) begin
              push_request((k + t) % PORTS, 4 * round + k, t % 16, {vpn, 12'h0}, 16'h3F,
                           t % 2, fresh_tag((k + t) % PORTS), ST_ANY, '0);
              vpn++;
            end
            wait_clocks(11);
          end
          feeding = 1'b0;
        end
        begin
          // Reads start just after a transfer, and the next token is 16
          // clocks away
          for (int k = 0; feeding; k++) begin
            func = 4 * round + k % 4;
            sent = int'(ats_sent_of[func]);
            while (feeding && ats_sent_of[func] == sent) @(posedge clk);
            if (feeding) check_waiting(func, "fed above its rate");
          end
        end
      join

      for (int k = 0; k < 4; k++) begin
        func = 4 * round + k;
        sent = int'(ats_sent_of[func] - sent_before[k]);
        bound = (1 + RATE_WINDOW / 16) / 3;
        $display("%0d: f%0d sends %0d requests in %0d clocks (burst 1, interval 16)", cycle,
                 func, sent, RATE_WINDOW);
        if (sent < bound) begin
          fail($sformatf("f%0d sends %0d requests in %0d clocks with burst 1, interval 16, fewer than %0d",
                         func, sent, RATE_WINDOW, bound));
        end
        check_waiting((func + FUNCTIONS / 2) % FUNCTIONS, "paused");
      end
      for (int k = 0; k < 4; k++) begin
        reg_write(A_CFG + 12'((4 * round + k) * 4), CFG_RESET);
        reg_write(A_CFG + 12'(((4 * round + k + FUNCTIONS / 2) % FUNCTIONS) * 4), CFG_RESET);
      end
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // FUNC_STAT read back to back under a steady load of misses
  // --------------------------------------------------------------------------

  // A function fed one miss every 2 clocks keeps entries waiting for tokens,
  // so an entry allocated without a token shows in the next FUNC_STAT read.
  // Burst 9 with an interval of 5 or 6 clocks keeps the function short of
  // tokens rather than of tracker entries.
  localparam int LOAD_WINDOW = 400;
  localparam int LOAD_BURST  = 9;

  task automatic loaded_status_reads();
    logic [35:0] vpn = 36'hE_0000;
    int          intervals [2] = '{5, 6};
    int          func = 38;
    bit          feeding;

    set_traffic_defaults();
    host_delay = 20;

    foreach (intervals[n]) begin
      set_cfg(func, 1, 0, 63, LOAD_BURST, intervals[n]);
      feeding = 1'b1;
      fork
        begin
          for (int t = 0; t < LOAD_WINDOW / 2; t++) begin
            push_request(t % PORTS, func, t % STREAMS, {vpn, 12'h0}, 16'h3F, 1'b0,
                         fresh_tag(t % PORTS), ST_ANY, '0);
            vpn++;
            wait_clocks(2);
          end
          feeding = 1'b0;
        end
        begin
          while (feeding) begin
            check_waiting(func, $sformatf("loaded, interval %0d", intervals[n]));
          end
        end
      join
      drain();
    end
    reg_write(A_CFG + 12'(func * 4), CFG_RESET);
  endtask

  // --------------------------------------------------------------------------
  // Invalidation against completions, fills and replays
  // --------------------------------------------------------------------------

  task automatic test_inval();
    run_case_list("tests/cases/inval.lst");
    set_traffic_defaults();

    host_delay = 2;
    host_jitter = 90;
    host_shuffle = 1'b1;
    icpl_ready_pct = 60;
    for (int p = 0; p < PORTS; p++) rsp_ready_pct[p] = 85;
    gen_functions = '{60, 61};
    gen_base = 36'hA_0000;
    gen_pages = 24;
    gen_conflict_pct = 15;
    gen_streams = 4;
    gen_posted_pct = 50;
    gen_cross_pct = 2;
    gen_issue_pct = 80;
    traffic(1'b1);
    for (int round = 0; round < 40; round++) begin
      int index;
      wait_clocks($urandom_range(20, 180));
      index = $urandom_range(1);
      case ($urandom_range(5))
        0: send_inval(gen_functions[index], '0, 40, 16'(round), 1'b0);
        1: send_inval(gen_functions[index], gen_page(index, $urandom_range(gen_pages - 1)), 4,
                      16'(round), 1'b0);
        default: send_inval(gen_functions[index], gen_page(index, $urandom_range(gen_pages - 1)),
                            $urandom_range(0, 2), 16'(round), 1'b0);
      endcase
    end
    traffic(1'b0);
    drain();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Backpressure, quotas and R8
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    longint start;
    longint responses;
    int     rate;

    run_case_list("tests/cases/backpressure.lst");
    set_traffic_defaults();

    // Each port stalled in turn under mixed traffic
    host_jitter = 60;
    host_shuffle = 1'b1;
    gen_functions = '{62, 63};
    gen_base = 36'hB_0000;
    gen_pages = 40;
    gen_conflict_pct = 5;
    gen_streams = 4;
    gen_posted_pct = 50;
    gen_cross_pct = 2;
    gen_issue_pct = 100;
    gen_depth = 4;
    traffic(1'b1);
    for (int p = 0; p < PORTS; p++) begin
      rsp_stall[p] = 1'b1;
      wait_clocks(600);
      rsp_stall[p] = 1'b0;
      ats_req_ready_pct = 20;
      wait_clocks(200);
      ats_req_ready_pct = 100;
      ats_stall = 1'b1;
      wait_clocks(150);
      ats_stall = 1'b0;
    end
    traffic(1'b0);
    drain();

    // R8: engine 0 holds rsp_ready low under misses, ports 1 to 3 keep hitting
    host_jitter = 0;
    host_shuffle = 1'b0;
    for (int i = 0; i < 48; i++) begin
      push_request(1 + i % 3, 62, 0, {36'hC_0000 + 36'(i), 12'h0}, 16'h3F, 1'b0,
                   fresh_tag(1 + i % 3), ST_ANY, '0);
    end
    drain();
    rsp_stall[0] = 1'b1;
    for (int i = 0; i < 60; i++) begin
      push_request(0, 63, i % 8, {36'hD_0000 + 36'(i * 5), 12'h0}, 16'h3F, i % 2,
                   fresh_tag(0), ST_ANY, '0);
    end
    gen_functions = '{62};
    gen_base = 36'hC_0000;
    gen_pages = 48;
    gen_conflict_pct = 0;
    gen_cross_pct = 0;
    for (int p = 1; p < PORTS; p++) gen_on[p] = 1'b1;
    wait_clocks(500);
    start = cycle;
    responses = rsp_total[1] + rsp_total[2] + rsp_total[3];
    wait_clocks(4000);
    responses = rsp_total[1] + rsp_total[2] + rsp_total[3] - responses;
    rate = int'(responses * 1000 / (cycle - start));
    $display("R8: ports 1 to 3 answer %0d per 1000 clocks while port 0 is stalled", rate);
    if (rate < 2000) fail($sformatf("R8: ports 1 to 3 answer only %0d per 1000 clocks", rate));
    traffic(1'b0);
    rsp_stall[0] = 1'b0;
    gen_depth = 2;
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Resets: R7, R9 and R16
  // --------------------------------------------------------------------------

  // Starts a register access, pulls the chosen reset `offset` clocks after
  // its address is offered, then checks the access and one that is offered
  // in the first clk_axi cycle after the reset ends.
  task automatic reset_during_access(input bit core, input bit axi, input int offset,
                                     input bit write);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          cancelled;
    longint      issued;
    longint      answered;
    logic [31:0] expected;

    fork
      begin
        if (write) begin
          axi_write(A_CFG + 12'(5 * 4), 32'h0003_2A33 ^ 32'(offset << 16), resp, cancelled,
                    issued, answered);
          if (!cancelled) check_write(A_CFG + 12'(5 * 4), resp, issued, answered);
        end else begin
          axi_read(A_CFG + 12'(5 * 4), data, resp, cancelled, issued, answered);
          if (!cancelled) check_read(A_CFG + 12'(5 * 4), data, resp, issued, answered);
        end
        if (axi && !core && !cancelled && answered > axi_fall + 2 * SYNC_GRACE) begin
          fail($sformatf("access answered through an AXI reset (offset %0d)", offset));
        end
      end
      begin
        axi_edge();
        repeat (offset) @(posedge clk);
        apply_reset(core, axi, MIN_RESET, 100 + 37 * offset, 1'b0);
      end
    join

    // An access in the first cycle after the reset ends
    if (axi) begin
      while (!rst_axi_n) @(posedge clk);
    end else begin
      while (!rst_n) @(posedge clk);
    end
    axi_read(A_CFG + 12'(9 * 4), data, resp, cancelled, issued, answered);
    expected = cfg_shadow[9];
    if (cancelled || resp != RESP_OKAY || data != expected) begin
      fail($sformatf("first read after reset (offset %0d): %08x resp %0d, expected %08x",
                     offset, data, resp, expected));
    end
    if (core) wait_running();
    reg_read(A_CFG + 12'(5 * 4), data);
  endtask

  task automatic test_resets();
    int          ids [$];
    logic [31:0] data;

    set_traffic_defaults();
    gen_functions = '{3, 4, 5};
    gen_base = 36'hE_0000;
    gen_pages = 64;
    gen_conflict_pct = 5;
    gen_streams = 4;
    gen_posted_pct = 50;
    gen_cross_pct = 2;
    gen_issue_pct = 80;
    host_jitter = 60;
    host_shuffle = 1'b1;
    set_cfg(9, 1, 0, 7, 9, 3);

    // Each reset alone in mid-traffic, and both together, from random points
    for (int round = 0; round < 9; round++) begin
      traffic(1'b1);
      reg_traffic_on = 1'b1;
      fork
        reg_traffic();
      join_none
      wait_clocks($urandom_range(200, 700));
      case (round % 3)
        0: apply_reset(1'b1, 1'b0, MIN_RESET + (round == 3 ? 5 : 0), $urandom_range(0, 888), 1'b0);
        1: apply_reset(1'b0, 1'b1, MIN_RESET, $urandom_range(0, 888), 1'b0);
        default: apply_reset(1'b1, 1'b1, MIN_RESET, $urandom_range(0, 888), 1'b0);
      endcase
      if (round % 3 != 1) begin
        traffic(1'b0);
        wait_running();
      end
      stop_reg_traffic();
      restore_config();

      // R7: completions for the ids that were outstanding before the reset
      if (round % 3 != 1) begin
        foreach (stale_ids[i]) send_spurious(stale_ids[i]);
        wait_clocks(4);
        set_cfg(9, 1, 0, 7, 9, 3);
      end
      traffic(1'b1);
      wait_clocks(300);
      traffic(1'b0);
      drain();
      check_counters();
    end

    // Each reset in each clock of a register transfer, then an access
    // in the first cycle after it ends (R9, R16)
    for (int offset = 0; offset < 14; offset++) begin
      reset_during_access(1'b0, 1'b1, offset, offset % 2);
      reset_during_access(1'b1, 1'b0, offset, 1'b0);
      reset_during_access(1'b1, 1'b1, offset, 1'b1);
    end

    // R16: a read accepted behind allocation, core reset alone
    for (int offset = 1; offset < 6; offset++) begin
      host_delay = 200;
      for (int i = 0; i < 24; i++) begin
        push_request(i % 4, 3 + i % 3, 0, {36'hF_0000 + 36'(i + offset * 64), 12'h0}, 16'h3F, 1'b0,
                     fresh_tag(i % 4), ST_ANY, '0);
      end
      wait_clocks(2);
      reset_during_access(1'b1, 1'b0, offset, 1'b0);
      host_delay = 20;
    end

    // DMA requests offered from the end of a core reset are taken in the
    // first cycle that ready is high
    push_request(2, 3, 0, {36'hE_0000, 12'h0}, 16'h3F, 1'b0, fresh_tag(2), ST_ANY, '0);
    drain();
    apply_reset(1'b1, 1'b0, MIN_RESET, 300, 1'b0);
    for (int p = 0; p < PORTS; p++) begin
      push_request(p, 3, 2, {36'hE_0001 + 36'(p), 12'h0}, 16'h3F, 1'b1, fresh_tag(p), ST_ANY, '0);
    end
    wait_running();
    wait_clocks(2);
    for (int p = 0; p < PORTS; p++) begin
      if (first_accept[p] != first_ready[p] || first_ready[p] < 0) begin
        fail($sformatf("port %0d: ready at %0d, first request taken at %0d", p, first_ready[p],
                       first_accept[p]));
      end
    end
    drain();
    reg_read(A_ID, data);
  endtask

  // --------------------------------------------------------------------------
  // Issue 33: faults at the DMA and ATS ports
  // --------------------------------------------------------------------------

  // A miss of a function and port that can make progress waits for the host
  // (20 clocks here), a few 128-clock passes of the deferred retry and its
  // replay. The slow functions of fault 3b hold entries for up to 4095 clocks.
  localparam int PROGRESS_BOUND = 1000;

  // A batch of misses on ports beside stalled ones, from its last request
  localparam int BATCH_BOUND    = 3000;

  function automatic void push_page(input int port, input int func, input int stream,
                                    input logic [35:0] vpn, input bit posted);
    push_request(port, func, stream, {vpn, 12'h040}, 16'h3F, posted, fresh_tag(port), ST_ANY, '0);
  endfunction

  task automatic wait_ports(input logic [PORTS-1:0] mask, input int limit, output bit done);
    longint start = cycle;
    forever begin
      done = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (mask[p] && !ports_idle(p)) done = 1'b0;
      end
      if (done || cycle - start > limit) return;
      @(posedge clk);
    end
  endtask

  // A function below 0 matches any request
  task automatic wait_offer(input int func, input int limit, output bit seen);
    longint start = cycle;
    seen = 1'b0;
    while (cycle - start <= limit) begin
      @(posedge clk);
      if (ats_req_valid_seen && (func < 0 || int'(ats_req_data_seen[41:36]) == func)) begin
        seen = 1'b1;
        return;
      end
    end
  endtask

  task automatic wait_sent(input int count, input int limit, output bit seen);
    longint start = cycle;
    while (ats_total < count && cycle - start <= limit) @(posedge clk);
    seen = ats_total >= count;
  endtask

  task automatic fault_begin(input string fault);
    apply_reset(1'b1, 1'b0);
    set_traffic_defaults();
    latency_of.delete();
    record_latency = 1'b0;
    stray_while_offered = 1'b0;
    $display("%0d: fault %s", cycle, fault);
  endtask

  // Releases every stall and hold and waits for the block to empty
  task automatic fault_settle(input string fault, input int limit = 20000);
    longint start = cycle;
    ats_stall = 1'b0;
    for (int p = 0; p < PORTS; p++) rsp_stall[p] = 1'b0;
    hold_page.delete();
    foreach (ats_out[id]) begin
      if (ats_out[id].held) begin
        ats_out[id].held = 1'b0;
        schedule_completion(id, cycle + host_delay);
      end
    end
    while (!ports_idle(-1) || ats_out.size() != 0 || cpl_queue.size() != 0 || cpl_driving
           || inv_busy || inv_driving) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail_fault(fault, $sformatf("not drained %0d clocks after every stall ended", limit));
        dump_state();
        return;
      end
    end
    wait_clocks(4);
  endtask

  task automatic check_idle_counts(input string fault, input int funcs [$]);
    logic [31:0] data;
    reg_read(A_ATS, data);
    if (longint'(data) != ats_total) begin
      fail_fault(fault, $sformatf("ATS_COUNT %0d, requests seen %0d", data, ats_total));
    end
    foreach (funcs[i]) begin
      reg_read(A_STAT + 12'(funcs[i] * 4), data);
      if (data[13:0] != '0) begin
        fail_fault(fault, $sformatf("FUNC_STAT[%0d] reads %08x with nothing outstanding",
                                    funcs[i], data));
      end
    end
  endtask

  function automatic longint worst_latency(input logic [PORTS-1:0] mask);
    longint worst = 0;
    foreach (latency_of[key]) begin
      if (mask[key >> 16] && latency_of[key] > worst) worst = latency_of[key];
    end
    return worst;
  endfunction

  // 1a: completions for every free id while requests wait for ats_req_ready
  task automatic fault_1a();
    bit seen;
    longint start;

    fault_begin("1a");
    host_delay = 30;
    ats_stall = 1'b1;
    stray_while_offered = 1'b1;
    push_page(0, 20, 0, 36'hb_462b_40c3, 1'b1);
    push_page(1, 20, 1, 36'hb_462b_40d1, 1'b0);
    push_page(2, 22, 2, 36'hb_462b_40e2, 1'b1);
    wait_offer(-1, 200, seen);
    if (!seen) fail_fault("1a", "no ATS request presented");
    wait_clocks(20);

    for (int id = 0; id < tracker_entries; id++) send_spurious(id, 1'b1);
    start = cycle;
    while ((cpl_queue.size() != 0 || cpl_driving) && cycle - start < 200) @(posedge clk);
    $display("%0d: fault 1a: %0d stray completions sent, %0d requests transferred", cycle,
             tracker_entries, ats_total);
    wait_clocks(4);
    ats_stall = 1'b0;
    fault_settle("1a");
    stray_while_offered = 1'b0;
    check_idle_counts("1a", '{20, 22});
  endtask

  // 1b: invalidation accepted from 3 clocks before to 3 clocks after the
  // transfer, and a later miss of the page
  task automatic fault_1b();
    int          shifts [6] = '{3, 2, 1, 0, -1, -3};
    logic [35:0] vpn;
    bit          seen;
    bit          done;
    longint      start;
    longint      accepted;
    longint      sent;
    int          count;

    fault_begin("1b");
    host_delay = 30;
    foreach (shifts[v]) begin
      vpn = 36'h9_d094_aa4e + 36'(v * 8);
      ats_stall = 1'b1;
      push_page(0, 7, 1, vpn, 1'b0);
      wait_offer(7, 200, seen);
      if (!seen) begin
        fail_fault("1b", $sformatf("no ATS request presented for page %09x", vpn));
        break;
      end
      if (shifts[v] >= 0) begin
        send_inval(7, vpn, 0, 16'(16'h1b00 + v), 1'b0);
        wait_clocks(shifts[v]);
        ats_stall = 1'b0;
      end else begin
        ats_stall = 1'b0;
        wait_clocks(-shifts[v]);
        send_inval(7, vpn, 0, 16'(16'h1b00 + v), 1'b0);
      end
      wait_clocks(4);
      push_page(1, 7, 2, vpn, 1'b0);

      start = cycle;
      while ((inv_busy || inv_driving) && cycle - start < 2000) @(posedge clk);
      if (inv_busy || inv_driving) fail_fault("1b", "no invalidation completion in 2000 clocks");
      wait_ports(4'b0011, 2000, done);
      if (!done) fail_fault("1b", $sformatf("misses of page %09x not answered", vpn));

      accepted = inv_records[inv_records.size() - 1].accepted;
      sent = page_first_sent.exists(page_key(7, vpn)) ? page_first_sent[page_key(7, vpn)] : -1;
      count = ats_count_of(7, vpn);
      $display("%0d: fault 1b: page %09x transferred at %0d, invalidation accepted at %0d, %0d requests",
               cycle, vpn, sent, accepted, count);
      if (sent > accepted && count != 1) begin
        fail_fault("1b", $sformatf("page %09x: %0d ATS requests, the first transferred %0d clocks after the invalidation was accepted",
                                   vpn, count, sent - accepted));
      end
      if (sent < accepted && count < 2) begin
        fail_fault("1b", $sformatf("page %09x: request outstanding at acceptance was not fetched again",
                                   vpn));
      end
    end
    fault_settle("1b");
  endtask

  // 1c: FUNC_STAT.issued while requests wait for ats_req_ready
  task automatic fault_1c();
    logic [31:0] data;
    bit          seen;

    fault_begin("1c");
    host_delay = 30;
    ats_stall = 1'b1;
    for (int i = 0; i < 3; i++) push_page(1, 9, i, 36'h7_0911_0000 + 36'(i * 8), 1'b0);
    wait_offer(9, 200, seen);
    if (!seen) fail_fault("1c", "no ATS request presented");
    wait_clocks(20);
    reg_read(A_STAT + 12'(9 * 4), data);
    $display("%0d: fault 1c: FUNC_STAT[9] reads %08x with %0d requests transferred", cycle, data,
             ats_issued[9]);
    ats_stall = 1'b0;
    wait_sent(1, 50, seen);
    reg_read(A_STAT + 12'(9 * 4), data);
    fault_settle("1c");
    check_idle_counts("1c", '{9});
  endtask

  // 1d: rows that allow no request, written while a request is presented
  task automatic fault_1d();
    logic [31:0] rows [3] = '{32'h0001_4100, 32'h0001_4001, 32'h0001_0101};
    bit          seen;
    bit          done;
    bit          written;
    longint      answered;

    fault_begin("1d");
    host_delay = 30;
    foreach (rows[r]) begin
      ats_stall = 1'b1;
      for (int i = 0; i < 3; i++) begin
        push_page(1, 21, 4 * r + i, 36'h2_1d00_0000 + 36'(r * 64 + i * 8), 1'b0);
      end
      wait_offer(21, 200, seen);
      if (!seen) fail_fault("1d", "no ATS request presented");
      wait_clocks(10);

      // The block may hold the write response until the presented request
      // has transferred, so the host lets it go after 150 clocks.
      written = 1'b0;
      answered = -1;
      fork
        begin
          reg_write(A_CFG + 12'(21 * 4), rows[r]);
          written = 1'b1;
          answered = cycle;
        end
        begin
          longint start = cycle;
          while (!written && cycle - start < 150) @(posedge clk);
          wait_clocks(2);
          ats_stall = 1'b0;
        end
      join
      $display("%0d: fault 1d: FUNC_CFG[21] = %08x answered at %0d, %0d requests transferred",
               cycle, rows[r], answered, ats_total);
      wait_clocks(100);
      reg_write(A_CFG + 12'(21 * 4), CFG_RESET);
      wait_ports('1, 2000, done);
      if (!done) fail_fault("1d", "misses not answered after the row was written back");
    end
    fault_settle("1d");
  endtask

  // 1e: burst 1, interval 20, ats_req_ready low for 380 clocks
  task automatic fault_1e();
    bit seen;
    bit done;

    fault_begin("1e");
    host_delay = 30;
    set_cfg(26, 1, 0, 63, 1, 20);
    for (int i = 0; i < 12; i++) push_page(i % 4, 26, i, 36'h2_6e00_0000 + 36'(i * 8), i % 2);
    wait_sent(3, 400, seen);
    if (!seen) fail_fault("1e", "fewer than 3 requests in 400 clocks");
    wait_clocks(15);
    ats_stall = 1'b1;
    wait_clocks(380);
    ats_stall = 1'b0;
    wait_ports('1, 2000, done);
    if (!done) fail_fault("1e", "misses not answered 2000 clocks after the stall");
    fault_settle("1e");
  endtask

  // 2a: port 1 stalled under 48 misses, then 164 requests on the other ports
  task automatic fault_2a();
    logic [35:0] pages [$];
    int          page_func [$];
    int          others [3] = '{0, 2, 3};
    logic [35:0] vpn;
    int          func;
    int          choice;
    bit          done;
    longint      start;

    fault_begin("2a");

    // The delay grows with the tracker, so the running ports fill their
    // share of the entries at either size
    host_delay = 20 * tracker_entries / 16;
    for (int f = 0; f < 4; f++) set_cfg(f, 1, 0, 63, 31, 1);
    rsp_stall[1] = 1'b1;
    for (int i = 0; i < 48; i++) begin
      push_page(1, i % 4, $urandom_range(31), 36'h2_a100_0000 + 36'(i), $urandom_range(1));
    end
    wait_clocks(1000);

    record_latency = 1'b1;
    for (int i = 0; i < 164; i++) begin
      if (i % 2 == 0) begin
        vpn = 36'h2_a200_0000 + 36'(i);
        func = $urandom_range(3);
        pages.push_back(vpn);
        page_func.push_back(func);
      end else begin
        choice = $urandom_range(pages.size() - 1);
        vpn = pages[choice];
        func = page_func[choice];
      end
      push_page(others[$urandom_range(2)], func, $urandom_range(31), vpn, $urandom_range(1));
      wait_clocks($urandom_range(3));
    end
    start = cycle;
    wait_ports(4'b1101, BATCH_BOUND, done);
    if (!done) begin
      fail_fault("2a", $sformatf("ports 0, 2 and 3 wait for %0d, %0d and %0d responses %0d clocks after their last request, beside stalled port 1",
                                 pending_count[0], pending_count[2], pending_count[3], cycle - start));
      foreach (pending[key]) begin
        if (key >> 16 != 1) begin
          $display("  port %0d tag %04x f%0d stream %0d page %09x %s accepted %0d", key >> 16,
                   key & 16'hFFFF, pending[key].func, pending[key].stream, pending[key].vpn,
                   pending[key].posted ? "posted" : "non-posted", pending[key].accepted);
        end
      end
    end else begin
      $display("%0d: fault 2a: ports 0, 2 and 3 answered %0d clocks after their last request, longest latency %0d",
               cycle, cycle - start, worst_latency(4'b1101));
      if (worst_latency(4'b1101) > PROGRESS_BOUND) begin
        fail_fault("2a", $sformatf("a request of ports 0, 2 and 3 answered after %0d clocks, beside stalled port 1",
                                   worst_latency(4'b1101)));
      end
    end
    record_latency = 1'b0;
    fault_settle("2a");
  endtask

  // 2b: 3 x TRACKER_ENTRIES lone misses, the first TRACKER_ENTRIES held
  task automatic fault_2b();
    int          count;
    int          peak = 0;
    logic [35:0] vpn;
    bit          seen;
    bit          done;
    bit          older;
    longint      released;
    longint      start;

    fault_begin("2b");
    for (int f = 0; f < 4; f++) set_cfg(f, 1, 0, 63, 31, 1);
    count = 3 * tracker_entries < PORTS * STREAMS ? 3 * tracker_entries : PORTS * STREAMS;
    host_delay = 50;
    for (int i = 0; i < count; i++) begin
      vpn = 36'h2_b000_0000 + 36'(i);
      hold_page[page_key((i / PORTS) % 4, vpn)] = 1'b1;
      push_page(i % PORTS, (i / PORTS) % 4, (i / PORTS) % STREAMS, vpn, 1'b0);
    end
    wait_sent(tracker_entries, 1000, seen);
    if (!seen) fail_fault("2b", $sformatf("only %0d requests with %0d misses", ats_total, count));
    wait_clocks(200);

    released = cycle;
    hold_page.delete();
    foreach (ats_out[id]) begin
      ats_out[id].held = 1'b0;
      schedule_completion(id, cycle);
    end
    do begin
      @(posedge clk);
      older = 1'b0;
      foreach (ats_out[id]) begin
        if (ats_out[id].sent < released) older = 1'b1;
      end
    end while (older && cycle - released < 1000);

    start = cycle;
    do begin
      if (ats_out.size() > peak) peak = ats_out.size();
      @(posedge clk);
    end while (ats_total < count && cycle - start < BATCH_BOUND);
    wait_ports('1, BATCH_BOUND, done);
    $display("%0d: fault 2b: %0d misses, at most %0d of %0d requests outstanding after the first %0d completed, drained in %0d clocks",
             cycle, count, peak, tracker_entries, tracker_entries, cycle - start);
    if (peak < tracker_entries / 2) begin
      fail_fault("2b", $sformatf("at most %0d requests outstanding while %0d misses wait, fewer than %0d",
                                 peak, count - tracker_entries, tracker_entries / 2));
    end
    if (!done) fail_fault("2b", "backlog not answered");
    fault_settle("2b");
  endtask

  // 3a and 3b: functions of cap 8 that hold no token, or gain one per 4095
  // clocks, on ports 0 and 1; function 60 misses on ports 2 and 3
  task automatic fault_3ab(input string fault, input int burst, input int interval);
    int          groups;
    int          func;
    logic [31:0] data;
    bit          done;
    longint      start;

    fault_begin(fault);
    host_delay = 20;
    groups = tracker_entries / 8;
    for (int g = 0; g < groups; g++) set_cfg(g, 1, 0, 8, burst, interval);
    for (int i = 0; i < groups * 12; i++) begin
      func = i % groups;
      push_page(func % 2, func, (i / 2) % STREAMS, 36'h3_a000_0000 + 36'(i), 1'b0);
    end
    wait_clocks(300);
    reg_read(A_STATUS, data);
    $display("%0d: fault %s: %0d tracker entries in use", cycle, fault, data[13:8]);

    record_latency = 1'b1;
    start = cycle;
    push_page(2, 60, 0, 36'h3_a600_0000, 1'b0);
    push_page(3, 60, 0, 36'h3_a600_0009, 1'b1);
    wait_ports(4'b1100, PROGRESS_BOUND, done);
    if (!done) begin
      fail_fault(fault, $sformatf("misses of f60 on ports 2 and 3 not answered in %0d clocks beside %0d functions with burst %0d, interval %0d",
                                  PROGRESS_BOUND, groups, burst, interval));
    end else begin
      $display("%0d: fault %s: f60 answered, longest latency %0d", cycle, fault,
               worst_latency(4'b1100));
    end
    record_latency = 1'b0;
    for (int g = 0; g < groups; g++) reg_write(A_CFG + 12'(g * 4), CFG_RESET);
    fault_settle(fault);
  endtask

  // 3c: ports 0 and 1 stalled under 48 misses each, 40 misses on ports 2 and 3
  task automatic fault_3c();
    bit     done;
    longint start;

    fault_begin("3c");
    host_delay = 20;
    for (int f = 0; f < 4; f++) set_cfg(f, 1, 0, 63, 31, 1);
    rsp_stall[0] = 1'b1;
    rsp_stall[1] = 1'b1;
    for (int i = 0; i < 96; i++) begin
      push_page(i % 2, (i / 2) % 4, $urandom_range(31), 36'h3_c000_0000 + 36'(i), $urandom_range(1));
    end
    wait_clocks(600);

    record_latency = 1'b1;
    for (int i = 0; i < 40; i++) begin
      push_page(2 + i % 2, (i / 2) % 4, $urandom_range(31), 36'h3_c100_0000 + 36'(i),
                $urandom_range(1));
    end
    start = cycle;
    wait_ports(4'b1100, BATCH_BOUND, done);
    if (!done) begin
      fail_fault("3c", $sformatf("ports 2 and 3 wait for %0d and %0d of 40 misses after %0d clocks, beside stalled ports 0 and 1",
                                 pending_count[2] + port_queue[2].size(),
                                 pending_count[3] + port_queue[3].size(), cycle - start));
    end else begin
      $display("%0d: fault 3c: ports 2 and 3 answered in %0d clocks, longest latency %0d", cycle,
               cycle - start, worst_latency(4'b1100));
      if (worst_latency(4'b1100) > PROGRESS_BOUND) begin
        fail_fault("3c", $sformatf("a miss of ports 2 and 3 answered after %0d clocks, beside stalled ports 0 and 1",
                                   worst_latency(4'b1100)));
      end
    end
    record_latency = 1'b0;
    fault_settle("3c");
  endtask

  // 4: hits on one port after a held posted stream is released, from 0 to 27
  // clocks after its completion. Each delay takes the next port and other
  // streams, so every port holds a stream.
  task automatic fault_4();
    logic [35:0] hit_page [8];
    logic [35:0] vpn;
    int          watched [$];
    int          watched_stream [$];
    int          port;
    int          held;
    int          stream;
    int          tag;
    int          kind;
    int          round = 0;
    int          checked = 0;
    bit          done;
    longint      start;

    fault_begin("4");
    host_delay = 20;
    for (int b = 1; b < 8; b++) begin
      hit_page[b] = 36'h4_0000_0000 + 36'(b);
      push_page(0, 30, 0, hit_page[b], 1'b0);
    end
    wait_ports(4'b0001, 1000, done);
    wait_clocks(20);

    record_latency = 1'b1;
    for (int delay = 0; delay < 30; delay += 3) begin
      port = round % PORTS;
      held = (3 + 7 * round) % STREAMS;
      round++;
      vpn = 36'h4_1000_0000 + 36'(delay * 8);
      hold_page[page_key(30, vpn)] = 1'b1;
      push_page(port, 30, held, vpn, 1'b1);
      start = cycle;
      while (ats_count_of(30, vpn) == 0 && cycle - start < 300) @(posedge clk);
      for (int i = 1; i <= 3; i++) begin
        push_request(port, 30, held, {hit_page[i], 12'h080}, 16'h3F, 1'b1, fresh_tag(port),
                     ST_ANY, '0);
      end
      wait_clocks(20);
      void'(release_page(30, vpn, 0));
      wait_clocks(2 + delay);

      // Posted hits of the held stream, non-posted and other posted hits
      watched.delete();
      watched_stream.delete();
      for (int i = 0; i < 9; i++) begin
        kind = i % 3;
        stream = kind == 0 ? held : (held + 4 * kind + 2) % STREAMS;
        tag = fresh_tag(port);
        push_request(port, 30, stream, {hit_page[1 + i % 7], 12'h100}, 16'h3F, kind != 1, tag,
                     ST_ANY, '0);
        if (kind != 0) begin
          watched.push_back((port << 16) | tag);
          watched_stream.push_back(stream);
        end
        @(posedge clk);
      end
      wait_ports(4'(1 << port), 2000, done);
      if (!done) fail_fault("4", $sformatf("port %0d not drained", port));
      foreach (watched[i]) begin
        if (latency_of.exists(watched[i]) && latency_of[watched[i]] != 7) begin
          fail_fault("4", $sformatf("port %0d: %s hit tag %04x on stream %0d answered after %0d clocks, %0d clocks after the completion of held stream %0d",
                                    port, i % 2 == 0 ? "non-posted" : "posted",
                                    watched[i] & 16'hFFFF, watched_stream[i], latency_of[watched[i]],
                                    delay, held));
        end
        checked++;
      end
      latency_of.delete();
    end
    record_latency = 1'b0;
    $display("%0d: fault 4: %0d hits beside a held stream checked for 7 clocks on %0d ports",
             cycle, checked, PORTS);
    fault_settle("4");
  endtask

  // Port reserve: ports 0 and 1 hold completions until the reserved sum is
  // one below the tracker size. Port 2 then allocates two entries in
  // successive clocks from its reserve. A third miss follows on the stream
  // of the second, which it can only pass if the second was not deferred.
  task automatic port_reserve();
    int          quota   = tracker_entries / 2;
    int          reserve = tracker_entries / 8;
    int          second  = tracker_entries - quota - 2 * reserve - 1;
    int          count;
    int          held_func [$];
    logic [35:0] held_vpn [$];
    logic [35:0] vpn;
    logic [31:0] data;
    longint      sent;
    longint      start;
    bit          seen;
    bit          done;

    fault_begin("reserve");
    host_delay = 20;
    for (int f = 0; f < 4; f++) set_cfg(f, 1, 0, 63, 31, 1);

    // Port 0 to its quota, port 1 to one below the reserved sum
    for (int p = 0; p < 2; p++) begin
      count = p == 0 ? quota : second;
      sent = ats_total;
      for (int i = 0; i < count; i++) begin
        vpn = 36'h5_0000_0000 + 36'(p << 8) + 36'(i);
        hold_page[page_key(i % 4, vpn)] = 1'b1;
        push_page(p, i % 4, i % STREAMS, vpn, 1'b0);
        held_func.push_back(i % 4);
        held_vpn.push_back(vpn);
      end
      wait_sent(sent + count, PROGRESS_BOUND, seen);
      if (!seen) begin
        fail_fault("reserve", $sformatf("port %0d sent %0d of %0d requests within its quota",
                                        p, ats_total - sent, count));
      end
    end
    wait_clocks(20);
    reg_read(A_STATUS, data);
    if (int'(data[13:8]) != quota + second) begin
      fail_fault("reserve", $sformatf("%0d tracker entries in use, %0d misses held on ports 0 and 1",
                                      data[13:8], quota + second));
    end

    // Port 2: two misses from its reserve, then one on the second's stream
    vpn = 36'h5_1000_0000;
    for (int i = 0; i < 3; i++) begin
      if (i == 2) wait_clocks(4);
      hold_page[page_key(i, vpn + 36'(i))] = 1'b1;
      push_page(2, i, i == 0 ? 0 : 1, vpn + 36'(i), 1'b0);
      held_func.push_back(i);
      held_vpn.push_back(vpn + 36'(i));
    end
    start = cycle;
    while (ats_count_of(2, vpn + 36'd2) == 0 && cycle - start <= PROGRESS_BOUND) @(posedge clk);
    if (ats_count_of(2, vpn + 36'd2) == 0) begin
      fail_fault("reserve", $sformatf("port 2 holding 2 entries from its reserve, a miss on the stream of the second not sent in %0d clocks with %0d of %0d entries reserved, so the second was deferred",
                                      PROGRESS_BOUND, tracker_entries - 1, tracker_entries));
    end

    foreach (held_vpn[i]) void'(release_page(held_func[i], held_vpn[i], 20));
    wait_ports(4'b1111, PROGRESS_BOUND, done);
    if (!done) begin
      fail_fault("reserve", $sformatf("held misses not answered %0d clocks after their completions",
                                      PROGRESS_BOUND));
    end
    $display("%0d: fault reserve: port 2 allocated beside %0d and %0d held entries of ports 0 and 1",
             cycle, quota, second);
    fault_settle("reserve");
  endtask

  // --------------------------------------------------------------------------
  // Issue 37: faults of the mended RTL
  // --------------------------------------------------------------------------

  // Bounds
  localparam int REGISTER_WARMUP = 500;
  localparam int REGISTER_BOUND  = 300;
  localparam int MERGED_BOUND    = 4000;
  localparam int TOKEN_BOUND     = 200;
  localparam int RATE_SILENCE    = 300;
  localparam int PAIR_BOUND      = 500;
  localparam int STARVED_BOUND   = 300;
  localparam int RATE_INTERVAL   = 8;
  localparam int HELD_SPAN       = 90;
  localparam int HELD_PAGES      = 8;
  localparam int SLOW_INTERVAL   = 1000;
  localparam int SLOW_WINDOW     = 400;
  localparam int AHEAD_INTERVAL  = 30;

  // Clocks that a miss of port 3 can lose to the parks and the request of
  // f45 beside it in token_lookahead
  localparam int AHEAD_SLACK     = 4;
  localparam int RATE_SPAN       = 88;
  localparam int HELD_WRITE_BOUND = 150;

  // Misses of one function on one port, accepted or still offered
  function automatic int unanswered(input int port, input int func);
    int count = 0;
    foreach (pending[key]) begin
      if (key >> 16 == port && pending[key].func == func) count++;
    end
    for (int i = 0; i < port_queue[port].size(); i++) begin
      if (int'(port_queue[port][i].data[53:48]) == func) count++;
    end
    return count;
  endfunction

  task automatic wait_unanswered(input int port, input int func, input int limit,
                                 output bit done);
    longint start = cycle;
    while (unanswered(port, func) != 0 && cycle - start < limit) @(posedge clk);
    done = unanswered(port, func) == 0;
  endtask

  // Reads FUNC_STAT until the function holds no entry or the time is up
  task automatic poll_entries(input int func, input longint since, input int limit,
                              output logic [31:0] data);
    do begin
      reg_read(A_STAT + 12'(func * 4), data);
    end while (data[13:8] != 0 && cycle - since < limit);
  endtask

  // Register reads while every port misses every clock
  task automatic register_load();
    logic [11:0] targets [2] = '{A_CFG + 12'(4 * 4), A_STAT + 12'(4 * 4)};
    string       names [2] = '{"FUNC_CFG[4]", "FUNC_STAT[4]"};
    logic [31:0] data;
    logic [1:0]  resp;
    bit          cancelled;
    longint      issued;
    longint      answered;
    longint      start = 0;
    longint      stopped = -1;
    int          pages = 0;
    bit          loading = 1'b1;
    bit          paused = 1'b0;
    bit          reading = 1'b0;

    fault_begin("register_load");
    host_delay = 1;
    for (int f = 0; f < 8; f++) set_cfg(f, 1, 0, 63, 31, 1);

    fork
      begin
        while (loading) begin
          for (int p = 0; p < PORTS; p++) begin
            if (!paused && port_queue[p].size() < 2) begin
              push_page(p, $urandom_range(7), $urandom_range(STREAMS - 1),
                        36'h6_0000_0000 + (36'(pages) << 11) + 36'($urandom_range(2047)),
                        $urandom_range(1));
              pages++;
            end
          end
          @(posedge clk);
        end
      end
      begin
        foreach (targets[t]) begin
          if (t == 0 || paused) begin
            paused = 1'b0;
            wait_clocks(REGISTER_WARMUP);
          end
          stopped = -1;
          start = cycle;
          reading = 1'b1;
          axi_read(targets[t], data, resp, cancelled, issued, answered);
          reading = 1'b0;
          if (!cancelled) check_read(targets[t], data, resp, issued, answered);
          if (paused) begin
            fail_fault("register_load", $sformatf("%s read not answered in %0d clocks while every port missed every clock (answered %0d clocks after the misses stopped), a bounded time is asked",
                                                  names[t], REGISTER_BOUND, answered - stopped));
          end else begin
            $display("%0d: fault register_load: %s answered in %0d clocks under %0d misses",
                     cycle, names[t], answered - start, pages);
          end
        end
        loading = 1'b0;
      end
      begin
        // Stop the misses once a read has waited for the bound, so the read
        // can still finish and the next one starts from a known state.
        while (loading) begin
          if (reading && !paused && cycle - start > REGISTER_BOUND) begin
            paused = 1'b1;
            stopped = cycle;
          end
          @(posedge clk);
        end
      end
    join
    fault_settle("register_load");
    for (int f = 0; f < 8; f++) reg_write(A_CFG + 12'(f * 4), CFG_RESET);
  endtask

  // Port 0 stalled, its waiters merged onto the entries of ports 1 to 3
  task automatic merged_stall();
    int          merges = 20 * tracker_entries / 16;
    logic [35:0] shared [$];
    int          shared_func [$];
    logic [35:0] sent_page [$];
    int          sent_func [$];
    logic [35:0] own [2] = '{36'h3_7100_0000, 36'h3_7100_0001};
    logic [35:0] vpn;
    logic [31:0] data;
    bit          seen;
    bit          done;
    longint      start;

    fault_begin("merged_stall");
    host_delay = 20;
    for (int f = 0; f < 4; f++) set_cfg(f, 1, 0, 63, 31, 1);
    rsp_stall[0] = 1'b1;

    // Port 1 to its share, then ports 2 and 3, completions held
    for (int i = 0; i < tracker_entries; i++) begin
      vpn = 36'h3_7000_0000 + 36'(i);
      hold_page[page_key(i % 4, vpn)] = 1'b1;
      shared.push_back(vpn);
      shared_func.push_back(i % 4);
      push_page(i < tracker_entries / 2 ? 1 : 2 + i % 2, i % 4, i % STREAMS, vpn, 1'b0);
      if (i == tracker_entries / 2 - 1) wait_sent(tracker_entries / 2, PROGRESS_BOUND, seen);
    end
    wait_clocks(80);
    foreach (shared[i]) begin
      if (ats_count_of(shared_func[i], shared[i]) != 0) begin
        sent_page.push_back(shared[i]);
        sent_func.push_back(shared_func[i]);
      end
    end

    // Port 0: two pages of its own, then merges onto the pages sent
    foreach (own[i]) hold_page[page_key(0, own[i])] = 1'b1;
    for (int i = 0; i < 12; i++) push_page(0, 0, i, own[i % 2], 1'b0);
    for (int i = 0; i < merges; i++) begin
      push_page(0, sent_func[i % sent_page.size()], 12 + i % 20, sent_page[i % sent_page.size()],
                1'b0);
    end

    // Port 0's own completions fill its response path, then the others
    wait_clocks(300);
    foreach (own[i]) void'(release_page(0, own[i], i));
    wait_clocks(300);
    foreach (shared[i]) void'(release_page(shared_func[i], shared[i], i));
    wait_clocks(1000);
    reg_read(A_STATUS, data);
    $display("%0d: fault merged_stall: %0d of %0d requests sent for ports 1 to 3, %0d entries in use after their completions",
             cycle, sent_page.size(), tracker_entries, data[13:8]);

    // 40 new misses on ports 1 to 3
    for (int i = 0; i < 40; i++) begin
      wait_clocks(1 + i % 2);
      push_page(1 + i % 3, i % 4, $urandom_range(STREAMS - 1), 36'h3_7200_0000 + 36'(i),
                $urandom_range(1));
    end
    start = cycle;
    wait_ports(4'b1110, MERGED_BOUND, done);
    if (!done) begin
      reg_read(A_STATUS, data);
      fail_fault("merged_stall", $sformatf("ports 1, 2 and 3 wait for %0d, %0d and %0d responses %0d clocks after the last of 40 misses, with %0d of %0d entries in use beside stalled port 0, the other ports must continue",
                                           pending_count[1] + port_queue[1].size(),
                                           pending_count[2] + port_queue[2].size(),
                                           pending_count[3] + port_queue[3].size(),
                                           cycle - start, data[13:8], tracker_entries));
    end else begin
      $display("%0d: fault merged_stall: ports 1 to 3 answered %0d clocks after the last miss",
               cycle, cycle - start);
    end
    fault_settle("merged_stall");
  endtask

  // A row write that takes the tokens of entries waiting to commit
  task automatic row_tokens();
    int          count = tracker_entries / 2;
    logic [31:0] data;
    bit          seen;
    bit          done;
    longint      written = -1;

    fault_begin("row_tokens");
    host_delay = 20;
    ats_stall = 1'b1;
    set_cfg(30, 1, 0, 63, count, 4095);

    // Requests of f34 and f35 fill the request queue
    push_page(0, 34, 0, 36'h3_8000_0000, 1'b0);
    wait_offer(34, 200, seen);
    push_page(1, 35, 0, 36'h3_8000_0008, 1'b0);
    wait_clocks(100);

    for (int i = 0; i < count; i++) push_page(3, 30, i, 36'h3_8100_0000 + 36'(i), 1'b0);
    wait_clocks(200);
    reg_read(A_STAT + 12'(30 * 4), data);
    $display("%0d: fault row_tokens: FUNC_STAT[30] reads %08x before the burst 0 write", cycle,
             data);

    // The write response may wait for a committed request of f30, so
    // ats_req_ready rises after 150 clocks if the response has not come.
    fork
      begin
        set_cfg(30, 1, 0, 63, 0, 1);
        written = cycle;
      end
      begin
        longint start = cycle;
        while (written < 0 && cycle - start < 150) @(posedge clk);
        ats_stall = 1'b0;
      end
    join
    poll_entries(30, written, TOKEN_BOUND, data);
    if (data[13:8] != 0) begin
      fail_fault("row_tokens", $sformatf("FUNC_STAT[30] reads %08x %0d clocks after the burst 0 write response, %0d entries held without tokens where none may be",
                                         data, cycle - written, data[13:8]));
    end

    // Misses of f33 on streams that f30 does not use
    for (int i = 0; i < 4; i++) push_page(3, 33, 24 + i, 36'h3_8200_0000 + 36'(i), 1'b0);
    wait_unanswered(3, 33, PROGRESS_BOUND, done);
    if (!done) begin
      fail_fault("row_tokens", $sformatf("%0d of 4 misses of f33 on port 3 not answered in %0d clocks beside f30 with burst 0, they must not wait for f30",
                                         unanswered(3, 33), PROGRESS_BOUND));
    end
    reg_write(A_CFG + 12'(30 * 4), CFG_RESET);
    fault_settle("row_tokens");
  endtask

  // Stale requests of a function whose tokens a row write then takes
  task automatic stale_tokens();
    int          count = tracker_entries / 2;
    logic [35:0] base  = 36'h3_9000_0000;
    logic [31:0] data;
    bit          seen;
    bit          done;
    longint      written;

    fault_begin("stale_tokens");
    host_delay = 20;
    set_cfg(30, 1, 0, 63, count, 1);
    for (int i = 0; i < count; i++) begin
      hold_page[page_key(30, base + 36'(i))] = 1'b1;
      push_page(3, 30, i, base + 36'(i), 1'b0);
    end
    wait_sent(count, PROGRESS_BOUND, seen);
    if (!seen) fail_fault("stale_tokens", $sformatf("%0d of %0d requests of f30 sent", ats_total, count));

    send_inval(30, base, 6, 16'h3b00, 1'b1);
    set_cfg(30, 1, 0, 63, 0, 1);
    written = cycle;
    for (int i = 0; i < count; i++) void'(release_page(30, base + 36'(i), 10));
    poll_entries(30, written, TOKEN_BOUND, data);
    if (data[13:8] != 0) begin
      fail_fault("stale_tokens", $sformatf("FUNC_STAT[30] reads %08x %0d clocks after the burst 0 write response and stale completions, %0d entries held without tokens where none may be",
                                           data, cycle - written, data[13:8]));
    end

    for (int i = 0; i < 4; i++) push_page(3, 33, 24 + i, 36'h3_9100_0000 + 36'(i), 1'b0);
    wait_unanswered(3, 33, PROGRESS_BOUND, done);
    if (!done) begin
      fail_fault("stale_tokens", $sformatf("%0d of 4 misses of f33 on port 3 not answered in %0d clocks beside stale f30 with burst 0, they must not wait for f30",
                                           unanswered(3, 33), PROGRESS_BOUND));
    end
    reg_write(A_CFG + 12'(30 * 4), CFG_RESET);
    fault_settle("stale_tokens");
  endtask

  // Request spacing of a function fed faster than its tokens
  task automatic token_rate();
    int          bursts    [2] = '{1, 3};
    int          intervals [2] = '{10, 3};
    int          gaps      [2] = '{11, 3};
    int          firsts    [2] = '{1, 4};
    int          func = 40;
    longint      times [$];
    longint      sent;
    string       seen_gaps;
    bit          wrong;
    bit          done;

    fault_begin("token_rate");
    host_delay = 2;
    foreach (bursts[s]) begin
      set_cfg(func, 1, 0, 63, bursts[s], intervals[s]);
      times.delete();
      sent = ats_sent_of[func];
      fork
        for (int i = 0; i < 16; i++) begin
          push_page(i % PORTS, func, i, 36'h3_a000_0000 + 36'(s << 8) + 36'(i), i % 2);
          @(posedge clk);
        end
        begin
          longint last = cycle;
          while (times.size() < 16 && cycle - last < RATE_SILENCE) begin
            @(posedge clk);
            if (ats_sent_of[func] != sent) begin
              sent = ats_sent_of[func];
              times.push_back(ats_last_of[func]);
              last = cycle;
            end
          end
        end
      join

      seen_gaps = "";
      wrong = times.size() < 16;
      for (int k = 1; k < times.size(); k++) begin
        seen_gaps = {seen_gaps, $sformatf(" %0d", times[k] - times[k - 1])};
        if (k >= firsts[s] && times[k] - times[k - 1] != gaps[s]) wrong = 1'b1;
      end
      $display("%0d: fault token_rate: burst %0d, interval %0d, gaps%s", cycle, bursts[s],
               intervals[s], seen_gaps);
      if (wrong) begin
        fail_fault("token_rate", $sformatf("f%0d with burst %0d, interval %0d sends %0d of 16 requests at gaps of%s clocks, every gap from request %0d on must be %0d",
                                           func, bursts[s], intervals[s], times.size(), seen_gaps,
                                           firsts[s], gaps[s]));
      end
      wait_ports('1, PROGRESS_BOUND, done);
    end
    reg_write(A_CFG + 12'(func * 4), CFG_RESET);
    fault_settle("token_rate");
  endtask

  // Ports 0 and 1 alone against every tracker entry, completions held
  task automatic two_ports();
    logic [35:0] vpn;
    int          peak = 0;
    bit          seen;
    longint      start;

    fault_begin("two_ports");
    host_delay = 20;
    set_cfg(5, 1, 0, 63, 31, 1);
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < tracker_entries; i++) begin
        vpn = 36'h3_b000_0000 + 36'(p << 8) + 36'(i);
        hold_page[page_key(5, vpn)] = 1'b1;
        push_page(p, 5, i % STREAMS, vpn, 1'b0);
      end
      if (p == 0) wait_sent(tracker_entries / 2, PROGRESS_BOUND, seen);
    end

    start = cycle;
    while (ats_out.size() < tracker_entries && cycle - start < PAIR_BOUND) @(posedge clk);
    peak = ats_out.size();
    if (peak < tracker_entries) begin
      fail_fault("two_ports", $sformatf("%0d of %0d ATS requests outstanding %0d clocks after port 1 joined port 0, with %0d misses on the two ports and none on ports 2 and 3, the tracker must fill",
                                        peak, tracker_entries, PAIR_BOUND, 2 * tracker_entries));
    end else begin
      $display("%0d: fault two_ports: %0d requests outstanding from ports 0 and 1", cycle, peak);
    end
    fault_settle("two_ports");
  endtask

  // Port 2 below its reserve while port 3 is starved
  task automatic reserve_beside_starved();
    int          half = tracker_entries / 2;
    logic [35:0] base = 36'h3_cb00_0000;
    logic [35:0] vpn;
    bit          seen;
    bit          done;
    longint      start;

    fault_begin("reserve_beside_starved");
    host_delay = 20;
    for (int f = 0; f < 4; f++) set_cfg(f, 1, 0, 63, 31, 1);

    // Ports 0 and 1 fill the tracker, completions held
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < half; i++) begin
        vpn = base + 36'(p << 8) + 36'(i);
        hold_page[page_key(i % 4, vpn)] = 1'b1;
        push_page(p, i % 4, i, vpn, 1'b0);
      end
    end
    wait_sent(2 * half, PROGRESS_BOUND, seen);

    // Port 3 is refused for want of an entry, then for want of tokens
    push_page(3, 49, 0, base + 36'h300, 1'b0);
    wait_clocks(30);
    set_cfg(49, 1, 0, 8, 0, 1);

    // Port 0's entries are released, and port 2 misses
    for (int i = 0; i < half; i++) void'(release_page(i % 4, base + 36'(i), 0));
    wait_ports(4'b0001, PROGRESS_BOUND, done);
    start = cycle;
    for (int i = 0; i < 2; i++) push_page(2, i, i, base + 36'h200 + 36'(i), 1'b0);
    wait_ports(4'b0100, STARVED_BOUND, done);
    if (!done) begin
      fail_fault("reserve_beside_starved", $sformatf("port 2 holding no entry, its 2 misses not answered in %0d clocks with %0d entries free while port 3 is starved",
                                                     STARVED_BOUND, half));
    end else begin
      $display("%0d: fault reserve_beside_starved: port 2 answered in %0d clocks", cycle,
               cycle - start);
    end
    reg_write(A_CFG + 12'(49 * 4), CFG_RESET);
    fault_settle("reserve_beside_starved");
  endtask

  // Each port in turn misses on a full tracker below its reserve. The
  // entries that a port above its reserve frees must go to the starved
  // port, even with that port's own misses waiting for an entry.
  task automatic freed_to_starved();
    int          half    = tracker_entries / 2;
    int          reserve = tracker_entries / 8;
    int          extra   = 8;
    logic [35:0] base;
    logic [35:0] vpn;
    int          owner;
    int          other;
    int          given;
    int          taken;
    bit          seen;
    longint      sent;
    longint      start;
    longint      elapsed;

    fault_begin("freed_to_starved");
    host_delay = 20;
    for (int f = 0; f < 4; f++) set_cfg(f, 1, 0, 63, 31, 1);

    for (int p = 0; p < PORTS; p++) begin
      base  = 36'h3_d700_0000 + 36'(p << 12);
      owner = (p + 1) % PORTS;
      other = (p + 2) % PORTS;

      // Two other ports fill the tracker, completions held
      sent = ats_total;
      for (int n = 1; n < 3; n++) begin
        int q;
        q = (p + n) % PORTS;
        for (int i = 0; i < half; i++) begin
          vpn = base + 36'(q << 8) + 36'(i);
          hold_page[page_key(q, vpn)] = 1'b1;
          push_page(q, q, i, vpn, 1'b0);
        end
      end
      wait_sent(sent + 2 * half, PROGRESS_BOUND, seen);
      if (!seen) begin
        fail_fault("freed_to_starved", $sformatf("ports %0d and %0d sent %0d of %0d requests",
                                                 owner, other, ats_total - sent, 2 * half));
      end

      // The owner misses beyond its quota, and port p misses up to its
      // reserve and starves
      for (int i = 0; i < extra; i++) begin
        vpn = base + 36'(owner << 8) + 36'h80 + 36'(i);
        hold_page[page_key(owner, vpn)] = 1'b1;
        push_page(owner, owner, STREAMS - extra + i, vpn, 1'b0);
      end
      for (int i = 0; i < reserve; i++) begin
        vpn = base + 36'(p << 8) + 36'(i);
        hold_page[page_key(p, vpn)] = 1'b1;
        push_page(p, p, i, vpn, 1'b0);
      end
      wait_clocks(60);

      // The owner's completions free as many entries as the reserve
      for (int i = 0; i < reserve; i++) begin
        void'(release_page(owner, base + 36'(owner << 8) + 36'(i), 0));
      end
      start = cycle;
      do begin
        @(posedge clk);
        elapsed = cycle - start;
        given   = 0;
        taken   = 0;
        for (int i = 0; i < reserve; i++) given += ats_count_of(p, base + 36'(p << 8) + 36'(i));
        for (int i = 0; i < extra; i++) begin
          taken += ats_count_of(owner, base + 36'(owner << 8) + 36'h80 + 36'(i));
        end
      end while ((given + taken < reserve && elapsed < PROGRESS_BOUND) || elapsed < 20);

      if (given != reserve || taken != 0) begin
        fail_fault("freed_to_starved", $sformatf("port %0d, starved with no entry and %0d misses waiting, got %0d of the %0d entries freed by port %0d in %0d clocks, and port %0d took %0d of them at %0d entries, while a port is starved the others must allocate only below their reserve of %0d",
                                                 p, reserve, given, reserve, owner, elapsed,
                                                 owner, taken, half - reserve, reserve));
      end else begin
        $display("%0d: fault freed_to_starved: port %0d took the %0d entries freed by port %0d",
                 cycle, p, reserve, owner);
      end
      fault_settle("freed_to_starved");
    end
  endtask

  // Two ports refused for want of an entry miss on one page: one allocates
  // the entry that frees, the other merges onto it. With every miss
  // answered, ports 0 and 1 must then fill the tracker between them.
  task automatic starved_merge();
    int          half = tracker_entries / 2;
    logic [35:0] base = 36'h3_ce00_0000;
    logic [35:0] page = 36'h3_ce00_0c00;
    logic [35:0] vpn;
    int          peak;
    bit          seen;
    bit          done;
    longint      start;

    fault_begin("starved_merge");
    host_delay = 20;
    for (int f = 40; f < 43; f++) set_cfg(f, 1, 0, 63, 31, 1);

    // Ports 0 and 1 fill the tracker, completions held
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < half; i++) begin
        vpn = base + 36'(p << 8) + 36'(i);
        hold_page[page_key(40 + p, vpn)] = 1'b1;
        push_page(p, 40 + p, i % STREAMS, vpn, 1'b0);
      end
    end
    wait_sent(2 * half, PROGRESS_BOUND, seen);
    if (!seen) begin
      fail_fault("starved_merge", $sformatf("%0d of %0d requests of ports 0 and 1 sent", ats_total,
                                            2 * half));
    end

    // Ports 2 and 3 miss on one page and find no entry
    wait_clocks(20);
    push_page(2, 42, 0, page, 1'b0);
    wait_clocks(2);
    push_page(3, 42, 0, page, 1'b0);
    wait_clocks(200);

    // One entry of port 0 completes: one miss on the page allocates it, the
    // other merges
    void'(release_page(40, base, 0));
    wait_ports(4'b1100, PROGRESS_BOUND, done);
    if (!done) begin
      fail_fault("starved_merge", $sformatf("ports 2 and 3 not answered %0d clocks after an entry freed",
                                            PROGRESS_BOUND));
    end

    // Every held completion arrives and every miss is answered
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < half; i++) void'(release_page(40 + p, base + 36'(p << 8) + 36'(i), 0));
    end
    wait_ports(4'b1111, PROGRESS_BOUND, done);
    start = cycle;
    while (ats_out.size() != 0 && cycle - start < PROGRESS_BOUND) @(posedge clk);

    // Ports 0 and 1 miss on new pages, completions held
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < tracker_entries; i++) begin
        vpn = base + 36'h1000 + 36'(p << 8) + 36'(i);
        hold_page[page_key(40 + p, vpn)] = 1'b1;
        push_page(p, 40 + p, i % STREAMS, vpn, 1'b0);
      end
    end
    start = cycle;
    peak  = 0;
    while (peak < tracker_entries && cycle - start < PAIR_BOUND) begin
      @(posedge clk);
      if (ats_out.size() > peak) peak = ats_out.size();
    end
    if (peak < tracker_entries) begin
      fail_fault("starved_merge", $sformatf("%0d of %0d ATS requests outstanding %0d clocks after ports 0 and 1 missed %0d times each, with no miss of ports 2 and 3 waiting for an entry",
                                            peak, tracker_entries, PAIR_BOUND, tracker_entries));
    end else begin
      $display("%0d: fault starved_merge: %0d requests outstanding after %0d clocks", cycle, peak,
               cycle - start);
    end
    fault_settle("starved_merge");
  endtask

  // Every function with burst 2 and interval 8, fed ten misses at once, four
  // functions at a time
  task automatic rate_every_function();
    int     group = 4;
    int     count = 10;
    int     func;
    int     late = 0;
    longint span;
    longint worst = 0;
    bit     done;

    fault_begin("rate_every_function");
    host_delay = 2;
    for (int f = 0; f < FUNCTIONS; f++) set_cfg(f, 1, 0, 63, 2, RATE_INTERVAL);
    for (int round = 0; round < FUNCTIONS / group; round++) begin
      for (int i = 0; i < group * count; i++) begin
        func = round + (FUNCTIONS / group) * (i % group);
        push_page((i + i / PORTS) % PORTS, func, i / PORTS,
                  36'h3_cc00_0000 + 36'(func << 8) + 36'(i / group), i % 2);
      end
      wait_ports('1, PROGRESS_BOUND, done);
      for (int k = 0; k < group; k++) begin
        func = round + (FUNCTIONS / group) * k;
        span = token_history[func].size() < count ? -1
             : token_history[func][count - 1] - token_history[func][0];
        if (span > worst) worst = span;
        if (span < 0 || span > RATE_SPAN) begin
          late++;
          fail_fault("rate_every_function", $sformatf("f%0d with burst 2, interval %0d sends %0d requests, the last %0d clocks after the first, at most %0d expected",
                                                      func, RATE_INTERVAL, token_history[func].size(),
                                                      span, RATE_SPAN));
        end
      end
    end
    $display("%0d: fault rate_every_function: %0d functions, longest span of %0d requests %0d clocks",
             cycle, FUNCTIONS, count, worst);
    fault_settle("rate_every_function");
  endtask

  // Misses of one function on every port, accepted or still offered
  function automatic int unanswered_all(input int func);
    int count = 0;
    for (int p = 0; p < PORTS; p++) count += unanswered(p, func);
    return count;
  endfunction

  // The two requests of f34 and f35 fill the request queue while
  // ats_req_ready is low, so no other request can commit
  task automatic fill_request_queue(input logic [35:0] base);
    bit seen;
    push_page(0, 34, 31, base, 1'b0);
    wait_offer(34, 200, seen);
    push_page(1, 35, 31, base + 36'h8, 1'b0);
    wait_clocks(100);
  endtask

  // 64 misses of one page wait on one entry, which a burst 0 write
  // withdraws. Misses of f32 and f33 then take every free entry and are
  // answered, and no miss of f30 may be answered before its row is written
  // back.
  task automatic withdrawn_waiters();
    int          count  = 64;
    int          others = tracker_entries - 2;
    logic [35:0] page   = 36'h3_d000_0000;
    int          early;
    bit          done;
    longint      start;

    fault_begin("withdrawn_waiters");
    host_delay = 20;
    ats_stall  = 1'b1;
    for (int f = 32; f < 34; f++) set_cfg(f, 1, 0, 63, 31, 1);
    fill_request_queue(36'h3_d100_0000);

    // Descriptors 2 to 65 wait on one entry that cannot commit
    for (int i = 0; i < count; i++) push_page(i % PORTS, 30, i / PORTS, page, i % 2);
    wait_clocks(300);
    set_cfg(30, 1, 0, 8, 0, 1);
    wait_clocks(50);

    // Every free entry taken by another page, then the host answers
    for (int i = 0; i < others; i++) begin
      push_page(i % PORTS, 32 + i % 2, 16 + i / PORTS, page + 36'h1000 + 36'(i), 1'b0);
    end
    wait_clocks(200);
    ats_stall = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      wait_unanswered(p, 32, PROGRESS_BOUND, done);
      wait_unanswered(p, 33, PROGRESS_BOUND, done);
    end
    wait_clocks(100);
    early = count - unanswered_all(30);
    if (early != 0) begin
      fail_fault("withdrawn_waiters", $sformatf("%0d of %0d misses of f30 answered while its row has burst 0 and its only entry was withdrawn, every one must wait deferred",
                                                early, count));
    end

    // Row written back: every miss of f30 allocates again
    reg_write(A_CFG + 12'(30 * 4), CFG_RESET);
    start = cycle;
    while (unanswered_all(30) != 0 && cycle - start < PROGRESS_BOUND) @(posedge clk);
    if (unanswered_all(30) != 0) begin
      fail_fault("withdrawn_waiters", $sformatf("%0d of %0d misses of f30 not answered %0d clocks after its row was written back",
                                                unanswered_all(30), count, PROGRESS_BOUND));
    end else begin
      $display("%0d: fault withdrawn_waiters: %0d misses of f30 deferred with their entry, answered %0d clocks after the row write",
               cycle, count, cycle - start);
    end
    fault_settle("withdrawn_waiters");
  endtask

  // Entries of f30 waiting to commit when its enable bit is cleared. With
  // 14 pages every entry of a 16-entry tracker is in use.
  task automatic disabled_every_entry();
    int          pages = 14;
    logic [35:0] base  = 36'h3_d500_0000;
    int          earlier;
    int          answered;
    longint      start;

    fault_begin("disabled_every_entry");
    host_delay = 20;
    ats_stall  = 1'b1;
    set_cfg(30, 1, 0, 63, 31, 1);
    fill_request_queue(36'h3_d600_0000);

    // Every page missed on two ports
    for (int i = 0; i < 2 * pages; i++) push_page(i % PORTS, 30, i, base + 36'(i % pages), i % 2);
    wait_clocks(150);

    earlier = disabled_answers[30];
    set_cfg(30, 0, 0, 63, 31, 1);
    start = cycle;
    while (unanswered_all(30) != 0 && cycle - start < PROGRESS_BOUND) @(posedge clk);
    answered = disabled_answers[30] - earlier;
    if (answered != 2 * pages) begin
      fail_fault("disabled_every_entry", $sformatf("%0d of %0d misses of f30 answered DISABLED (%0d unanswered) %0d clocks after its enable bit was cleared, with no request sent",
                                                   answered, 2 * pages, unanswered_all(30), cycle - start));
    end else begin
      $display("%0d: fault disabled_every_entry: %0d misses answered DISABLED in %0d clocks", cycle,
               2 * pages, cycle - start);
    end
    reg_write(A_CFG + 12'(30 * 4), CFG_RESET);
    fault_settle("disabled_every_entry");
  endtask

  // Misses of f37 behind a deferred miss of f36 on one stream. The deferred
  // miss takes descriptor 46, behind 46 waiters of a held page.
  task automatic deferred_blocks_stream();
    int          fillers          = 46;
    int          filler_ports [3] = '{0, 1, 3};
    logic [35:0] base             = 36'h3_d300_0000;
    longint      sent;
    bit          done;

    fault_begin("deferred_blocks_stream");
    host_delay = 20;
    set_cfg(36, 1, 0, 8, 0, 1);
    hold_page[page_key(38, base + 36'h80)] = 1'b1;
    for (int i = 0; i < fillers; i++) push_page(filler_ports[i % 3], 38, i / 3, base + 36'h80, i % 2);
    wait_clocks(150);
    push_page(2, 36, 5, base, 1'b0);
    wait_clocks(60);

    sent = ats_sent_of[37];
    for (int i = 0; i < 4; i++) begin
      push_page(2, 37, 5, base + 36'h100 + 36'(i), i % 2);
      wait_clocks(9 + 4 * i);
    end
    wait_clocks(200);
    if (ats_sent_of[37] != sent) begin
      fail_fault("deferred_blocks_stream", $sformatf("f37 sends %0d requests for misses behind a deferred miss of f36 on port 2 stream 5, they must be deferred with it",
                                                     ats_sent_of[37] - sent));
    end else begin
      $display("%0d: fault deferred_blocks_stream: no request of f37 behind deferred f36", cycle);
    end
    reg_write(A_CFG + 12'(36 * 4), CFG_RESET);
    void'(release_page(38, base + 36'h80, 0));
    wait_unanswered(2, 37, PROGRESS_BOUND, done);
    if (!done) fail_fault("deferred_blocks_stream", "misses of f37 not answered after f36 was written back");
    fault_settle("deferred_blocks_stream");
  endtask

  // Every function in turn with burst 1 and interval 4095, after its one
  // request: a second miss has no token due for about 4000 clocks and may
  // hold no entry. The function half the table away misses on port 2 all
  // the while with a full bucket, so the floor stage carries a floor of 3
  // that belongs to another function.
  localparam int PACED_INTERVAL = 4095;
  localparam int PACED_GROUP    = 8;
  localparam int PACED_READS    = 4;

  task automatic paced_entries();
    logic [31:0] data;
    logic [35:0] base = 36'h3_d400_0000;
    logic [35:0] vpn  = 36'h3_d480_0000;
    int          func;
    int          port;
    int          donor = FUNCTIONS / 2;
    int          worst;
    int          shown;
    int          held = 0;
    longint      answered;
    bit          done;
    bit          feeding = 1'b1;

    fault_begin("paced_entries");
    host_delay = 20;
    fork
      for (int t = 0; feeding; t++) begin
        push_page(2, donor, t % STREAMS, vpn, 1'b0);
        vpn++;
        wait_clocks(8);
      end

      begin
        for (int group = 0; group < FUNCTIONS / PACED_GROUP; group++) begin
          // One request of each, answered
          for (int k = 0; k < PACED_GROUP; k++) begin
            func = group * PACED_GROUP + k;
            set_cfg(func, 1, 0, 63, 1, PACED_INTERVAL);
            push_page(k % 2, func, func % STREAMS, base + 36'(2 * func), 1'b0);
          end
          for (int k = 0; k < PACED_GROUP; k++) begin
            func = group * PACED_GROUP + k;
            wait_unanswered(k % 2, func, PROGRESS_BOUND, done);
            if (!done) begin
              fail_fault("paced_entries", $sformatf("the first miss of f%0d, with a full bucket of 1 token, not answered within %0d clocks",
                                                    func, PROGRESS_BOUND));
            end
          end
          answered = cycle;

          // Second miss, then FUNC_STAT reads while the donor issues
          for (int k = 0; k < PACED_GROUP; k++) begin
            func  = group * PACED_GROUP + k;
            port  = k % 2;
            donor = (func + FUNCTIONS / 2) % FUNCTIONS;
            push_page(port, func, func % STREAMS, base + 36'(2 * func + 1), 1'b0);
            worst = 0;
            shown = 0;
            for (int i = 0; i < PACED_READS; i++) begin
              reg_read(A_STAT + 12'(func * 4), data);
              if (data[13:8] != 0) shown++;
              if (int'(data[13:8]) > worst) worst = int'(data[13:8]);
            end
            if (worst != 0) begin
              held++;
              fail_fault("paced_entries", $sformatf("FUNC_STAT[%0d] shows a waiting count of up to %0d in %0d of %0d reads, up to %0d clocks after its one request was answered, with burst 1 and interval %0d, and an entry may be held only for a token held or due within %0d clocks",
                                                    func, worst, shown, PACED_READS, cycle - answered,
                                                    PACED_INTERVAL, TOKEN_LEAD));
            end
            reg_write(A_CFG + 12'(func * 4), CFG_RESET);
          end
        end
        feeding = 1'b0;
      end
    join
    $display("%0d: fault paced_entries: %0d of %0d functions hold an entry without a token in %0d reads each",
             cycle, held, FUNCTIONS, PACED_READS);
    fault_settle("paced_entries");
  endtask

  // A FUNC_CFG write held by a request that waits for ats_req_ready, and a
  // read of ID presented in the same clock, after a write
  task automatic read_beside_held_write();
    logic [31:0] data;
    logic [1:0]  read_resp;
    logic [1:0]  write_resp;
    bit          read_cancelled;
    bit          write_cancelled;
    bit          seen;
    bit          written = 1'b0;
    longint      read_issued;
    longint      read_answered;
    longint      write_issued;
    longint      write_answered;
    longint      released = -1;

    fault_begin("read_beside_held_write");
    host_delay = 20;
    ats_stall  = 1'b1;
    push_page(0, 21, 0, 36'h3_d700_0000, 1'b0);
    wait_offer(21, 200, seen);
    if (!seen) fail_fault("read_beside_held_write", "no ATS request presented");

    // The access before the pair is a write, and the host lets the request
    // go after 150 clocks
    reg_write(A_MASK + 12'(15 * 4), 32'h0000_FFFF);
    fork
      begin
        axi_write(A_CFG + 12'(21 * 4), CFG_RESET, write_resp, write_cancelled, write_issued,
                  write_answered);
        written = 1'b1;
      end
      axi_read(A_ID, data, read_resp, read_cancelled, read_issued, read_answered);
      begin
        longint start = cycle;
        while (!written && cycle - start < HELD_WRITE_BOUND) @(posedge clk);
        released  = cycle;
        ats_stall = 1'b0;
      end
    join
    if (!read_cancelled) check_read(A_ID, data, read_resp, read_issued, read_answered);
    if (!write_cancelled) check_write(A_CFG + 12'(21 * 4), write_resp, write_issued, write_answered);
    if (read_answered >= released) begin
      fail_fault("read_beside_held_write", $sformatf("read of ID answered %0d clocks after it was taken, %0d clocks after ats_req_ready rose, it must not wait for the FUNC_CFG write held with it",
                                                     read_answered - read_issued,
                                                     read_answered - released));
    end else begin
      $display("%0d: fault read_beside_held_write: ID read answered in %0d clocks, the write %0d clocks after ats_req_ready rose",
               cycle, read_answered - read_issued, write_answered - released);
    end
    fault_settle("read_beside_held_write");
  endtask

  // Interface 5.4: a register read that arrives after a FUNC_CFG write has
  // been taken is answered in the bounded time of any register access, while
  // the write response waits for the request of its function that is
  // presented on ats_req with ats_req_ready low. Every register is at its
  // reset value; the host holds ats_req_ready low until the read is answered
  // or READ_BEHIND_LIMIT clocks have passed.
  localparam int READ_BEHIND_DELAY = 24;
  localparam int READ_BEHIND_LIMIT = 2000;

  task automatic read_behind_held_write();
    logic [31:0] data;
    logic [1:0]  read_resp;
    logic [1:0]  write_resp;
    bit          read_cancelled;
    bit          write_cancelled;
    bit          seen;
    bit          read_done = 1'b0;
    longint      read_start = -1;
    longint      read_issued;
    longint      read_answered;
    longint      write_issued;
    longint      write_answered;
    longint      released = -1;

    fault_begin("read_behind_held_write");
    host_delay = 20;
    ats_stall  = 1'b1;
    push_page(1, 21, 0, 36'h3_d710_0000, 1'b0);
    wait_offer(21, 200, seen);
    if (!seen) fail_fault("read_behind_held_write", "no ATS request presented");

    fork
      axi_write(A_CFG + 12'(21 * 4), 32'h0001_2101, write_resp, write_cancelled, write_issued,
                write_answered);
      begin
        // The read starts once the write's address and data are both taken
        while (!(axi_expect_b && !axi_awvalid && !axi_wvalid)) @(posedge clk);
        wait_clocks(READ_BEHIND_DELAY);
        read_start = cycle;
        axi_read(A_ID, data, read_resp, read_cancelled, read_issued, read_answered);
        read_done = 1'b1;
      end
      begin
        longint start = cycle;
        while (!read_done && cycle - start < READ_BEHIND_LIMIT) @(posedge clk);
        released  = cycle;
        ats_stall = 1'b0;
      end
    join
    if (!read_cancelled) check_read(A_ID, data, read_resp, read_issued, read_answered);
    if (!write_cancelled) check_write(A_CFG + 12'(21 * 4), write_resp, write_issued, write_answered);
    if (read_answered >= released || read_answered - read_start > REGISTER_BOUND) begin
      fail_fault("read_behind_held_write", $sformatf("read of ID started %0d clocks after the FUNC_CFG write was taken and answered %0d clocks after it started, %0d clocks after ats_req_ready rose; a bounded time of %0d clocks is asked",
                                                     read_start - write_issued, read_answered - read_start,
                                                     read_answered - released, REGISTER_BOUND));
    end else if (write_answered < released) begin
      fail_fault("read_behind_held_write", $sformatf("FUNC_CFG write answered %0d clocks before ats_req_ready rose, while a request of its function was presented",
                                                     released - write_answered));
    end else begin
      $display("%0d: fault read_behind_held_write: ID read answered %0d clocks after it started, the write %0d clocks after ats_req_ready rose",
               cycle, read_answered - read_start, write_answered - released);
    end
    fault_settle("read_behind_held_write");
  endtask

  // Waiters of port 0 hold its entries in DONE behind eight hits that fill
  // its output FIFO, while ports 1 and 2 hold the other entries and a miss
  // of port 3 waits for one. The stall ends before a whole age period has
  // passed. The case is run twice, half an age period apart, so that one
  // run starts the hold just before a period begins.
  task automatic held_period();
    int          half = tracker_entries / 2;
    logic [35:0] base = 36'h3_cd00_0000;
    logic [35:0] warm = 36'h3_cd10_0000;
    logic [35:0] vpn;
    int          repeated;
    bit          seen;
    bit          done;
    longint      released;

    for (int run = 0; run < 2; run++) begin
      fault_begin("held_period");
      wait_clocks(64 * run);
      host_delay = 20;
      for (int f = 0; f < 4; f++) set_cfg(f, 1, 0, 63, 31, 1);
      push_page(0, 0, 0, warm, 1'b0);
      wait_ports(4'b0001, PROGRESS_BOUND, done);

      // Ports 1 and 2 take all entries but eight, completions held
      for (int i = 0; i < tracker_entries - HELD_PAGES; i++) begin
        vpn = base + 36'h100 + 36'(i);
        hold_page[page_key(2, vpn)] = 1'b1;
        push_page(1 + i / half, 2, i % STREAMS, vpn, 1'b0);
      end
      wait_sent(1 + tracker_entries - HELD_PAGES, PROGRESS_BOUND, seen);

      // Port 0 stalls and takes the last eight with two misses on each
      // page, then eight hits fill its output FIFO
      rsp_stall[0] = 1'b1;
      for (int i = 0; i < HELD_PAGES; i++) begin
        vpn = base + 36'(i);
        hold_page[page_key(1, vpn)] = 1'b1;
        push_page(0, 1, i, vpn, 1'b0);
        push_page(0, 1, 16 + i, vpn, 1'b0);
      end
      wait_sent(1 + tracker_entries, PROGRESS_BOUND, seen);
      if (!seen) begin
        fail_fault("held_period", $sformatf("%0d of %0d requests of ports 0 to 2 sent",
                                            ats_total - 1, tracker_entries));
      end
      for (int i = 0; i < 8; i++) push_page(0, 0, 24 + i, warm, 1'b0);
      wait_clocks(30);

      // Port 0's entries complete and hold their waiters, and port 3 misses
      released = cycle;
      for (int i = 0; i < HELD_PAGES; i++) void'(release_page(1, base + 36'(i), 0));
      wait_clocks(10);
      push_page(3, 3, 0, base + 36'h300, 1'b0);
      while (cycle - released < HELD_SPAN) @(posedge clk);
      rsp_stall[0] = 1'b0;
      wait_ports(4'b0001, PROGRESS_BOUND, done);

      repeated = 0;
      for (int i = 0; i < HELD_PAGES; i++) begin
        if (ats_count_of(1, base + 36'(i)) != 1) repeated++;
      end
      if (repeated != 0) begin
        fail_fault("held_period", $sformatf("run %0d: %0d of %0d pages of stalled port 0 requested again after their entries held waiters for %0d clocks, less than an age period of 128",
                                            run, repeated, HELD_PAGES, HELD_SPAN));
      end else begin
        $display("%0d: fault held_period: run %0d, %0d pages of port 0 kept their entries for %0d clocks",
                 cycle, run, HELD_PAGES, HELD_SPAN);
      end
      fault_settle("held_period");
    end
  endtask

  // Ports 0 and 1 hold every tracker entry but two. A miss of port 2 takes
  // one and keeps it, then four misses of port 2 find one entry left, one
  // clock later each time. Each must send its request as early as the first.
  task automatic last_entry();
    int          half = tracker_entries / 2;
    logic [35:0] base = 36'h3_ce80_0000;
    logic [35:0] vpn;
    longint      start;
    longint      latency [$];
    int          func;
    string       seen_latency;
    bit          wrong;
    bit          seen;
    bit          done;

    fault_begin("last_entry");
    host_delay = 20;
    for (int f = 0; f < 4; f++) set_cfg(f, 1, 0, 63, 31, 1);
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < half - 2 * p; i++) begin
        vpn = base + 36'(p << 8) + 36'(i);
        hold_page[page_key(p, vpn)] = 1'b1;
        push_page(p, p, i % STREAMS, vpn, 1'b0);
      end
    end
    wait_sent(2 * half - 2, PROGRESS_BOUND, seen);
    if (!seen) begin
      fail_fault("last_entry", $sformatf("%0d of %0d requests of ports 0 and 1 sent", ats_total,
                                         2 * half - 2));
    end

    for (int round = 0; round < 5; round++) begin
      wait_clocks(40 + round);
      vpn = base + 36'h200 + 36'(round);
      func = round == 0 ? 3 : 2;
      if (round == 0) hold_page[page_key(func, vpn)] = 1'b1;
      start = cycle;
      push_page(2, func, round, vpn, 1'b0);
      while (ats_count_of(func, vpn) == 0 && cycle - start < PROGRESS_BOUND) @(posedge clk);
      latency.push_back(cycle - start);
      if (round != 0) wait_unanswered(2, func, PROGRESS_BOUND, done);
    end

    seen_latency = "";
    wrong = 1'b0;
    foreach (latency[i]) begin
      seen_latency = {seen_latency, $sformatf(" %0d", latency[i])};
      if (latency[i] != latency[0]) wrong = 1'b1;
    end
    $display("%0d: fault last_entry: request clocks after each miss of port 2%s", cycle,
             seen_latency);
    if (wrong) begin
      fail_fault("last_entry", $sformatf("misses of port 2 send their requests after%s clocks, the first with two entries free and the others with one, all must take the first's time",
                                         seen_latency));
    end
    fault_settle("last_entry");
  endtask

  // Function 44 with burst 1 and an interval of 1000 sends one request and
  // then misses again. Until its next token is due it may hold no entry.
  task automatic refused_token();
    int          func = 44;
    logic [31:0] data;
    int          reads = 0;
    int          held = 0;
    bit          seen;
    bit          done;
    longint      sent;

    fault_begin("refused_token");
    host_delay = 2;
    set_cfg(func, 1, 0, 63, 1, SLOW_INTERVAL);
    push_page(0, func, 0, 36'h3_cf00_0000, 1'b0);
    wait_offer(func, PROGRESS_BOUND, seen);
    sent = cycle;
    wait_unanswered(0, func, PROGRESS_BOUND, done);

    push_page(1, func, 0, 36'h3_cf00_0001, 1'b0);
    while (cycle - sent < SLOW_WINDOW) begin
      reg_read(A_STAT + 12'(func * 4), data);
      reads++;
      if (data[13:8] != 0) begin
        held++;
        if (held == 1) begin
          fail_fault("refused_token", $sformatf("FUNC_STAT[%0d] reads %08x %0d clocks after its request, a waiting count of %0d with burst 1, interval %0d, where no token is due for %0d clocks",
                                                func, data, cycle - sent, data[13:8],
                                                SLOW_INTERVAL, SLOW_INTERVAL - (cycle - sent)));
        end
      end
    end
    $display("%0d: fault refused_token: %0d of %0d FUNC_STAT reads show an entry held without a token",
             cycle, held, reads);
    reg_write(A_CFG + 12'(func * 4), CFG_RESET);
    fault_settle("refused_token");
  endtask

  // Ports 0 and 1 hold all tracker entries but two. Function 45 (burst 1,
  // interval 30) takes one with a request whose completion is held, and
  // misses again at once, with no token due for 30 clocks. A miss of port 3
  // that follows must take the last entry at once, as a lone miss does.
  task automatic token_lookahead();
    int          half = tracker_entries / 2;
    int          offsets [3] = '{9, 11, 13};
    logic [35:0] base = 36'h3_d000_0000;
    logic [35:0] vpn;
    logic [35:0] first;
    logic [35:0] other;
    longint      start;
    longint      lone;
    longint      latency [$];
    string       seen_latency;
    bit          wrong;
    bit          seen;
    bit          done;

    fault_begin("token_lookahead");
    host_delay = 2;
    for (int f = 0; f < 4; f++) set_cfg(f, 1, 0, 63, 31, 1);
    set_cfg(45, 1, 0, 63, 1, AHEAD_INTERVAL);
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < half - 2 * p; i++) begin
        vpn = base + 36'(p << 8) + 36'(i);
        hold_page[page_key(p, vpn)] = 1'b1;
        push_page(p, p, i % STREAMS, vpn, 1'b0);
      end
    end
    wait_sent(2 * half - 2, PROGRESS_BOUND, seen);

    // A lone miss of port 3
    wait_clocks(40);
    other = base + 36'h300;
    start = cycle;
    push_page(3, 2, 0, other, 1'b0);
    while (ats_count_of(2, other) == 0 && cycle - start < PROGRESS_BOUND) @(posedge clk);
    lone = cycle - start;
    wait_unanswered(3, 2, PROGRESS_BOUND, done);

    foreach (offsets[k]) begin
      wait_clocks(2 * AHEAD_INTERVAL);
      first = base + 36'h200 + 36'(2 * k);
      other = base + 36'h301 + 36'(k);
      hold_page[page_key(45, first)] = 1'b1;
      fork
        begin
          push_page(2, 45, 0, first, 1'b0);
          @(posedge clk);
          push_page(2, 45, 1, first + 36'd1, 1'b0);
        end
        begin
          wait_clocks(offsets[k]);
          start = cycle;
          push_page(3, 2, 0, other, 1'b0);
          while (ats_count_of(2, other) == 0 && cycle - start < PROGRESS_BOUND) @(posedge clk);
          latency.push_back(cycle - start);
        end
      join
      void'(release_page(45, first, 0));
      wait_unanswered(2, 45, PROGRESS_BOUND, done);
      wait_unanswered(3, 2, PROGRESS_BOUND, done);
    end

    seen_latency = "";
    wrong = 1'b0;
    foreach (latency[k]) begin
      seen_latency = {seen_latency, $sformatf(" %0d", latency[k])};
      if (latency[k] > lone + AHEAD_SLACK) wrong = 1'b1;
    end
    $display("%0d: fault token_lookahead: port 3 sends after %0d clocks alone, after%s beside f45",
             cycle, lone, seen_latency);
    if (wrong) begin
      fail_fault("token_lookahead", $sformatf("misses of port 3 offered %0d to %0d clocks after f45's, whose next token is %0d clocks after its request, send after%s clocks, at most %0d expected with one entry free",
                                              offsets[0], offsets[2], AHEAD_INTERVAL, seen_latency,
                                              lone + AHEAD_SLACK));
    end
    reg_write(A_CFG + 12'(45 * 4), CFG_RESET);
    fault_settle("token_lookahead");
  endtask

  task automatic test_faults();
    string only = "";
    void'($value$plusargs("fault=%s", only));
    if (only == "" || only == "1a") fault_1a();
    if (only == "" || only == "1b") fault_1b();
    if (only == "" || only == "1c") fault_1c();
    if (only == "" || only == "1d") fault_1d();
    if (only == "" || only == "1e") fault_1e();
    if (only == "" || only == "2a") fault_2a();
    if (only == "" || only == "2b") fault_2b();
    if (only == "" || only == "3a") fault_3ab("3a", 0, 1);
    if (only == "" || only == "3b") fault_3ab("3b", 1, 4095);
    if (only == "" || only == "3c") fault_3c();
    if (only == "" || only == "reserve") port_reserve();
    if (only == "" || only == "4") fault_4();
    if (only == "" || only == "register_load") register_load();
    if (only == "" || only == "merged_stall") merged_stall();
    if (only == "" || only == "row_tokens") row_tokens();
    if (only == "" || only == "stale_tokens") stale_tokens();
    if (only == "" || only == "token_rate") token_rate();
    if (only == "" || only == "two_ports") two_ports();
    if (only == "" || only == "reserve_beside_starved") reserve_beside_starved();
    if (only == "" || only == "freed_to_starved") freed_to_starved();
    if (only == "" || only == "rate_every_function") rate_every_function();
    if (only == "" || only == "starved_merge") starved_merge();
    if (only == "" || only == "withdrawn_waiters") withdrawn_waiters();
    if (only == "" || only == "disabled_every_entry") disabled_every_entry();
    if (only == "" || only == "deferred_blocks_stream") deferred_blocks_stream();
    if (only == "" || only == "paced_entries") paced_entries();
    if (only == "" || only == "read_beside_held_write") read_beside_held_write();
    if (only == "" || only == "read_behind_held_write") read_behind_held_write();
    if (only == "" || only == "held_period") held_period();
    if (only == "" || only == "last_entry") last_entry();
    if (only == "" || only == "refused_token") refused_token();
    if (only == "" || only == "token_lookahead") token_lookahead();
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload: FIGURE hits_per_kcycle
  // --------------------------------------------------------------------------

  task automatic test_workload();
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    logic [35:0] vpn;
    longint      start;
    longint      responses;
    int          figure;

    set_traffic_defaults();
    host_delay = 40;

    // Eight tenants, 256 pages each, in disjoint sets so the working set fits
    gen_functions = '{11, 12, 13, 14, 15, 16, 17, 18};
    gen_base = 36'h40_0000;
    gen_pages = 256;
    gen_conflict_pct = 0;
    for (int index = 0; index < 8; index++) begin
      for (int slot = 0; slot < 256; slot++) begin
        vpn = gen_page(index, slot);
        push_request(slot % 4, gen_functions[index], slot % 8, {vpn, 12'h0}, 16'h3F, 1'b0,
                     fresh_tag(slot % 4), ST_ANY, '0);
      end
    end
    drain();

    // Every port issues every clock, responses always taken
    gen_streams = 8;
    gen_posted_pct = 50;
    gen_cross_pct = 0;
    gen_issue_pct = 100;
    gen_depth = 4;
    traffic(1'b1);
    wait_clocks(500);
    reg_read(A_MISS, misses_before);
    start = cycle;
    responses = rsp_total[0] + rsp_total[1] + rsp_total[2] + rsp_total[3];
    wait_clocks(8000);
    responses = rsp_total[0] + rsp_total[1] + rsp_total[2] + rsp_total[3] - responses;
    reg_read(A_MISS, misses_after);
    figure = int'((responses - longint'(misses_after - misses_before)) * 1000 / (cycle - start));
    traffic(1'b0);
    gen_depth = 2;
    drain();
    if (misses_after != misses_before) begin
      fail($sformatf("%0d misses on the warm working set", misses_after - misses_before));
    end
    check_counters();
    $display("FIGURE hits_per_kcycle %0d", figure);
  endtask

  // --------------------------------------------------------------------------
  // Hit latency per bank: FIGURE hit_latency_bankB
  // --------------------------------------------------------------------------

  task automatic test_latency();
    logic [35:0] vpn;
    longint      worst [8];
    longint      overall = 0;

    set_traffic_defaults();
    for (int bank = 0; bank < 8; bank++) begin
      vpn = 36'h1_2340 + 36'(bank);
      push_request(0, 19, 0, {vpn, 12'h0}, 16'h3F, 1'b0, fresh_tag(0), ST_ANY, '0);
      worst[bank] = 0;
    end
    drain();

    for (int bank = 0; bank < 8; bank++) begin
      vpn = 36'h1_2340 + 36'(bank);
      for (int p = 0; p < PORTS; p++) begin
        for (int posted = 0; posted < 2; posted++) begin
          push_request(p, 19, posted, {vpn, 12'h10}, 16'h3F, posted[0], fresh_tag(p), ST_ANY, '0);
          drain(p);
          if (last_latency[p] > worst[bank]) worst[bank] = last_latency[p];
          if (last_latency[p] != 7) begin
            fail($sformatf("hit on bank %0d from port %0d answered after %0d clocks, not 7",
                           bank, p, last_latency[p]));
          end
        end
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      $display("FIGURE hit_latency_bank%0d %0d", bank, worst[bank]);
      if (worst[bank] > overall) overall = worst[bank];
    end
    $display("FIGURE hit_latency_max %0d", overall);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin : main
    string list;
    int    seed = 1;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));

    start_up();
    case (test_name)
      "directed": begin
        list = "tests/cases/directed.lst";
        void'($value$plusargs("list=%s", list));
        run_case_list(list);
      end
      "random":       test_random();
      "order":        test_order();
      "governor":     test_governor();
      "inval":        test_inval();
      "backpressure": test_backpressure();
      "resets":       test_resets();
      "workload":     test_workload();
      "latency":      test_latency();
      "review":       run_case_list("tests/cases/review.lst");
      "faults":       test_faults();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d clocks, %0d requests answered, %0d ATS requests, %0d answers from a translation under invalidation",
             cycle, rsp_total[0] + rsp_total[1] + rsp_total[2] + rsp_total[3], ats_total,
             old_version_total);
    finish_run();
  end

endmodule
