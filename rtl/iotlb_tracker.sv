// ============================================================================
// iotlb_tracker.sv  Pending-translation tracker and ATS request issue
// ============================================================================

module iotlb_tracker
  import iotlb_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         busy,
  input  logic                         scan_en,

  input  logic                         m1_valid,
  input  logic [5:0]                   m1_function,
  input  logic [35:0]                  m1_vpn,
  input  logic [1:0]                   m1_port,

  input  logic                         m2_valid,
  input  logic                         m2_blocked,
  input  logic [5:0]                   m2_function,
  input  logic [35:0]                  m2_vpn,
  input  logic [1:0]                   m2_port,
  input  function_config_t             m2_config,
  input  logic                         m2_bucket_full,
  input  logic [4:0]                   m2_token_floor,
  output logic                         token_refused,
  output logic [1:0]                   m2_kind,
  output logic [5:0]                   m2_entry,
  output logic                         m2_short,
  input  logic [PORTS-1:0]             entry_wait,

  input  logic                         replay_release,
  input  logic [5:0]                   replay_entry,
  input  logic [1:0]                   replay_port,
  output logic [ENTRIES-1:0]           entry_done,
  input  logic [5:0]                   info_entry,
  output logic [39:0]                  info_ppn,
  output logic                         info_read,
  output logic                         info_write,
  output logic                         info_error,
  output logic                         info_disabled,

  output logic                         ats_req_valid,
  input  logic                         ats_req_ready,
  output logic [63:0]                  ats_req_data,
  input  logic                         ats_cpl_valid,
  output logic                         ats_cpl_ready,
  input  logic [95:0]                  ats_cpl_data,

  output logic                         row_queued,

  output logic [5:0]                   token_function,
  output logic [4:0]                   token_burst,
  output logic [11:0]                  token_interval,
  input  logic                         token_ok,
  input  logic                         token_soon,
  output logic                         consume_valid,
  output logic [5:0]                   consume_function,

  input  logic [BANKS-1:0]             rmw_idle,
  input  logic [CLASSES-1:0][15:0]     class_mask,
  output logic                         fill_valid,
  output logic [2:0]                   fill_bank,
  output logic [7:0]                   fill_set,
  output fill_t                        fill_data,
  input  logic                         fill_accept,

  input  logic                         mark_valid,
  input  sweep_t                       mark,
  output logic                         any_stale,

  input  logic                         update_valid,
  input  logic [5:0]                   update_function,
  input  entry_config_t                update_config,

  input  logic [5:0]                   stat_function,
  output logic [5:0]                   stat_issued,
  output logic [5:0]                   stat_waiting,
  output logic [5:0]                   in_use_count,
  output logic                         ats_sent,

  output logic                         drop_valid,
  output logic [5:0]                   drop_entry
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  logic [ENTRIES-1:0][1:0]   state;
  logic [ENTRIES-1:0]        stale;
  logic [ENTRIES-1:0]        queued;
  logic [ENTRIES-1:0]        fill_pending;
  logic [ENTRIES-1:0]        error;
  logic [ENTRIES-1:0]        disabled;
  logic [ENTRIES-1:0]        dropping;
  logic [ENTRIES-1:0][7:0]   waiters;
  logic [ENTRIES-1:0][5:0]   owner_waiters;
  logic [ENTRIES-1:0][1:0]   owner;
  logic [ENTRIES-1:0][5:0]   key_function;
  logic [ENTRIES-1:0][35:0]  key_vpn;
  entry_config_t [ENTRIES-1:0] copy;
  logic [ENTRIES-1:0][39:0]  ppn;
  logic [ENTRIES-1:0]        perm_read;
  logic [ENTRIES-1:0]        perm_write;

  // Mergeable as a flag of its own, so that the merge decision in M2 starts
  // from flops and not from the decode of state, stale, error and disabled
  logic [ENTRIES-1:0]        joinable;

  logic [ENTRIES-1:0]        is_free;
  logic [ENTRIES-1:0]        retained;
  logic [ENTRIES-1:0]        in_use;
  logic [ENTRIES-1:0]        mergeable;
  logic [ENTRIES-1:0]        reclaimable;
  logic [ENTRIES-1:0]        waiting;
  logic [ENTRIES-1:0]        issued;
  logic [ENTRIES-1:0]        foreign;
  logic [ENTRIES-1:0]        wait_issue;
  logic [ENTRIES-1:0]        unqueued;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_class
    assign is_free[i]     = state[i] == ENTRY_FREE;
    assign retained[i]    = (state[i] == ENTRY_DONE) & (waiters[i] == 8'd0) & ~fill_pending[i] & ~error[i] & ~disabled[i]
                          & ~dropping[i];
    assign in_use[i]      = ~is_free[i] & ~retained[i];
    assign mergeable[i]   = ~is_free[i] & ~stale[i] & ~dropping[i] & ~((state[i] == ENTRY_DONE) & (error[i] | disabled[i]));
    assign reclaimable[i] = is_free[i] | retained[i];
    assign waiting[i]     = (state[i] == ENTRY_WAIT_ISSUE) | (state[i] == ENTRY_WAIT_CPL);
    assign issued[i]      = state[i] == ENTRY_WAIT_CPL;
    assign foreign[i]     = (state[i] == ENTRY_DONE) & (owner_waiters[i] == 6'd0) & (waiters[i] != 8'd0);
    assign wait_issue[i]  = state[i] == ENTRY_WAIT_ISSUE;
    assign unqueued[i]    = wait_issue[i] & ~queued[i];
    assign entry_done[i]  = (state[i] == ENTRY_DONE) & ~dropping[i];
  end

  assign any_stale = |stale;

  // ==========================================================================
  // Merge compare (M1), registered for the decision
  // ==========================================================================

  logic [ENTRIES-1:0]    match_vector;
  logic                  same_key;
  logic                  same_function;
  logic [1:0][5:0]       waiting_count;
  logic [1:0][5:0]       unqueued_count;
  logic [INDEX_BITS-1:0] candidate;
  logic                  candidate_valid;
  logic                  previous_alloc;
  logic [INDEX_BITS-1:0] previous_entry;
  logic [ENTRIES-1:0]    previous_mask;
  logic [1:0]            previous_port;

  logic                  do_alloc;

  logic [ENTRIES-1:0]    candidate_mask;
  logic [ENTRIES-1:0]    free_choice;
  logic [ENTRIES-1:0]    retained_choice;
  logic [INDEX_BITS-1:0] next_candidate;
  logic                  next_candidate_valid;

  assign candidate_mask  = ~(ENTRIES'(candidate_valid) << candidate);
  assign free_choice     = is_free & candidate_mask;
  assign retained_choice = retained & candidate_mask;

  // Free entries first, then a retained one is reclaimed. The candidate
  // offered now is excluded from the search; when nothing else is found it is
  // kept until it is allocated, so the last free entry is offered in every
  // clock and a retry cannot keep missing it.
  logic [INDEX_BITS-1:0] free_index;
  logic [INDEX_BITS-1:0] retained_index;
  logic                  free_any;
  logic                  retained_any;

  iotlb_priority #(
    .WIDTH (ENTRIES)
  ) free_priority (
    .request (free_choice),
    .grant   (),
    .covered (),
    .index   (free_index),
    .any     (free_any)
  );

  iotlb_priority #(
    .WIDTH (ENTRIES)
  ) retained_priority (
    .request (retained_choice),
    .grant   (),
    .covered (),
    .index   (retained_index),
    .any     (retained_any)
  );

  assign next_candidate       = free_any ? free_index : retained_index;
  assign next_candidate_valid = free_any | retained_any;

  // Counts for the function rules. Each half of the entries is counted and
  // registered alone, and M2 adds the halves beside the configuration read.
  localparam int HALF = ENTRIES / 2;

  logic [ENTRIES-1:0] function_match;
  logic [ENTRIES-1:0] waiting_match;
  logic [ENTRIES-1:0] unqueued_match;
  logic [1:0][5:0]    waiting_sum;
  logic [1:0][5:0]    unqueued_sum;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_count_match
    assign function_match[i] = key_function[i] == m1_function;
    assign waiting_match[i]  = waiting[i] & function_match[i];
    assign unqueued_match[i] = unqueued[i] & function_match[i];
  end

  for (genvar h = 0; h < 2; h++) begin : g_count_half
    iotlb_popcount #(
      .WIDTH      (HALF),
      .COUNT_BITS (6)
    ) waiting_popcount (
      .bits  (waiting_match[h * HALF +: HALF]),
      .count (waiting_sum[h])
    );

    iotlb_popcount #(
      .WIDTH      (HALF),
      .COUNT_BITS (6)
    ) unqueued_popcount (
      .bits  (unqueued_match[h * HALF +: HALF]),
      .count (unqueued_sum[h])
    );
  end

  // --------------------------------------------------------------------------
  // Port rule: quota and reserve
  // --------------------------------------------------------------------------

  // A port holds at most QUOTA entries in use. An entry in DONE whose only
  // waiters are other ports' counts for none. A port below its reserve of
  // RESERVE entries with a miss waiting for an entry is starved, and while
  // it is, the other ports allocate only below their own reserve. The
  // counts miss the allocations of the two clocks before the M2 decision. M1
  // adds the older one and registers the verdict with and without the newer
  // one, and M2 picks by previous_alloc, so m2_port stays off the allocation
  // path.
  localparam int RESERVE = ENTRIES / 8;
  localparam int QUOTA   = ENTRIES / 2;

  logic [PORTS-1:0][ENTRIES-1:0] owner_match;
  logic [PORTS-1:0][5:0]         used_sum;
  logic [PORTS-1:0][5:0]         used_count;
  logic [PORTS-1:0][2:0]         below_reserve;
  logic [PORTS-1:0][2:0]         below_quota;
  logic [PORTS-1:0]              starved;
  logic [PORTS-1:0]              others_starved;
  logic [1:0]                    alloc_port;
  logic                          earlier_same;
  logic                          previous_same;
  logic [1:0]                    port_recent;
  logic [1:0]                    port_reserve;
  logic [1:0]                    port_verdict;
  logic [1:0]                    port_room_if;
  logic [1:0]                    port_reserve_if;

  for (genvar p = 0; p < PORTS; p++) begin : g_port_count
    for (genvar i = 0; i < ENTRIES; i++) begin : g_owner
      assign owner_match[p][i] = in_use[i] & ~foreign[i] & (owner[i] == 2'(p));
    end

    iotlb_popcount #(
      .WIDTH      (ENTRIES),
      .COUNT_BITS (6)
    ) used_popcount (
      .bits  (owner_match[p]),
      .count (used_sum[p])
    );

    for (genvar k = 0; k < 3; k++) begin : g_recent
      assign below_reserve[p][k] = 7'(used_count[p]) + 7'(k) < 7'(RESERVE);
      assign below_quota[p][k]   = 7'(used_count[p]) + 7'(k) < 7'(QUOTA);
    end

    assign others_starved[p] = |(starved & ~(PORTS'(1) << p));
  end

  // Verdicts for the port in M1
  assign earlier_same  = previous_alloc & (previous_port == m1_port);
  assign previous_same = alloc_port == m1_port;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      port_recent     = 2'(earlier_same) + 2'(x != 0 && previous_same);
      port_reserve[x] = below_reserve[m1_port][port_recent];
      port_verdict[x] = port_reserve[x] | (below_quota[m1_port][port_recent] & ~others_starved[m1_port]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      used_count      <= '0;
      port_room_if    <= '0;
      port_reserve_if <= '0;
    end else begin
      used_count      <= used_sum;
      port_room_if    <= port_verdict;
      port_reserve_if <= port_reserve;
    end
  end

  // Local copy of the M2 port for the owner fields, to keep their load off
  // the shared m2_port
  always_ff @(posedge clk) begin
    alloc_port <= m1_port;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      match_vector    <= '0;
      same_key        <= 1'b0;
      same_function   <= 1'b0;
      waiting_count   <= '0;
      unqueued_count  <= '0;
      candidate       <= '0;
      candidate_valid <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        match_vector[i] <= m1_valid & joinable[i] & (key_function[i] == m1_function) & (key_vpn[i] == m1_vpn);
      end
      same_key        <= m1_valid & m2_valid & (m1_function == m2_function) & (m1_vpn == m2_vpn);
      same_function   <= m1_valid & m2_valid & (m1_function == m2_function);
      waiting_count   <= waiting_sum;
      unqueued_count  <= unqueued_sum;
      if (next_candidate_valid) begin
        candidate <= next_candidate;
      end
      candidate_valid <= next_candidate_valid | (candidate_valid & ~do_alloc);
    end
  end

  // ==========================================================================
  // Merge or allocation decision (M2)
  // ==========================================================================

  logic [ENTRIES-1:0]    merge_vector;
  logic                  merge_bypass;
  logic                  merge_hit;
  logic [INDEX_BITS-1:0] merge_index;
  logic [6:0]            waiting_effective;
  logic [6:0]            unqueued_effective;
  logic                  token_room;
  logic                  cap_room;
  logic                  port_room;
  logic                  alloc_ok;
  logic                  short;
  logic                  starve;
  logic                  do_merge;
  logic [INDEX_BITS-1:0] merge_first;
  logic [ENTRIES-1:0]    merge_grant;
  logic                  merge_gate;

  assign merge_vector = match_vector & joinable & ~previous_mask;
  assign merge_bypass = same_key & previous_alloc;
  assign merge_hit    = merge_bypass | (|merge_vector);

  iotlb_priority #(
    .WIDTH (ENTRIES)
  ) merge_priority (
    .request (merge_vector),
    .grant   (merge_grant),
    .covered (),
    .index   (merge_first),
    .any     ()
  );

  assign merge_index = merge_bypass ? previous_entry : merge_first;

  // Every entry waiting to issue holds a token of its function: the bucket
  // is either known full or holds at least token_floor tokens
  assign waiting_effective  = 7'(waiting_count[0]) + 7'(waiting_count[1])
                            + 7'(same_function & previous_alloc);
  assign unqueued_effective = 7'(unqueued_count[0]) + 7'(unqueued_count[1])
                            + 7'(same_function & previous_alloc);
  assign token_room = m2_bucket_full ? (unqueued_effective < 7'(m2_config.burst))
                                     : (unqueued_effective < 7'(m2_token_floor));

  // A refusal below the floor that a bucket read can show asks the governor
  // to read the bucket again
  assign token_refused = m2_valid & m2_config.enable & ~m2_blocked & ~merge_hit
                       & ~token_room & ~m2_bucket_full & (m2_token_floor < 5'd3);

  assign port_room = port_room_if[previous_alloc];
  assign cap_room  = waiting_effective < 7'(m2_config.cap);

  assign alloc_ok = candidate_valid
                  & reclaimable[candidate]
                  & cap_room
                  & token_room
                  & port_room;

  // Refused for want of a free or retained entry alone, which a port below
  // its reserve always is when refused
  assign short  = m2_valid & m2_config.enable & ~m2_blocked & ~merge_hit & cap_room & token_room
                & port_room & ~alloc_ok;
  assign starve = short & port_reserve_if[previous_alloc];

  assign merge_gate = m2_valid & m2_config.enable & ~m2_blocked;

  always_comb begin
    do_merge = 1'b0;
    do_alloc = 1'b0;
    m2_kind  = KIND_DEFERRED;
    m2_entry = 6'(merge_index);
    if (!m2_config.enable) begin
      m2_kind = KIND_DISABLED;
    end else if (m2_blocked) begin
      m2_kind = KIND_DEFERRED;
    end else if (merge_hit) begin
      m2_kind  = KIND_WAITER;
      do_merge = 1'b1;
    end else if (alloc_ok) begin
      m2_kind  = KIND_WAITER;
      m2_entry = 6'(candidate);
      do_alloc = 1'b1;
    end

    // The configuration row is unknown until the first read after reset
    if (!m2_valid) begin
      do_merge = 1'b0;
      do_alloc = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_alloc <= 1'b0;
      previous_entry <= '0;
      previous_port  <= '0;
    end else begin
      previous_alloc <= do_alloc;
      previous_entry <= candidate;
      previous_port  <= alloc_port;
    end
  end

  // A miss refused for want of an entry alone waits for one until its next
  // decision, and the miss queue shows each port with such a miss
  // (entry_wait) from the third clock after the refusal. The refusal marks
  // its port for the two clocks between. A port is starved while it is below
  // its reserve and has a miss waiting for an entry, whatever ends the wait.
  logic [PORTS-1:0][1:0] short_recent;
  logic [PORTS-1:0]      entry_wanted;

  assign m2_short = short;

  for (genvar p = 0; p < PORTS; p++) begin : g_wanted
    assign entry_wanted[p] = entry_wait[p] | (short_recent[p] != 2'd0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      starved      <= '0;
      short_recent <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (short && alloc_port == 2'(p)) begin
          short_recent[p] <= 2'd2;
        end else if (short_recent[p] != 2'd0) begin
          short_recent[p] <= short_recent[p] - 2'd1;
        end
        starved[p] <= (starve && alloc_port == 2'(p)) | (entry_wanted[p] & below_reserve[p][0]);
      end
    end
  end

  // ==========================================================================
  // Completion intake
  // ==========================================================================

  logic            completion_valid;
  ats_completion_t completion;

  assign ats_cpl_ready = ~busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= ats_cpl_valid & ats_cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (ats_cpl_valid && ats_cpl_ready) begin
      completion <= ats_completion_t'(ats_cpl_data);
    end
  end

  // ==========================================================================
  // ATS request issue: select, check, commit
  // ==========================================================================

  logic [ENTRIES-1:0]    issue_grant;
  logic [INDEX_BITS-1:0] issue_index;
  logic                  issue_any;
  logic [ENTRIES-1:0]    issue_request;
  logic                  check_valid;
  logic [INDEX_BITS-1:0] check_entry;
  logic [5:0]            check_function;
  entry_config_t         check_copy;
  logic                  verify_valid;
  logic [INDEX_BITS-1:0] verify_entry;
  logic [5:0]            verify_function;
  entry_config_t         verify_copy;
  logic                  commit_valid;
  logic [INDEX_BITS-1:0] commit_entry;
  logic [5:0]            commit_function;
  logic                  commit_enable;
  logic                  commit_token;
  logic                  commit_soon;
  logic                  commit_under_cap;
  logic                  last_issue;
  logic [5:0]            last_function;
  logic                  earlier_issue;
  logic [5:0]            earlier_function;
  logic                  do_issue;
  logic                  do_disable;
  logic                  do_withdraw;
  logic [5:0]            issued_count;
  logic [1:0]            ats_count;
  logic                  commit_in_queue;

  // The grant travels with its check as a one-hot copy. An entry may be
  // checked in every clock, so a token is taken in the clock that it is due,
  // and the commit looks at the entry's own state again. An entry whose
  // commit has its token is left out, because a check started now would
  // commit three clocks later, the first clock in which its function may
  // issue again.
  logic [ENTRIES-1:0] check_held;
  logic [ENTRIES-1:0] verify_held;
  logic [ENTRIES-1:0] commit_held;

  assign issue_request = unqueued & ~dropping & ~(commit_held & {ENTRIES{commit_token}});

  // Rotating priority, entries above the last grant first. The arbiter is
  // written out here, not taken from iotlb_round_robin, so that the fields of
  // the upper and lower choices are selected before upper_any picks one.
  logic [ENTRIES-1:0]    issue_mask;
  logic [ENTRIES-1:0]    upper_grant;
  logic [ENTRIES-1:0]    lower_grant;
  logic [ENTRIES-1:0]    upper_covered;
  logic [ENTRIES-1:0]    lower_covered;
  logic [INDEX_BITS-1:0] upper_index;
  logic [INDEX_BITS-1:0] lower_index;
  logic                  upper_any;

  iotlb_priority #(
    .WIDTH (ENTRIES)
  ) issue_upper_priority (
    .request (issue_request & issue_mask),
    .grant   (upper_grant),
    .covered (upper_covered),
    .index   (upper_index),
    .any     (upper_any)
  );

  iotlb_priority #(
    .WIDTH (ENTRIES)
  ) issue_lower_priority (
    .request (issue_request),
    .grant   (lower_grant),
    .covered (lower_covered),
    .index   (lower_index),
    .any     (issue_any)
  );

  assign issue_grant = upper_any ? upper_grant : lower_grant;
  assign issue_index = upper_any ? upper_index : lower_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_mask <= '1;
    end else if (issue_any) begin
      issue_mask <= (upper_any ? upper_covered : lower_covered) << 1;
    end
  end

  // The cap counts requests sent and requests in the request queue. They
  // are matched in the check clock and counted in the verify clock.
  logic [ENTRIES-1:0] issued_match;
  logic [ENTRIES-1:0] verify_match;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_issued_match
    assign issued_match[i] = (issued[i] | queued[i]) & (key_function[i] == check_function);
  end

  iotlb_popcount #(
    .WIDTH      (ENTRIES),
    .COUNT_BITS (6)
  ) issued_popcount (
    .bits  (verify_match),
    .count (issued_count)
  );

  assign token_function = check_function;
  assign token_burst    = check_copy.burst;
  assign token_interval = check_copy.interval;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid   <= 1'b0;
      verify_valid  <= 1'b0;
      commit_valid  <= 1'b0;
      check_held    <= '0;
      verify_held   <= '0;
      commit_held   <= '0;
    end else begin
      check_valid   <= issue_any;
      verify_valid  <= check_valid;
      commit_valid  <= verify_valid;
      check_held    <= issue_grant;
      verify_held   <= check_held;
      commit_held   <= verify_held;
    end
  end

  // Fields of both choices, by one-hot grant
  logic [5:0]    upper_function;
  logic [5:0]    lower_function;
  logic [5:0]    issue_function;
  entry_config_t upper_copy;
  entry_config_t lower_copy;
  entry_config_t issue_copy;

  always_comb begin
    upper_function = '0;
    lower_function = '0;
    upper_copy     = '0;
    lower_copy     = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      upper_function = upper_function | (key_function[i] & {6{upper_grant[i]}});
      lower_function = lower_function | (key_function[i] & {6{lower_grant[i]}});
      upper_copy     = upper_copy | (copy[i] & {$bits(entry_config_t){upper_grant[i]}});
      lower_copy     = lower_copy | (copy[i] & {$bits(entry_config_t){lower_grant[i]}});
    end
  end

  assign issue_function = upper_any ? upper_function : lower_function;
  assign issue_copy     = upper_any ? upper_copy : lower_copy;

  always_ff @(posedge clk) begin
    check_entry     <= issue_index;
    check_function  <= issue_function;
    check_copy      <= issue_copy;
    verify_entry    <= check_entry;
    verify_function <= check_function;
    verify_copy     <= check_copy;
    verify_match    <= issued_match;
    commit_entry    <= verify_entry;
    commit_function <= verify_function;
    commit_enable   <= verify_copy.enable;
    commit_token     <= token_ok;
    commit_soon      <= token_soon;
    commit_under_cap <= issued_count < verify_copy.cap;
  end

  // The count and the bucket are read two clocks before the commit, so a
  // check that follows an issue of its own function within two clocks saw
  // them from before that issue and is repeated instead. The request queue
  // never holds two requests of one function, so at most one request whose
  // token was taken before a window of the rate bound is sent inside it.
  // An entry whose function has no token due within the lead, or is at its
  // cap, withdraws and is dropped. A repeated check saw more tokens and a
  // lower count than there are, so it withdraws no entry that could send. A
  // check that began before a row write can withdraw an entry that the new
  // row would keep, and its misses then allocate again when they retry.
  always_comb begin
    logic still_waiting;
    logic repeat_check;
    still_waiting = commit_valid & |(commit_held & unqueued & ~dropping);
    repeat_check  = (last_issue & (last_function == commit_function))
                  | (earlier_issue & (earlier_function == commit_function));
    do_disable    = still_waiting & ~commit_enable;
    do_issue      = still_waiting & commit_enable & commit_token & commit_under_cap & ~repeat_check
                  & ~commit_in_queue & (ats_count != 2'd2);
    do_withdraw   = still_waiting & commit_enable & (~commit_soon | ~commit_under_cap);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_issue       <= 1'b0;
      last_function    <= '0;
      earlier_issue    <= 1'b0;
      earlier_function <= '0;
    end else begin
      last_issue       <= do_issue;
      last_function    <= commit_function;
      earlier_issue    <= last_issue;
      earlier_function <= last_function;
    end
  end

  assign consume_valid    = do_issue;
  assign consume_function = commit_function;

  // Two-entry request queue, so the commit never waits on ats_req_ready.
  // An entry stays in WAIT_ISSUE, marked queued, until its request is
  // transferred, and enters WAIT_CPL in that clock.
  ats_request_t [1:0]    ats_queue;
  logic [1:0]            slot_valid;
  logic                  ats_write;
  logic                  ats_read;
  logic                  ats_pop;
  ats_request_t          ats_new;
  ats_request_t          ats_head;
  logic [INDEX_BITS-1:0] ats_head_entry;
  logic [ENTRIES-1:0]    sent_onehot;
  logic [ENTRIES-1:0]    head_onehot;
  logic                  sent_previous;
  logic [INDEX_BITS-1:0] sent_previous_entry;
  logic [ENTRIES-1:0]    sent_previous_onehot;

  assign ats_new.reserved    = '0;
  assign ats_new.id          = 6'(commit_entry);
  assign ats_new.function_id = commit_function;
  assign ats_new.vpn         = key_vpn[commit_entry];

  assign ats_req_valid  = ats_count != 2'd0;
  assign ats_head       = ats_queue[ats_read];
  assign ats_head_entry = ats_head.id[INDEX_BITS-1:0];
  assign ats_req_data   = ats_head;
  assign ats_pop        = ats_req_valid & ats_req_ready;

  for (genvar q = 0; q < 2; q++) begin : g_slot
    assign slot_valid[q] = (ats_count == 2'd2) | ((ats_count == 2'd1) & (ats_read == 1'(q)));
  end

  assign commit_in_queue = (slot_valid[0] & (ats_queue[0].function_id == commit_function))
                         | (slot_valid[1] & (ats_queue[1].function_id == commit_function));

  // The head is decoded from registers, and ats_req_ready, which arrives
  // late at the port, only gates it
  iotlb_decoder #(
    .WIDTH (ENTRIES)
  ) head_decoder (
    .enable (ats_req_valid),
    .index  (ats_head_entry),
    .onehot (head_onehot)
  );

  assign sent_onehot = head_onehot & {ENTRIES{ats_req_ready}};

  iotlb_decoder #(
    .WIDTH (ENTRIES)
  ) sent_previous_decoder (
    .enable (sent_previous),
    .index  (sent_previous_entry),
    .onehot (sent_previous_onehot)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ats_count     <= '0;
      ats_write     <= 1'b0;
      ats_read      <= 1'b0;
      ats_sent      <= 1'b0;
      sent_previous <= 1'b0;
      row_queued    <= 1'b0;
    end else begin
      ats_count <= ats_count + 2'(do_issue) - 2'(ats_pop);
      if (do_issue) begin
        ats_write <= ~ats_write;
      end
      if (ats_pop) begin
        ats_read <= ~ats_read;
      end
      ats_sent      <= ats_pop;
      sent_previous <= ats_pop;
      row_queued    <= (slot_valid[0] & (ats_queue[0].function_id == update_function))
                     | (slot_valid[1] & (ats_queue[1].function_id == update_function));
    end
  end

  always_ff @(posedge clk) begin
    if (do_issue) begin
      ats_queue[ats_write] <= ats_new;
    end
    sent_previous_entry <= ats_head_entry;
  end

  // ==========================================================================
  // Fill selection
  // ==========================================================================

  logic [ENTRIES-1:0]    fill_request;
  logic [INDEX_BITS-1:0] fill_index;
  logic                  fill_any;
  logic                  fill_stage_valid;
  logic [INDEX_BITS-1:0] fill_entry;
  logic                  select_valid;
  logic [INDEX_BITS-1:0] select_entry;
  logic [3:0]            select_class;
  logic [2:0]            select_bank;
  logic [1:0]            fill_allowed;
  logic                  offer_valid;
  logic [INDEX_BITS-1:0] offer_entry;
  logic                  offer_uncached;
  logic                  fill_live;
  logic                  fill_uncached;
  logic                  fill_done;

  // A fill is offered three clocks after it is picked, which the bank's
  // rmw_idle allows for
  for (genvar i = 0; i < ENTRIES; i++) begin : g_fill_request
    assign fill_request[i] = fill_pending[i]
                           & rmw_idle[key_vpn[i][2:0]]
                           & ~(fill_stage_valid & (fill_entry == INDEX_BITS'(i)))
                           & ~(select_valid & (select_entry == INDEX_BITS'(i)))
                           & ~(offer_valid & (offer_entry == INDEX_BITS'(i)));
  end

  iotlb_round_robin #(
    .WIDTH (ENTRIES)
  ) fill_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (fill_request),
    .advance (1'b1),
    .grant   (),
    .index   (fill_index),
    .any     (fill_any)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_stage_valid <= 1'b0;
    end else begin
      fill_stage_valid <= fill_any;
    end
  end

  always_ff @(posedge clk) begin
    fill_entry <= fill_index;
  end

  // The class and bank of the fill are registered in a stage of their own,
  // so the class mask lookup before the offer starts from flops. A stale
  // mark can cancel the fill in either stage, so the pending bit is looked
  // at again in both.
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= fill_stage_valid & fill_pending[fill_entry];
    end
  end

  always_ff @(posedge clk) begin
    select_entry <= fill_entry;
    select_class <= copy[fill_entry].class_id;
    select_bank  <= key_vpn[fill_entry][2:0];
  end

  assign fill_allowed = class_mask[select_class][2 * select_bank +: 2];

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= select_valid & fill_pending[select_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      offer_entry            <= select_entry;
      offer_uncached         <= fill_allowed == 2'b00;
      fill_bank              <= select_bank;
      fill_set               <= key_vpn[select_entry][10:3];
      fill_data.function_id  <= key_function[select_entry];
      fill_data.vpn_tag      <= key_vpn[select_entry][35:11];
      fill_data.ppn          <= ppn[select_entry];
      fill_data.read         <= perm_read[select_entry];
      fill_data.write        <= perm_write[select_entry];
      fill_data.allowed      <= fill_allowed;
    end
  end

  // A class that allows no way in this bank leaves the page uncached
  assign fill_live     = offer_valid & fill_pending[offer_entry];
  assign fill_uncached = fill_live & offer_uncached;
  assign fill_valid    = fill_live & ~offer_uncached;
  assign fill_done     = fill_uncached | (fill_valid & fill_accept);

  // ==========================================================================
  // Drops
  // ==========================================================================

  // An entry is dropped when it withdraws, or when it has held waiters in
  // DONE for a whole age period without one being replayed while a miss
  // waits for an entry. This is how the waiters of a port that stops
  // draining let go of the entries that others need. A
  // drop marks the entry at the next edge, so it takes no merge and offers
  // no replay, and the miss queue then defers its waiters while the entry
  // is freed. A merge decided in the clock of the drop is still in M3 then,
  // and the miss queue defers it there.
  localparam int AGE_BITS = 7;

  logic [AGE_BITS-1:0]    age_count;
  logic                   age_tick;
  logic [ENTRIES-1:0]     held;
  logic [ENTRIES-1:0]     quiet;
  logic [ENTRIES-1:0]     preempt_want;
  logic [ENTRIES-1:0]     preempt_grant;
  logic [INDEX_BITS-1:0]  preempt_index;
  logic                   preempt_any;
  logic                   do_preempt;
  logic                   pressure;
  logic                   do_drop;
  logic [ENTRIES-1:0]     drop_onehot;
  logic [ENTRIES-1:0]     free_onehot;

  assign age_tick = age_count == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      age_count <= '0;
      pressure  <= 1'b0;
    end else begin
      age_count <= age_count + AGE_BITS'(1);
      pressure  <= short | (|entry_wanted);
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_held
    assign held[i] = (state[i] == ENTRY_DONE) & (waiters[i] != 8'd0) & ~fill_pending[i] & ~dropping[i];
  end

  iotlb_priority #(
    .WIDTH (ENTRIES)
  ) preempt_priority (
    .request (preempt_want & ~dropping),
    .grant   (preempt_grant),
    .covered (),
    .index   (preempt_index),
    .any     (preempt_any)
  );

  assign do_preempt  = preempt_any & pressure & ~do_withdraw;
  assign do_drop     = do_withdraw | do_preempt;
  assign drop_onehot = do_withdraw ? commit_held : (preempt_grant & {ENTRIES{do_preempt}});

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_valid  <= 1'b0;
      free_onehot <= '0;
    end else begin
      drop_valid  <= do_drop;
      free_onehot <= drop_onehot;
    end
  end

  always_ff @(posedge clk) begin
    drop_entry <= 6'(do_withdraw ? commit_entry : preempt_index);
  end

  // ==========================================================================
  // Entry updates
  // ==========================================================================

  logic [ENTRIES-1:0] mark_hit;
  logic [ENTRIES-1:0] alloc_onehot;
  logic [ENTRIES-1:0] merge_onehot;
  logic [63:0]        release_onehot;
  logic [63:0]        completion_onehot;
  logic [ENTRIES-1:0] commit_onehot;
  logic [ENTRIES-1:0] fill_onehot;

  iotlb_decoder #(
    .WIDTH (ENTRIES)
  ) alloc_decoder (
    .enable (do_alloc),
    .index  (candidate),
    .onehot (alloc_onehot)
  );

  // The merge target is taken one-hot from the compare. A grant or a bypass
  // implies merge_hit, so the target is gated without it.
  assign merge_onehot = (merge_bypass ? previous_mask : merge_grant) & {ENTRIES{merge_gate}};

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_mask <= '0;
    end else begin
      previous_mask <= alloc_onehot;
    end
  end

  iotlb_decoder #(
    .WIDTH (64)
  ) release_decoder (
    .enable (replay_release),
    .index  (replay_entry),
    .onehot (release_onehot)
  );

  iotlb_decoder #(
    .WIDTH (64)
  ) completion_decoder (
    .enable (completion_valid),
    .index  (completion.id),
    .onehot (completion_onehot)
  );

  assign commit_onehot = commit_held;

  iotlb_decoder #(
    .WIDTH (ENTRIES)
  ) fill_decoder (
    .enable (fill_done),
    .index  (offer_entry),
    .onehot (fill_onehot)
  );

  // Allocation and row updates never share a clock, so one bus feeds the
  // copies of every entry. It is steered by update_valid rather than by the
  // late do_alloc, which then reaches the copies only through their gates.
  entry_config_t copy_source;

  always_comb begin
    copy_source = update_config;
    if (!update_valid) begin
      copy_source.cap      = m2_config.cap;
      copy_source.burst    = m2_config.burst;
      copy_source.interval = m2_config.interval;
      copy_source.class_id = m2_config.class_id;
      copy_source.enable   = m2_config.enable;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic       alloc_here;
    logic       merge_here;
    logic       release_here;
    logic       cpl_here;
    logic       issue_here;
    logic       sent_here;
    logic       disable_here;
    logic       fill_here;
    logic       update_here;
    logic       drop_here;
    logic       free_here;
    logic [7:0] waiters_next;
    logic [7:0] waiters_up;
    logic [7:0] waiters_down;
    logic [5:0] owner_next;
    logic       owner_merge;
    logic       owner_release;
    logic       waiters_left;

    // The stale mark is applied two clocks after the invalidation is
    // accepted, and an entry enters WAIT_CPL only at its transfer. So the
    // entries in WAIT_CPL at the mark are exactly those sent up to the clock
    // after acceptance, and the one sent in that last clock was not
    // outstanding at acceptance and is left unmarked. A completion taken in
    // the clock of its request's transfer cannot answer it and is dropped.
    assign alloc_here   = alloc_onehot[i];
    assign merge_here   = merge_onehot[i];
    assign release_here = release_onehot[i];
    assign cpl_here     = completion_onehot[i] & (state[i] == ENTRY_WAIT_CPL) & ~sent_previous_onehot[i];
    assign issue_here   = do_issue & commit_onehot[i];
    assign sent_here    = sent_onehot[i];
    assign disable_here = do_disable & commit_onehot[i];
    assign fill_here    = fill_onehot[i];
    assign update_here  = update_valid & (key_function[i] == update_function) & ~is_free[i];
    assign drop_here    = drop_onehot[i];
    assign free_here    = free_onehot[i];
    assign mark_hit[i]  = mark_valid
                        & ~is_free[i]
                        & ~sent_previous_onehot[i]
                        & (key_function[i] == mark.function_id)
                        & (((key_vpn[i] ^ mark.base) & mark.mask) == 36'd0);
    // Both counts are formed from the registers and the strobes only select
    assign waiters_up    = waiters[i] + 8'd1;
    assign waiters_down  = waiters[i] - 8'd1;
    assign owner_merge   = merge_here & (alloc_port == owner[i]);
    assign owner_release = release_here & (replay_port == owner[i]);

    always_comb begin
      case ({merge_here, release_here})
        2'b10:   waiters_next = waiters_up;
        2'b01:   waiters_next = waiters_down;
        default: waiters_next = waiters[i];
      endcase
      case ({owner_merge, owner_release})
        2'b10:   owner_next = owner_waiters[i] + 6'd1;
        2'b01:   owner_next = owner_waiters[i] - 6'd1;
        default: owner_next = owner_waiters[i];
      endcase
    end

    // Whether waiters remain, with the late merge strobe last
    assign waiters_left = merge_here ? (~release_here | (waiters[i] != 8'd0))
                                     : (waiters[i] != (release_here ? 8'd1 : 8'd0));

    always_ff @(posedge clk) begin
      if (reset) begin
        state[i]        <= ENTRY_FREE;
        joinable[i]     <= 1'b0;
        stale[i]        <= 1'b0;
        queued[i]       <= 1'b0;
        fill_pending[i] <= 1'b0;
        error[i]        <= 1'b0;
        disabled[i]     <= 1'b0;
        dropping[i]     <= 1'b0;
        waiters[i]      <= '0;
        owner_waiters[i] <= '0;
        owner[i]        <= '0;
      end else if (free_here) begin
        state[i]        <= ENTRY_FREE;
        joinable[i]     <= 1'b0;
        stale[i]        <= 1'b0;
        queued[i]       <= 1'b0;
        fill_pending[i] <= 1'b0;
        error[i]        <= 1'b0;
        disabled[i]     <= 1'b0;
        dropping[i]     <= 1'b0;
        waiters[i]      <= '0;
        owner_waiters[i] <= '0;
      end else if (alloc_here) begin
        state[i]        <= ENTRY_WAIT_ISSUE;
        joinable[i]     <= 1'b1;
        stale[i]        <= 1'b0;
        queued[i]       <= 1'b0;
        fill_pending[i] <= 1'b0;
        error[i]        <= 1'b0;
        disabled[i]     <= 1'b0;
        waiters[i]      <= 8'd1;
        owner_waiters[i] <= 6'd1;
        owner[i]        <= alloc_port;
      end else begin
        waiters[i]       <= waiters_next;
        owner_waiters[i] <= owner_next;
        case (state[i])
          ENTRY_WAIT_ISSUE: begin
            if (issue_here) begin
              queued[i] <= 1'b1;
            end else if (disable_here) begin
              state[i]    <= ENTRY_DONE;
              joinable[i] <= 1'b0;
              disabled[i] <= 1'b1;
            end
          end
          ENTRY_WAIT_CPL: begin
            // A completion that meets a stale mark is the old one
            if (cpl_here && (stale[i] || mark_hit[i])) begin
              state[i]    <= waiters_left ? ENTRY_WAIT_ISSUE : ENTRY_FREE;
              joinable[i] <= waiters_left;
              stale[i]    <= 1'b0;
            end else if (cpl_here) begin
              state[i]        <= ENTRY_DONE;
              joinable[i]     <= ~completion.error;
              error[i]        <= completion.error;
              fill_pending[i] <= ~completion.error;
            end else if (mark_hit[i]) begin
              joinable[i] <= 1'b0;
              stale[i]    <= 1'b1;
            end
          end
          ENTRY_DONE: begin
            if (mark_hit[i]) begin
              state[i]        <= waiters_left ? ENTRY_WAIT_ISSUE : ENTRY_FREE;
              joinable[i]     <= waiters_left;
              fill_pending[i] <= 1'b0;
              error[i]        <= 1'b0;
              disabled[i]     <= 1'b0;
            end else begin
              if (!waiters_left && (error[i] || disabled[i])) begin
                state[i]    <= ENTRY_FREE;
                joinable[i] <= 1'b0;
                error[i]    <= 1'b0;
                disabled[i] <= 1'b0;
              end
              if (fill_here) begin
                fill_pending[i] <= 1'b0;
              end
            end
          end
          default: begin
          end
        endcase
        if (drop_here) begin
          dropping[i] <= 1'b1;
          joinable[i] <= 1'b0;
        end

        // Only a queued entry is sent, and neither a commit, a drop nor an
        // allocation touches it, so the transfer is applied last, after
        // ats_req_ready
        if (sent_here) begin
          state[i]  <= ENTRY_WAIT_CPL;
          queued[i] <= 1'b0;
        end
      end
    end

    // Age of waiters held in DONE, restarted by every replay
    always_ff @(posedge clk) begin
      if (reset || !held[i] || release_here || drop_here) begin
        quiet[i]        <= 1'b0;
        preempt_want[i] <= 1'b0;
      end else if (age_tick) begin
        quiet[i]        <= 1'b1;
        preempt_want[i] <= preempt_want[i] | quiet[i];
      end
    end

    iotlb_gated_register #(
      .WIDTH (42)
    ) key_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (alloc_here),
      .d       ({m2_function, m2_vpn}),
      .q       ({key_function[i], key_vpn[i]})
    );

    iotlb_gated_register #(
      .WIDTH ($bits(entry_config_t))
    ) copy_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (alloc_here | update_here),
      .d       (copy_source),
      .q       (copy[i])
    );

    iotlb_gated_register #(
      .WIDTH (42)
    ) translation_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (cpl_here),
      .d       ({completion.write, completion.read, completion.ppn}),
      .q       ({perm_write[i], perm_read[i], ppn[i]})
    );
  end

  // ==========================================================================
  // Replay information and status
  // ==========================================================================

  assign info_ppn      = ppn[info_entry[INDEX_BITS-1:0]];
  assign info_read     = perm_read[info_entry[INDEX_BITS-1:0]];
  assign info_write    = perm_write[info_entry[INDEX_BITS-1:0]];
  assign info_error    = error[info_entry[INDEX_BITS-1:0]];
  assign info_disabled = disabled[info_entry[INDEX_BITS-1:0]];

  logic [ENTRIES-1:0] stat_issued_match;
  logic [ENTRIES-1:0] stat_waiting_match;
  logic [5:0]         issued_sum;
  logic [5:0]         stat_waiting_sum;
  logic [5:0]         in_use_sum;

  logic [5:0] stat_seen;

  always_ff @(posedge clk) begin
    stat_seen <= stat_function;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_stat_match
    assign stat_issued_match[i]  = issued[i] & (key_function[i] == stat_seen);
    assign stat_waiting_match[i] = waiting[i] & (key_function[i] == stat_seen);
  end

  iotlb_popcount #(
    .WIDTH      (ENTRIES),
    .COUNT_BITS (6)
  ) stat_issued_popcount (
    .bits  (stat_issued_match),
    .count (issued_sum)
  );

  iotlb_popcount #(
    .WIDTH      (ENTRIES),
    .COUNT_BITS (6)
  ) stat_waiting_popcount (
    .bits  (stat_waiting_match),
    .count (stat_waiting_sum)
  );

  iotlb_popcount #(
    .WIDTH      (ENTRIES),
    .COUNT_BITS (6)
  ) in_use_popcount (
    .bits  (in_use),
    .count (in_use_sum)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stat_issued  <= '0;
      stat_waiting <= '0;
      in_use_count <= '0;
    end else begin
      stat_issued  <= issued_sum;
      stat_waiting <= stat_waiting_sum;
      in_use_count <= in_use_sum;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic checks_on;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (!(ats_pop == 1'b0 && do_issue && ats_count == 2'd2));
      assert (!(do_merge && waiters[merge_index] == 8'd128 && !(replay_release && replay_entry == 6'(merge_index))));
      assert (!(replay_release && waiters[replay_entry[INDEX_BITS-1:0]] == 8'd0));
      assert (!(replay_release && state[replay_entry[INDEX_BITS-1:0]] != ENTRY_DONE));
      assert (!(do_alloc && !reclaimable[candidate]));
      assert (!(do_merge && !merge_bypass && !mergeable[merge_index]));
      assert (!(update_valid && do_alloc));
      assert (!(ats_pop && !(queued[ats_head_entry] && wait_issue[ats_head_entry])));
      assert (!(do_issue && |(commit_onehot & sent_onehot)));
      assert (!(slot_valid == 2'b11 && ats_queue[0].function_id == ats_queue[1].function_id));
      assert (!(|(queued & ~wait_issue)));
      assert (!(m2_valid && alloc_port != m2_port));
      assert (joinable == mergeable);
      assert (!(do_withdraw && do_issue));
      assert ((free_onehot & alloc_onehot) == '0);
      assert ((drop_onehot & dropping) == '0);
    end
  end

endmodule
