// ============================================================================
// iotlb_governor.sv  Function configuration, token buckets and registers
// ============================================================================

module iotlb_governor
  import iotlb_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     init_active,
  input  logic [7:0]               init_count,

  input  logic                     reg_req_valid,
  input  logic                     reg_req_write,
  input  logic [11:2]              reg_req_addr,
  input  logic [31:0]              reg_req_wdata,
  output logic                     reg_rsp_valid,
  output logic [31:0]              reg_rsp_rdata,
  output logic                     reg_rsp_error,
  output logic                     reg_write_held,

  input  logic                     m1_read,
  input  logic [5:0]               m1_function,
  output function_config_t         m2_config,
  output logic                     m2_bucket_full,
  output logic [4:0]               m2_token_floor,
  output logic                     config_wait,

  input  logic [5:0]               token_function,
  input  logic [4:0]               token_burst,
  input  logic [11:0]              token_interval,
  output logic                     token_ok,
  output logic                     token_soon,
  input  logic                     consume_valid,
  input  logic [5:0]               consume_function,

  output logic [CLASSES-1:0][15:0] class_mask,

  output logic                     update_valid,
  output logic [5:0]               update_function,
  output entry_config_t            update_config,
  input  logic                     row_queued,
  input  logic                     token_refused,

  output logic [5:0]               stat_function,
  input  logic [5:0]               stat_issued,
  input  logic [5:0]               stat_waiting,

  input  logic                     inval_active,
  input  logic [5:0]               in_use_count,
  input  logic [PORTS-1:0]         hit_event,
  input  logic [PORTS-1:0]         miss_event,
  input  logic                     ats_sent
);

  localparam logic [31:0] ID_VALUE = 32'h4A4F_0000 + 32'(ENTRIES);

  // Tokens due within LEAD clocks count for allocation and keep an entry
  localparam int LEAD = 16;

  // ==========================================================================
  // Register access sequencing
  // ==========================================================================

  typedef enum logic [3:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_SRAM,
    ACCESS_ROW,
    ACCESS_STAT,
    ACCESS_UPDATE,
    ACCESS_HOLD,
    ACCESS_DIVIDE,
    ACCESS_RESPOND
  } access_state_t;

  access_state_t access_state;
  logic          access_write;
  logic [11:2]   access_address;
  logic [31:0]   access_wdata;
  logic          queued_valid;
  logic          queued_write;
  logic [11:2]   queued_address;
  logic [31:0]   queued_wdata;
  logic [31:0]   response_data;
  logic          response_error;
  logic [2:0]    hold_count;
  logic          write_held;
  logic          write_starts;
  logic [5:0]    write_function;

  logic          is_id;
  logic          is_status;
  logic          is_hit;
  logic          is_miss;
  logic          is_ats;
  logic          is_class;
  logic          is_config;
  logic          is_stat;
  logic [5:0]    access_function;
  logic [3:0]    access_class;

  assign is_id           = access_address == 10'h000;
  assign is_status       = access_address == 10'h001;
  assign is_hit          = access_address == 10'h004;
  assign is_miss         = access_address == 10'h005;
  assign is_ats          = access_address == 10'h006;
  assign is_class        = access_address[11:6] == 6'h01;
  assign is_config       = access_address[11:8] == 4'h1;
  assign is_stat         = access_address[11:8] == 4'h2;
  assign access_function = access_address[7:2];
  assign access_class    = access_address[5:2];

  // ==========================================================================
  // Configuration SRAM
  // ==========================================================================

  logic             sram_enable;
  logic             sram_write;
  logic [5:0]       sram_address;
  function_config_t sram_wdata;
  logic [27:0]      sram_rdata;
  logic             access_sram;

  // Allocation reads take the port first, register accesses the free clocks.
  // A waiting access holds the miss engine's intake, so M1 is free within
  // two clocks.
  assign access_sram = (access_state == ACCESS_SRAM) & ~m1_read & ~init_active;

  always_comb begin
    sram_enable  = 1'b0;
    sram_write   = 1'b0;
    sram_address = m1_function;
    sram_wdata   = function_config_t'(access_wdata[27:0]);
    if (init_active) begin
      sram_enable  = init_count < 8'd64;
      sram_write   = 1'b1;
      sram_address = init_count[5:0];
      sram_wdata   = CONFIG_RESET;
    end else if (m1_read) begin
      sram_enable  = 1'b1;
    end else if (access_sram) begin
      sram_enable  = 1'b1;
      sram_write   = access_write;
      sram_address = access_function;
    end
  end

  iotlb_sram_64x28 config_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_enable),
    .we      (sram_write),
    .addr    (sram_address),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata)
  );

  // ==========================================================================
  // Row decode
  // ==========================================================================

  function_config_t row;
  function_config_t written;

  assign row     = function_config_t'(sram_rdata);
  assign written = function_config_t'(access_wdata[27:0]);

  assign update_valid = access_state == ACCESS_UPDATE;
  assign m2_config    = row;

  assign update_function        = write_function;
  assign update_config.cap      = written.cap;
  assign update_config.burst    = written.burst;
  assign update_config.interval = written.interval;
  assign update_config.class_id = written.class_id;
  assign update_config.enable   = written.enable;

  // ==========================================================================
  // Token buckets
  // ==========================================================================

  // A bucket holds the time at which it will be full again, or the tokens
  // used for a function whose interval is 0. A token is available while the
  // full time lies less than (burst - 1) intervals ahead. The sweep pulls
  // idle times up to now, so the difference never wraps.
  logic [TIME_BITS-1:0]                now;
  logic [TIME_BITS-1:0]                now_ahead;
  logic [TIME_BITS-1:0]                now_behind;
  logic [TIME_BITS-1:0]                now_lead;
  logic [FUNCTIONS-1:0][TIME_BITS-1:0] bucket;
  logic [FUNCTIONS-1:0]                no_refill;
  logic [TIME_BITS-1:0]                check_bucket;
  logic [TIME_BITS-1:0]                consume_value;
  logic [5:0]                          sweep_function;
  logic [TIME_BITS-1:0]                sweep_debt;
  logic                                sweep_late;
  logic                                sweep_needed;
  logic [TIME_BITS-1:0]                reset_value;
  logic                                token_reset_pending;
  logic                                token_reset_now;
  logic                                refresh_read;
  logic                                refresh_now;
  logic [5:0]                          refresh_function;

  // The check takes two clocks. The bucket is read in the first, and its
  // debt is taken against the time of the second and compared there.
  // The limit (burst - 1) * interval is kept as two partial products, over
  // the low three and the high two bits of burst - 1, because the whole
  // product does not fit in one clock. The compare adds them to the time
  // and subtracts the bucket in one sum. While the debt lies below 2^17,
  // the top bit of that 18-bit sum is set exactly when the debt exceeds
  // the limit.
  logic                 verify_no_refill;
  logic                 verify_small;
  logic                 verify_empty;
  logic [TIME_BITS-1:0] verify_read;
  logic [4:0]           verify_burst;
  logic [11:0]          verify_interval;
  logic [TIME_BITS-1:0] verify_debt;
  logic [14:0]          verify_low;
  logic [13:0]          verify_high;
  logic [TIME_BITS-1:0] verify_margin;
  logic [TIME_BITS-1:0] verify_bucket;
  logic [5:0]           verify_function;
  logic [4:0]           check_less;

  assign check_bucket = bucket[token_function];
  assign check_less   = token_burst - 5'd1;

  always_ff @(posedge clk) begin
    verify_no_refill <= no_refill[token_function];
    verify_read      <= check_bucket;
    verify_burst     <= token_burst;
    verify_interval  <= token_interval;
    verify_empty     <= token_burst == 5'd0;
    verify_low       <= 15'(check_less[2:0]) * 15'(token_interval);
    verify_high      <= 14'(check_less[4:3]) * 14'(token_interval);
    verify_function  <= token_function;
  end

  logic [TIME_BITS-1:0] soon_debt;
  logic [TIME_BITS-1:0] soon_margin;

  assign verify_debt   = verify_read - now;
  assign verify_margin = TIME_BITS'(verify_low) + TIME_BITS'({verify_high, 3'd0}) + now - verify_read;
  assign verify_small  = verify_read < TIME_BITS'(verify_burst);

  // The same compare LEAD clocks ahead tells whether a token is due soon
  assign soon_debt   = verify_read - now_lead;
  assign soon_margin = TIME_BITS'(verify_low) + TIME_BITS'({verify_high, 3'd0}) + now_lead - verify_read;

  always_comb begin
    if (verify_no_refill) begin
      token_ok   = verify_small;
      token_soon = verify_small;
    end else begin
      token_ok   = ~verify_empty & (verify_debt[TIME_BITS-1] | ~verify_margin[TIME_BITS-1]);
      token_soon = ~verify_empty & (soon_debt[TIME_BITS-1] | ~soon_margin[TIME_BITS-1]);
    end
  end

  // The commit follows its check by two clocks, so the bucket read for the
  // check is the one the commit updates, unless a row write reset it since
  always_ff @(posedge clk) begin
    if (token_reset_now && access_function == token_function) begin
      verify_bucket <= reset_value;
    end else begin
      verify_bucket <= check_bucket;
    end
  end

  // The value that a commit writes is formed in the clock before it, from
  // the bucket of its check and the time of the commit clock
  // A row write that resets the bucket in this clock leaves it full at the
  // commit, so its value then follows from the new interval alone.
  logic                 verify_overwritten;
  logic [TIME_BITS-1:0] commit_debt;
  logic [TIME_BITS-1:0] bucket_commit;
  logic [TIME_BITS-1:0] reset_commit;
  logic [TIME_BITS-1:0] commit_value;

  assign verify_overwritten = token_reset_now & (access_function == verify_function);
  assign commit_debt        = verify_bucket - now_ahead;
  assign reset_commit       = (written.interval == 12'd0) ? TIME_BITS'(1) : now_ahead + TIME_BITS'(verify_interval);

  always_comb begin
    if (no_refill[verify_function]) begin
      bucket_commit = verify_bucket + TIME_BITS'(1);
    end else if (commit_debt[TIME_BITS-1]) begin
      bucket_commit = now_ahead + TIME_BITS'(verify_interval);
    end else begin
      bucket_commit = verify_bucket + TIME_BITS'(verify_interval);
    end
  end

  assign commit_value = verify_overwritten ? reset_commit : bucket_commit;

  always_ff @(posedge clk) begin
    consume_value <= commit_value;
  end

  // One bucket is written a clock. An issue takes its bucket first, a row
  // write's reset waits for a clock without one, and the sweep takes the
  // clocks left over. The sweep reads a bucket in one clock and writes it in
  // the next. Its read multiplexer also serves the status read and the
  // floor refresh, and a sweep write that finds no free clock is read again.
  logic                 sweep_now;
  logic [5:0]           sweep_pointer;
  logic                 sweep_read_valid;
  logic [5:0]           sweep_read_function;
  logic [TIME_BITS-1:0] sweep_read_bucket;
  logic                 sweep_read_no_refill;
  logic                 sweep_read_late;
  logic                 sweep_overtaken;
  logic                 sweep_blocked;
  logic [TIME_BITS-1:0] bucket_value;
  logic [TIME_BITS-1:0] other_value;
  logic [5:0]           other_function;
  logic                 other_written;
  logic                 sweep_read_refresh;

  assign token_reset_now = token_reset_pending & ~consume_valid;
  assign sweep_function  = (access_state == ACCESS_ROW) ? access_function
                         : refresh_read ? refresh_function : sweep_pointer;
  assign sweep_debt      = bucket[sweep_function] - now_ahead;
  assign sweep_late      = sweep_debt[TIME_BITS-1];
  assign reset_value     = (written.interval != 12'd0) ? now : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_read_valid <= 1'b0;
    end else begin
      sweep_read_valid <= access_state != ACCESS_ROW;
    end
  end

  always_ff @(posedge clk) begin
    sweep_read_function  <= sweep_function;
    sweep_read_refresh   <= refresh_read;
    sweep_read_bucket    <= bucket[sweep_function];
    sweep_read_no_refill <= no_refill[sweep_function];
    sweep_read_late      <= sweep_late;
    sweep_overtaken      <= consume_valid ? (consume_function == sweep_function)
                                          : (other_written & (other_function == sweep_function));
  end

  assign sweep_needed  = sweep_read_valid & ~sweep_read_no_refill & ~sweep_overtaken & sweep_read_late;
  assign sweep_now     = ~consume_valid & ~token_reset_now;
  assign sweep_blocked = sweep_needed & ~sweep_now;

  // The issue strobe comes late from the tracker, so the writer of a clock
  // without an issue is chosen from flops and the strobe selects last
  assign other_value    = token_reset_pending ? reset_value : now;
  assign other_function = token_reset_pending ? access_function : sweep_read_function;
  assign other_written  = token_reset_pending | sweep_needed;
  assign bucket_value   = consume_valid ? consume_value : other_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      now                 <= '0;
      now_ahead           <= TIME_BITS'(1);
      now_behind          <= '1;
      now_lead            <= TIME_BITS'(LEAD);
      sweep_pointer       <= '0;
      token_reset_pending <= 1'b0;
    end else begin
      now        <= now + TIME_BITS'(1);
      now_ahead  <= now_ahead + TIME_BITS'(1);
      now_behind <= now;
      now_lead   <= now_lead + TIME_BITS'(1);
      if (sweep_blocked && !sweep_read_refresh) begin
        sweep_pointer <= sweep_read_function;
      end else if (access_state != ACCESS_ROW && !refresh_read) begin
        sweep_pointer <= sweep_pointer + 6'd1;
      end
      if (update_valid) begin
        token_reset_pending <= 1'b1;
      end else if (token_reset_now) begin
        token_reset_pending <= 1'b0;
      end
    end
  end

  for (genvar f = 0; f < FUNCTIONS; f++) begin : g_bucket
    logic write_here;

    assign write_here = consume_valid ? (consume_function == 6'(f))
                                      : (other_written & (other_function == 6'(f)));

    iotlb_gated_register #(
      .WIDTH (TIME_BITS)
    ) bucket_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (reset | write_here),
      .d       (reset ? TIME_BITS'(0) : bucket_value),
      .q       (bucket[f])
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        no_refill[f] <= 1'b0;
      end else if (token_reset_now && access_function == 6'(f)) begin
        no_refill[f] <= written.interval == 12'd0;
      end
    end
  end

  // ==========================================================================
  // Token floor for allocation
  // ==========================================================================

  // An entry is allocated only with a token for it, held or due within LEAD
  // clocks, and the tracker reads these per-function bounds in M1: the
  // bucket is full (tokens = burst), or it will hold at least token_floor
  // tokens LEAD clocks later. Neither may exceed the bucket in any clock. An issue takes one token, so it clears the full flag and
  // lowers the floor by one (to burst - 1 from a full bucket). A clock later
  // the floor is raised to what the new bucket shows, up to 3 tokens. A row
  // write clears both from its SRAM write until its bucket reset, which
  // leaves the bucket full. Tokens that arrive later raise the floor only
  // when an allocation is refused for want of one: the row read for that
  // miss is kept, and the bucket is read again through the sweep's
  // multiplexer.
  logic [FUNCTIONS-1:0]      bucket_full;
  logic [FUNCTIONS-1:0][4:0] token_floor;
  logic                      row_write;
  logic                      row_clear;
  logic                      row_commit;
  logic                      commit_row_match;
  logic [14:0]               row_low;
  logic [13:0]               row_high;
  logic [14:0]               commit_low;
  logic [13:0]               commit_high;
  logic [11:0]               commit_interval;
  logic [4:0]                commit_burst;
  logic                      commit_no_refill;
  logic [14:0]               source_low;
  logic [13:0]               source_high;
  logic [11:0]               source_interval;
  logic [4:0]                source_burst;
  logic                      source_no_refill;
  logic [2:0][16:0]          commit_threshold;
  logic [2:0][16:0]          refresh_threshold;
  logic                      floor_valid;
  logic [5:0]                floor_function;
  logic [TIME_BITS-1:0]      floor_bucket;
  logic                      floor_no_refill;
  logic [2:0][16:0]          floor_threshold;
  logic [2:0]                floor_allowed;
  logic [TIME_BITS-1:0]      floor_debt;
  logic                      floor_past;
  logic [2:0]                floor_fits;
  logic [1:0]                floor_value;
  logic                      sweep_full;
  logic [4:0]                issue_floor;
  logic [4:0]                issue_value;
  logic [5:0]                row_function;
  logic                      row_busy;
  logic                      refresh_valid;
  logic                      row_starts;
  logic                      row_enters;
  logic [4:0]                refresh_burst;
  logic [11:0]               refresh_interval;
  logic [4:0]                limit_burst;
  logic [11:0]               limit_interval;
  logic [4:0]                limit_less;

  assign row_write = access_write & is_config;
  assign row_clear = row_write & ((access_state == ACCESS_SRAM) | (access_state == ACCESS_UPDATE)
                                  | token_reset_pending);

  // The limit products serve the row write in progress, else the refresh.
  // row_busy is registered beside the access state rather than decoded
  // from it, so the select is a flop, and access_state has no compare with
  // ACCESS_IDLE, which kept Yosys from recoding it one-hot.
  assign limit_burst    = row_busy ? written.burst : refresh_burst;
  assign limit_interval = row_busy ? written.interval : refresh_interval;
  assign limit_less     = limit_burst - 5'd1;

  always_ff @(posedge clk) begin
    row_low          <= 15'(limit_less[2:0]) * 15'(limit_interval);
    row_high         <= 14'(limit_less[4:3]) * 14'(limit_interval);
    commit_low       <= verify_low;
    commit_high      <= verify_high;
    commit_interval  <= verify_interval;
    commit_burst     <= verify_burst;
    commit_no_refill <= verify_no_refill;
  end

  // A check that began before the row write may issue during the hold, from
  // the bucket that the write has reset. Its floor follows the new row,
  // which is what later checks of the bucket use. The commit's function is
  // the verify stage's of the clock before, and the written function holds
  // from ACCESS_DECODE on, so their match is registered a clock ahead.
  always_ff @(posedge clk) begin
    commit_row_match <= verify_function == access_function;
  end

  assign row_commit = row_busy & ((access_state == ACCESS_UPDATE) | (access_state == ACCESS_HOLD))
                    & commit_row_match;

  // Refresh after a refused allocation, dropped when the row is written
  always_ff @(posedge clk) begin
    row_function <= m1_function;
    if (reset) begin
      refresh_valid <= 1'b0;
    end else if (refresh_valid) begin
      if (refresh_now || (row_busy && access_function == refresh_function)) begin
        refresh_valid <= 1'b0;
      end
    end else if (token_refused) begin
      refresh_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!refresh_valid) begin
      refresh_function <= row_function;
      refresh_burst    <= row.burst;
      refresh_interval <= row.interval;
    end
  end

  // The bucket is read once the limit products hold the refresh row, in a
  // clock without a row write or a status read, and is used in a clock
  // without an issue, which has the floor stage first. refresh_read is
  // registered from the clock before, so that the sweep multiplexer has
  // flops on its select.
  assign row_enters = access_sram & ~access_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      refresh_read <= 1'b0;
    end else begin
      refresh_read <= refresh_valid & ~row_busy & ~refresh_now & ~row_starts & ~row_enters;
    end
  end

  assign refresh_now = refresh_read & ~consume_valid;

  always_comb begin
    source_low       = commit_low;
    source_high      = commit_high;
    source_interval  = commit_interval;
    source_burst     = commit_burst;
    source_no_refill = commit_no_refill;
    if (row_commit) begin
      source_low       = row_low;
      source_high      = row_high;
      source_interval  = written.interval;
      source_burst     = written.burst;
      source_no_refill = written.interval == 12'd0;
    end
  end

  // The floor after an issue, and whether a bucket read raises it, are
  // formed once for the function concerned
  assign issue_floor = (source_burst == 5'd0) ? 5'd0 : source_burst - 5'd1;

  always_comb begin
    issue_value = token_floor[consume_function];
    if (bucket_full[consume_function]) begin
      issue_value = issue_floor;
    end else if (issue_value != 5'd0) begin
      issue_value = issue_value - 5'd1;
    end
  end

  // At least k + 1 tokens remain while the debt is within the limit less k
  // intervals; without refill, while the used count is below burst less k
  function automatic logic [16:0] threshold(input logic counted, input logic [14:0] low,
                                            input logic [13:0] high, input logic [11:0] interval,
                                            input logic [4:0] burst, input int k);
    return counted ? 17'(burst) - 17'(k + 1)
                   : 17'(low) + {high, 3'd0} - 17'(k) * 17'(interval);
  endfunction

  for (genvar k = 0; k < 3; k++) begin : g_threshold
    assign commit_threshold[k]  = threshold(source_no_refill, source_low, source_high,
                                            source_interval, source_burst, k);
    assign refresh_threshold[k] = threshold(refresh_interval == 12'd0, row_low, row_high,
                                            refresh_interval, refresh_burst, k);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      floor_valid <= 1'b0;
    end else begin
      floor_valid <= consume_valid | refresh_now;
    end
  end

  always_ff @(posedge clk) begin
    if (consume_valid) begin
      floor_function  <= consume_function;
      floor_bucket    <= consume_value;
      floor_no_refill <= source_no_refill;
      floor_threshold <= commit_threshold;
      for (int k = 0; k < 3; k++) begin
        floor_allowed[k] <= source_burst > 5'(k);
      end
    end else begin
      floor_function  <= refresh_function;
      floor_bucket    <= bucket[sweep_function];
      floor_no_refill <= refresh_interval == 12'd0;
      floor_threshold <= refresh_threshold;
      for (int k = 0; k < 3; k++) begin
        floor_allowed[k] <= refresh_burst > 5'(k);
      end
    end
  end

  // The floor is taken LEAD clocks ahead. A bucket already in the past then
  // is full. The debt is compared with each threshold as the top bit of one
  // sum, as in the check.
  assign floor_debt = floor_bucket - now_lead;
  assign floor_past = floor_debt[TIME_BITS-1];

  for (genvar k = 0; k < 3; k++) begin : g_fits
    logic [TIME_BITS-1:0] margin;

    assign margin        = TIME_BITS'(floor_threshold[k]) + now_lead - floor_bucket;
    assign floor_fits[k] = floor_no_refill ? (floor_bucket <= TIME_BITS'(floor_threshold[k]))
                                           : (floor_past | ~margin[TIME_BITS-1]);
  end

  always_comb begin
    floor_value = 2'd0;
    for (int k = 0; k < 3; k++) begin
      if (floor_allowed[k] && floor_fits[k]) begin
        floor_value = 2'(k + 1);
      end
    end
  end

  // The sweep writes a bucket only when it lies in the past, so it is full
  assign sweep_full = sweep_now & sweep_needed;

  // Each function compares the value with its own floor, so the value
  // reaches the floor flops without a 64-to-1 multiplexer in series
  for (genvar f = 0; f < FUNCTIONS; f++) begin : g_floor
    logic raise;

    assign raise = floor_valid & (floor_function == 6'(f)) & (token_floor[f] < 5'(floor_value));

    always_ff @(posedge clk) begin
      if (reset) begin
        bucket_full[f] <= 1'b1;
        token_floor[f] <= '0;
      end else if (token_reset_now && access_function == 6'(f)) begin
        bucket_full[f] <= 1'b1;
        token_floor[f] <= '0;
      end else if (row_clear && access_function == 6'(f)) begin
        bucket_full[f] <= 1'b0;
        token_floor[f] <= '0;
      end else if (consume_valid && consume_function == 6'(f)) begin
        bucket_full[f] <= 1'b0;
        token_floor[f] <= issue_value;
      end else begin
        if (raise) begin
          token_floor[f] <= 5'(floor_value);
        end
        if (sweep_full && sweep_read_function == 6'(f)) begin
          bucket_full[f] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    m2_bucket_full <= bucket_full[m1_function];
    m2_token_floor <= token_floor[m1_function];
  end

  // A bucket marked full lies in the past, or has no token used
  logic checks_on;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  logic [5:0] commit_function_seen;

  always_ff @(posedge clk) begin
    commit_function_seen <= verify_function;
  end

  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (row_busy == (row_write && access_state != ACCESS_IDLE));
      assert (!refresh_read || (refresh_valid && !row_busy && access_state != ACCESS_ROW));
      assert (!consume_valid || consume_function == commit_function_seen);
      assert (!row_busy || write_function == access_function);
    end
  end

  for (genvar f = 0; f < FUNCTIONS; f++) begin : g_full_check
    logic [TIME_BITS-1:0] full_debt;

    assign full_debt = bucket[f] - now;

    always_ff @(posedge clk) begin
      if (checks_on && !reset && bucket_full[f]) begin
        assert (no_refill[f] ? bucket[f] == '0 : (full_debt == '0 || full_debt[TIME_BITS-1]));
      end
    end
  end

  // ==========================================================================
  // Class masks and counters
  // ==========================================================================

  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] ats_count;
  logic        class_write;

  assign class_write = (access_state == ACCESS_DECODE) & access_write & is_class;

  always_ff @(posedge clk) begin
    if (reset) begin
      class_mask <= {CLASSES{16'hFFFF}};
    end else if (class_write) begin
      class_mask[access_class] <= access_wdata[15:0];
    end
  end

  // Each counter adds its events in two 16-bit halves, and the carry of
  // the low half reaches the high half one clock later. A read adds a
  // carry still in flight.
  logic [2:0]  hits;
  logic [2:0]  misses;
  logic        ats_event;
  logic [15:0] hit_low;
  logic [15:0] hit_high;
  logic        hit_carry;
  logic [15:0] miss_low;
  logic [15:0] miss_high;
  logic        miss_carry;
  logic [15:0] ats_low;
  logic [15:0] ats_high;
  logic        ats_carry;

  always_ff @(posedge clk) begin
    if (reset) begin
      hits       <= '0;
      misses     <= '0;
      ats_event  <= 1'b0;
      hit_low    <= '0;
      hit_high   <= '0;
      hit_carry  <= 1'b0;
      miss_low   <= '0;
      miss_high  <= '0;
      miss_carry <= 1'b0;
      ats_low    <= '0;
      ats_high   <= '0;
      ats_carry  <= 1'b0;
    end else begin
      hits      <= 3'(hit_event[0]) + 3'(hit_event[1]) + 3'(hit_event[2]) + 3'(hit_event[3]);
      misses    <= 3'(miss_event[0]) + 3'(miss_event[1]) + 3'(miss_event[2]) + 3'(miss_event[3]);
      ats_event <= ats_sent;
      {hit_carry, hit_low}   <= 17'(hit_low) + 17'(hits);
      {miss_carry, miss_low} <= 17'(miss_low) + 17'(misses);
      {ats_carry, ats_low}   <= 17'(ats_low) + 17'(ats_event);
      hit_high  <= hit_high + 16'(hit_carry);
      miss_high <= miss_high + 16'(miss_carry);
      ats_high  <= ats_high + 16'(ats_carry);
    end
  end

  assign hit_count  = {hit_high + 16'(hit_carry), hit_low};
  assign miss_count = {miss_high + 16'(miss_carry), miss_low};
  assign ats_count  = {ats_high + 16'(ats_carry), ats_low};

  // ==========================================================================
  // Register access state machine
  // ==========================================================================

  // Flop copy of the SRAM wait for the miss engine's intake
  always_ff @(posedge clk) begin
    if (reset) begin
      config_wait <= 1'b0;
    end else begin
      config_wait <= ((access_state == ACCESS_DECODE) & (is_config | (is_stat & ~access_write)))
                   | ((access_state == ACCESS_SRAM) & ~access_sram);
    end
  end

  logic                 start_access;
  logic [4:0]           divide_tokens;
  logic [TIME_BITS-1:0] divide_debt;
  logic                 divide_past;
  logic [11:0]          divide_interval;
  logic [TIME_BITS-1:0] stat_debt;
  logic [4:0]           stat_burst;

  // The bucket read in ACCESS_ROW arrives a clock later, so its debt is
  // taken against the time of that clock
  assign stat_function = access_function;
  assign stat_debt     = sweep_read_bucket - now_behind;
  assign start_access  = (access_state == ACCESS_IDLE) & (reg_req_valid | queued_valid);
  assign row_starts    = start_access & (queued_valid ? queued_write & (queued_address[11:8] == 4'h1)
                                                      : reg_req_write & (reg_req_addr[11:8] == 4'h1));

  // The response of a FUNC_CFG write waits until the request queue holds
  // no request of its function. The access sequencer answers the core side
  // once the hold has ended and goes on with other accesses, while
  // reg_write_held keeps the AXI write response back. write_function holds
  // the written function from the start of the write until the next one,
  // which the AXI slave does not issue while the response is held. A write
  // that starts all the same follows an AXI reset, which cancelled the held
  // write, so it ends the hold.
  assign reg_write_held = write_held;
  assign write_starts   = start_access & (queued_valid ? queued_write : reg_req_write);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_held     <= 1'b0;
      write_function <= '0;
    end else begin
      if (row_starts) begin
        write_function <= queued_valid ? queued_address[7:2] : reg_req_addr[7:2];
      end
      if (write_starts) begin
        write_held <= 1'b0;
      end else if (access_state == ACCESS_HOLD && hold_count == 3'd0 && !token_reset_pending) begin
        write_held <= row_queued;
      end else if (!row_queued) begin
        write_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_state   <= ACCESS_IDLE;
      access_write   <= 1'b0;
      access_address <= '0;
      access_wdata   <= '0;
      queued_valid   <= 1'b0;
      queued_write   <= 1'b0;
      queued_address <= '0;
      queued_wdata   <= '0;
      response_data  <= '0;
      response_error <= 1'b0;
      hold_count     <= '0;
      row_busy       <= 1'b0;
      divide_tokens  <= '0;
      divide_debt    <= '0;
      divide_past    <= 1'b0;
      divide_interval <= '0;
      stat_burst     <= '0;
      reg_rsp_valid  <= 1'b0;
      reg_rsp_rdata  <= '0;
      reg_rsp_error  <= 1'b0;
    end else begin
      reg_rsp_valid <= 1'b0;

      // A request that arrives while one is in progress waits here
      if (reg_req_valid && !(access_state == ACCESS_IDLE && !queued_valid)) begin
        queued_valid   <= 1'b1;
        queued_write   <= reg_req_write;
        queued_address <= reg_req_addr;
        queued_wdata   <= reg_req_wdata;
      end else if (start_access) begin
        queued_valid <= 1'b0;
      end

      case (access_state)
        ACCESS_IDLE: begin
          row_busy <= row_starts;
          if (queued_valid) begin
            access_state   <= ACCESS_DECODE;
            access_write   <= queued_write;
            access_address <= queued_address;
            access_wdata   <= queued_wdata;
          end else if (reg_req_valid) begin
            access_state   <= ACCESS_DECODE;
            access_write   <= reg_req_write;
            access_address <= reg_req_addr;
            access_wdata   <= reg_req_wdata;
          end
        end

        ACCESS_DECODE: begin
          response_error <= 1'b0;
          response_data  <= '0;
          access_state   <= ACCESS_RESPOND;
          if (is_config || (is_stat && !access_write)) begin
            access_state <= ACCESS_SRAM;
          end else if (access_write && !is_class) begin
            response_error <= 1'b1;
          end else if (is_id) begin
            response_data <= ID_VALUE;
          end else if (is_status) begin
            response_data <= {18'd0, in_use_count, 6'd0, inval_active, init_active};
          end else if (is_hit) begin
            response_data <= hit_count;
          end else if (is_miss) begin
            response_data <= miss_count;
          end else if (is_ats) begin
            response_data <= ats_count;
          end else if (is_class) begin
            response_data <= {16'd0, class_mask[access_class]};
          end else begin
            response_error <= 1'b1;
          end
        end

        ACCESS_SRAM: begin
          if (access_sram) begin
            access_state <= access_write ? ACCESS_UPDATE : ACCESS_ROW;
          end
        end

        ACCESS_ROW: begin
          if (is_config) begin
            response_data <= {4'd0, sram_rdata};
            access_state  <= ACCESS_RESPOND;
          end else begin
            divide_interval <= row.interval;
            stat_burst      <= row.burst;
            access_state    <= ACCESS_STAT;
          end
        end

        ACCESS_STAT: begin
          // A bucket in the past has no debt. The sign is kept in a flag of
          // its own so that it does not select the whole debt register.
          divide_debt <= stat_debt;
          divide_past <= stat_debt[TIME_BITS-1];
          if (sweep_read_no_refill) begin
            divide_tokens <= (sweep_read_bucket < TIME_BITS'(stat_burst))
                           ? stat_burst - 5'(sweep_read_bucket)
                           : 5'd0;
            divide_debt   <= '0;
          end else begin
            divide_tokens <= stat_burst;
          end
          access_state <= ACCESS_DIVIDE;
        end

        // Tracker copies and tokens are set in this clock. The hold covers
        // the checks already in the issue pipeline and the bucket reset.
        // A request of the function still in the request queue then holds
        // back only the AXI write response (write_held).
        ACCESS_UPDATE: begin
          hold_count   <= 3'd5;
          access_state <= ACCESS_HOLD;
        end

        ACCESS_HOLD: begin
          if (hold_count != 3'd0) begin
            hold_count <= hold_count - 3'd1;
          end
          if (hold_count == 3'd0 && !token_reset_pending) begin
            access_state <= ACCESS_RESPOND;
          end
        end

        // One token less for every interval of debt, rounded up
        ACCESS_DIVIDE: begin
          if (divide_past || divide_debt == '0 || divide_tokens == 5'd0) begin
            response_data <= {11'd0, divide_tokens, 2'd0, stat_waiting, 2'd0, stat_issued};
            access_state  <= ACCESS_RESPOND;
          end else begin
            divide_tokens <= divide_tokens - 5'd1;
            divide_debt   <= (divide_debt > TIME_BITS'(divide_interval)) ? divide_debt - TIME_BITS'(divide_interval) : '0;
          end
        end

        ACCESS_RESPOND: begin
          reg_rsp_valid <= 1'b1;
          reg_rsp_rdata <= response_error ? 32'd0 : response_data;
          reg_rsp_error <= response_error;
          access_state  <= ACCESS_IDLE;
          row_busy      <= 1'b0;
        end

        default: begin
          access_state <= ACCESS_IDLE;
          row_busy     <= 1'b0;
        end
      endcase
    end
  end

endmodule
