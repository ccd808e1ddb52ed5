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

  bit finished = 1'b0;

  // $finish ends the run at the end of the time step, so later calls in the
  // same step must not print a second verdict
  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d check(s) failed in +test=%s", errors, test_name);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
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

  function automatic bit recently_invalidated(input int func, input logic [35:0] vpn);
    foreach (inv_records[i]) begin
      if (in_range(inv_records[i], func, vpn)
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
    if (!matched) begin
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
  int          ats_per_page [longint];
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

  function automatic void send_spurious(input int id);
    completion_t item;
    item.data = {$urandom, $urandom, $urandom};
    item.data[42] = 1'b0;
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
          && !recently_invalidated(func, vpn)) begin
        fail($sformatf("second ATS request for f%0d page %09x (ids %0d and %0d)",
                       func, vpn, other, id));
      end
    end

    // Cap, counted from the transfer of the request to that of its completion
    if (ats_issued[func] >= cap_limit[func]) begin
      fail($sformatf("f%0d sends request %0d with cap %0d", func, ats_issued[func] + 1,
                     cap_limit[func]));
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
          fail($sformatf("f%0d sends %0d requests in %0d clocks (burst %0d, interval %0d)",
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
    ats_total++;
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
    hold_page.delete();
    cpl_queue.delete();
    for (int f = 0; f < FUNCTIONS; f++) ats_issued[f] = 0;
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
          && int'(ats_req_data[47:42]) == cpl_queue[chosen].id) begin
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

  always @(posedge clk) begin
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
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d clocks, %0d requests answered, %0d ATS requests, %0d answers from a translation under invalidation",
             cycle, rsp_total[0] + rsp_total[1] + rsp_total[2] + rsp_total[3], ats_total,
             old_version_total);
    finish_run();
  end

endmodule
