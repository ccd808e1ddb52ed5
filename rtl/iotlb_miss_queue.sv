// ============================================================================
// iotlb_miss_queue.sv  Parked descriptors, stream lists and replay
// ============================================================================

module iotlb_miss_queue
  import iotlb_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic [PORTS-1:0][1:0]        park_valid,
  input  park_t [PORTS-1:0][1:0]       park_data,
  output logic [PORTS-1:0]             park_taken,

  output logic [PORTS-1:0]             replay_valid,
  output replay_t                      replay,
  input  logic [PORTS-1:0]             credit_grant,
  output logic [PORTS-1:0]             credit_want,
  output logic [PORTS-1:0]             credit_return,

  output logic                         m1_valid,
  output logic [5:0]                   m1_function,
  output logic [35:0]                  m1_vpn,
  output logic [1:0]                   m1_port,
  output logic                         m2_valid,
  output logic                         m2_blocked,
  output logic [5:0]                   m2_function,
  output logic [35:0]                  m2_vpn,
  output logic [1:0]                   m2_port,
  input  logic [1:0]                   m2_kind,
  input  logic [5:0]                   m2_entry,
  input  logic                         m2_short,
  output logic [PORTS-1:0]             entry_wait,
  input  logic                         config_wait,
  input  logic                         drop_valid,
  input  logic [5:0]                   drop_entry,

  output logic                         replay_release,
  output logic [5:0]                   replay_entry,
  output logic [1:0]                   replay_port,
  input  logic [ENTRIES-1:0]           entry_done,
  output logic [5:0]                   info_entry,
  input  logic [39:0]                  info_ppn,
  input  logic                         info_read,
  input  logic                         info_write,
  input  logic                         info_error,
  input  logic                         info_disabled,

  input  logic                         mark_valid,
  input  logic                         epoch,
  output logic                         old_epoch_present
);

  localparam int D = DESCRIPTORS;

  typedef struct packed {
    logic        retry;
    logic [6:0]  descriptor;
    logic [1:0]  port;
    park_t       park;
  } operation_t;

  // ==========================================================================
  // Descriptor and list state
  // ==========================================================================

  logic [D-1:0]        in_use;
  logic [D-1:0][1:0]   kind;
  logic [D-1:0][5:0]   entry;
  logic [D-1:0][6:0]   list_of;
  logic [D-1:0][6:0]   next;
  logic [D-1:0]        is_head;
  logic [D-1:0]        is_tail;
  logic [D-1:0]        epoch_of;
  logic [D-1:0]        same_list;
  logic [D-1:0]        deferred_kind;

  // ==========================================================================
  // Register files
  // ==========================================================================

  logic                rf_low_read;
  logic [6:0]          rf_low_read_address;
  logic                rf_high_read;
  logic [6:0]          rf_high_read_address;
  logic [63:0]         rf_low_rdata;
  logic [63:0]         rf_high_rdata;
  logic                rf_write;
  logic [6:0]          rf_write_address;
  descriptor_low_t     rf_low_wdata;
  descriptor_high_t    rf_high_wdata;

  iotlb_rf_128x64 descriptor_low (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (rf_low_read),
    .rd_addr (rf_low_read_address),
    .rd_data (rf_low_rdata),
    .wr_en   (rf_write),
    .wr_addr (rf_write_address),
    .wr_data (rf_low_wdata)
  );

  iotlb_rf_128x64 descriptor_high (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (rf_high_read),
    .rd_addr (rf_high_read_address),
    .rd_data (rf_high_rdata),
    .wr_en   (rf_write),
    .wr_addr (rf_write_address),
    .wr_data (rf_high_wdata)
  );

  descriptor_low_t  read_low;
  descriptor_high_t read_high;
  logic [6:0]       read_list;

  assign read_low  = descriptor_low_t'(rf_low_rdata);
  assign read_high = descriptor_high_t'(rf_high_rdata);

  // The list number is also written into spare bits of the high half, so a
  // retry reads that half alone and the low half stays free for a replay
  assign read_list = read_high.spare[6:0];

  // ==========================================================================
  // Park intake (M0)
  // ==========================================================================

  logic [PORTS-1:0]  take_pointer;
  logic [PORTS-1:0]  next_pointer;
  logic [PORTS-1:0]  slot_fresh;
  logic [PORTS-1:0]  park_available;
  park_t [PORTS-1:0] park_held;
  logic [PORTS-1:0]  park_grant;
  logic [1:0]        park_port;
  logic              park_any;
  logic              retry_load;
  logic [6:0]        retry_descriptor;
  logic              take_park;
  operation_t        intake;

  // The park slots are registered here, a port away from the engine, and the
  // arbitration works from the copies. A slot taken at the last edge is still
  // valid at the port in this clock, so its copy is not loaded as valid.
  assign next_pointer = take_pointer ^ (park_grant & {PORTS{take_park}});

  for (genvar p = 0; p < PORTS; p++) begin : g_available
    assign slot_fresh[p] = ~(park_taken[p] & (next_pointer[p] != take_pointer[p]));

    always_ff @(posedge clk) begin
      if (reset) begin
        park_available[p] <= 1'b0;
      end else begin
        park_available[p] <= park_valid[p][next_pointer[p]] & slot_fresh[p];
      end
    end

    iotlb_gated_register #(
      .WIDTH ($bits(park_t))
    ) park_held_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (park_valid[p][next_pointer[p]]),
      .d       (park_data[p][next_pointer[p]]),
      .q       (park_held[p])
    );
  end

  iotlb_round_robin #(
    .WIDTH (PORTS)
  ) park_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (park_available),
    .advance (take_park),
    .grant   (park_grant),
    .index   (park_port),
    .any     (park_any)
  );

  // A retry read in the last clock owns the intake slot. A register access
  // waiting for the configuration SRAM keeps parks out, so M1 leaves it a
  // clock.
  assign take_park = park_any & ~retry_load & ~config_wait;

  always_comb begin
    intake = '0;
    if (retry_load) begin
      intake.retry        = 1'b1;
      intake.descriptor   = retry_descriptor;
      intake.port         = read_list[6:5];
      intake.park.miss    = 1'b1;
      intake.park.stream  = read_list[4:0];
      intake.park.address = read_high.address;
    end else begin
      intake.retry      = 1'b0;
      intake.descriptor = '0;
      intake.port       = park_port;
      intake.park       = park_held[park_port];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      take_pointer <= '0;
      park_taken   <= '0;
    end else begin
      take_pointer <= next_pointer;
      park_taken   <= park_grant & {PORTS{take_park}};
    end
  end

  // ==========================================================================
  // M1: merge compare and configuration read
  // ==========================================================================

  logic        op1_valid;
  operation_t  op1;
  logic        op2_valid;
  operation_t  op2;

  always_ff @(posedge clk) begin
    if (reset) begin
      op1_valid <= 1'b0;
      op2_valid <= 1'b0;
    end else begin
      op1_valid <= retry_load | take_park;
      op2_valid <= op1_valid;
    end
  end

  iotlb_gated_register #(
    .WIDTH ($bits(operation_t))
  ) op1_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (retry_load | take_park),
    .d       (intake),
    .q       (op1)
  );

  iotlb_gated_register #(
    .WIDTH ($bits(operation_t))
  ) op2_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (op1_valid),
    .d       (op1),
    .q       (op2)
  );

  assign m1_valid    = op1_valid & op1.park.miss;
  assign m1_function = op1.park.address[41:36];
  assign m1_vpn      = op1.park.address[35:0];
  assign m1_port     = op1.port;

  // ==========================================================================
  // M1: list compare for the append and the deferred check
  // ==========================================================================

  // The list of the operation in M1 is compared with every descriptor, so
  // that M2 starts from registered results. The descriptor created in this
  // clock and the kind decided one stage ahead are added by bypass.
  logic [6:0]   op1_list;
  logic [6:0]   op2_list;
  logic [D-1:0] created_onehot;
  logic [D-1:0] removed_onehot;
  logic [D-1:0] settled;
  logic         m3_valid;
  logic         m3_retry;
  logic [6:0]   m3_list;
  logic [6:0]   m3_descriptor;
  logic [1:0]   m3_kind;
  logic [5:0]   m3_entry;
  logic         m3_epoch;
  logic         m3_response;
  logic         m3_deferred;
  logic         blocked_seen;
  logic         blocked_next;
  logic         follows_list;
  logic         follows_ahead;

  assign op1_list = {op1.port, op1.park.stream};
  assign op2_list = {op2.port, op2.park.stream};

  for (genvar d = 0; d < D; d++) begin : g_deferred
    assign deferred_kind[d] = kind[d] == KIND_DEFERRED;
  end

  always_comb begin
    blocked_next = m3_deferred & (m3_list == op1_list);
    for (int d = 0; d < D; d++) begin
      blocked_next = blocked_next | (in_use[d] & settled[d] & deferred_kind[d] & (list_of[d] == op1_list));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      same_list    <= '0;
      blocked_seen <= 1'b0;
      follows_list  <= 1'b0;
      follows_ahead <= 1'b0;
    end else begin
      for (int d = 0; d < D; d++) begin
        same_list[d] <= (in_use[d] & ~removed_onehot[d] & (list_of[d] == op1_list))
                      | (created_onehot[d] & follows_ahead);
      end
      blocked_seen <= blocked_next;
      follows_list  <= follows_ahead;
      follows_ahead <= {intake.port, intake.park.stream} == op1_list;
    end
  end

  // ==========================================================================
  // M2: descriptor write and list append
  // ==========================================================================

  logic        new_park;
  logic        retry_done;
  logic [1:0]  new_kind;
  logic [6:0]  free_next;
  logic        free_next_valid;
  logic [D-1:0] free_next_onehot;
  logic        append_linked;

  // A new miss behind a deferred one of its stream is deferred too
  assign m2_valid    = op2_valid & op2.park.miss;
  assign m2_blocked  = ~op2.retry & (blocked_seen | (m3_deferred & follows_list));
  assign m2_function = op2.park.address[41:36];
  assign m2_vpn      = op2.park.address[35:0];
  assign m2_port     = op2.port;

  assign new_park   = op2_valid & ~op2.retry;
  assign retry_done = op2_valid & op2.retry;
  assign new_kind   = op2.park.miss ? m2_kind : KIND_RESPONSE;

  assign rf_write          = new_park;
  assign rf_write_address  = free_next;

  assign rf_low_wdata.spare   = '0;
  assign rf_low_wdata.miss    = op2.park.miss;
  assign rf_low_wdata.posted  = op2.park.posted;
  assign rf_low_wdata.port    = op2.port;
  assign rf_low_wdata.stream  = op2.park.stream;
  assign rf_low_wdata.status  = op2.park.status;
  assign rf_low_wdata.offset  = op2.park.offset;
  assign rf_low_wdata.tag     = op2.park.tag;
  assign rf_high_wdata.spare   = 22'(op2_list);
  assign rf_high_wdata.address = op2.park.address;

  // ==========================================================================
  // M3: kind and tracker entry written
  // ==========================================================================

  // The decision of M2 is registered before it reaches the descriptors. A
  // descriptor is not settled until then and is neither replayed nor retried.
  logic [D-1:0] settle_onehot;

  always_ff @(posedge clk) begin
    if (reset) begin
      m3_valid    <= 1'b0;
      m3_retry    <= 1'b0;
      m3_deferred <= 1'b0;
      m3_response <= 1'b0;
    end else begin
      m3_valid    <= op2_valid;
      m3_retry    <= retry_done;
      m3_deferred <= op2_valid & (new_kind == KIND_DEFERRED);
      m3_response <= op2_valid & ~op2.park.miss;
    end
  end

  always_ff @(posedge clk) begin
    if (op2_valid) begin
      m3_list       <= op2_list;
      m3_descriptor <= op2.retry ? op2.descriptor : free_next;
      m3_epoch      <= op2.park.epoch;
    end
  end

  // The tracker decision arrives late in M2, so it is registered every clock
  // without the op2_valid enable, and a response takes its own kind after
  // the register. Both are read only while m3_valid is set.
  logic [1:0] m3_tracker_kind;
  logic       m3_short;

  always_ff @(posedge clk) begin
    m3_tracker_kind <= m2_kind;
    m3_entry        <= m2_entry;
    m3_short        <= m2_short;
  end

  // A waiter of an entry being dropped is deferred, here if it is still in M3
  logic m3_dropped;

  assign m3_dropped = drop_valid & (m3_tracker_kind == KIND_WAITER) & (m3_entry == drop_entry);
  assign m3_kind    = m3_response ? KIND_RESPONSE : m3_dropped ? KIND_DEFERRED : m3_tracker_kind;

  iotlb_decoder #(
    .WIDTH (D)
  ) settle_decoder (
    .enable (m3_valid),
    .index  (m3_descriptor),
    .onehot (settle_onehot)
  );

  // ==========================================================================
  // Replay select (R0)
  // ==========================================================================

  // Readiness of every list head is registered (ready_seen) and the choice
  // works from it. A choice is replayed one or more clocks later. An entry
  // leaves DONE only by a stale mark or a drop, so a choice is dropped while
  // a mark is in progress or has just been applied, or while a drop is
  // applied, and the translation read in R1 is still the one that made the
  // head ready.
  localparam int ENTRY_BITS = $clog2(ENTRIES);

  logic [D-1:0]          head_settled;
  logic [D-1:0]          head_static;
  logic [D-1:0]          head_response;
  logic [D-1:0]          head_waiter;
  logic [D-1:0]          head_ready;
  logic [D-1:0]          ready_seen;
  logic [D-1:0]          head_deferred;
  logic [D-1:0]          chosen_onehot;
  logic [D-1:0]          replay_request;
  logic [D-1:0]          choice_grant;
  logic [6:0]            choice_index;
  logic                  choice_any;
  logic [1:0]            choice_port;
  logic                  chosen_valid;
  logic [6:0]            chosen;
  logic [1:0]            chosen_port;
  logic                  chosen_ready;
  logic                  chosen_drop;
  logic                  choose;
  logic [1:0]            chosen_kind;
  logic [5:0]            chosen_entry;
  logic [6:0]            chosen_next;
  logic                  chosen_tail;
  logic                  chosen_epoch;
  logic                  chosen_same_list;
  logic                  mark_seen;
  logic [6:0]            retry_index;
  logic                  retry_candidate;
  logic                  retry_any;
  logic                  retry_turn;
  logic                  do_replay;
  logic                  do_retry;
  logic [PORTS-1:0][1:0] credits;
  logic [PORTS-1:0]      credit_held;
  logic [PORTS-1:0]      credit_free;
  logic [PORTS-1:0]      port_ready;
  logic [PORTS-1:0]      credit_use;
  logic                  removed_tail;

  for (genvar d = 0; d < D; d++) begin : g_ready
    assign head_settled[d]   = in_use[d] & is_head[d] & settled[d];
    assign head_static[d]    = head_settled[d] & ((kind[d] == KIND_RESPONSE) | (kind[d] == KIND_DISABLED));
    assign head_response[d]  = head_settled[d] & (kind[d] == KIND_RESPONSE);
    assign head_waiter[d]    = head_settled[d] & (kind[d] == KIND_WAITER);
    assign head_ready[d]     = head_static[d] | (head_waiter[d] & entry_done[entry[d][ENTRY_BITS-1:0]]);
    assign head_deferred[d]  = in_use[d] & is_head[d] & settled[d] & deferred_kind[d];
    assign replay_request[d] = ready_seen[d]
                             & credit_free[list_of[d][6:5]]
                             & ~chosen_onehot[d];
  end

  // A credit is spent by the replay, and the choice waiting to be replayed
  // holds one. Whether a port has a credit beyond the held one is kept in
  // credit_free, a register loaded from the next credits and choice, so the
  // pick arbiters start from a flop.
  for (genvar p = 0; p < PORTS; p++) begin : g_port_ready
    logic [D-1:0] on_port;
    for (genvar d = 0; d < D; d++) begin : g_match
      assign on_port[d] = list_of[d][6:5] == 2'(p);
    end
    assign credit_held[p] = chosen_valid & (chosen_port == 2'(p));
    assign credit_use[p]  = do_replay & (chosen_port == 2'(p));
    assign port_ready[p]  = |(ready_seen & on_port);
  end

  // The choice is made in two levels. Every group of 16 descriptors keeps a
  // registered pick, found by its own round robin among the other ready
  // heads of the group, and the choice takes one of the eight picks that can
  // still be replayed. A pick that was taken or is no longer ready is
  // replaced in the next clock. Only the one-hot pick is registered, and its
  // index and port are formed from it, beside the group arbiter. A picked
  // descriptor stays in use until it is chosen and replayed, so its list
  // cannot change while it is the pick.
  localparam int GROUP  = 16;
  localparam int GROUPS = D / GROUP;

  logic [GROUPS-1:0][GROUP-1:0] pick_onehot;
  logic [GROUPS-1:0][3:0]       pick_index;
  logic [GROUPS-1:0]            pick_ok;
  logic [GROUPS-1:0]            pick_load;
  logic [GROUPS-1:0][GROUP-1:0] group_request;
  logic [GROUPS-1:0][GROUP-1:0] next_grant;
  logic [GROUPS-1:0]            group_grant;
  logic [2:0]                   group_index;

  // Fields of every pick
  logic [GROUPS-1:0]                 pick_seen;
  logic [GROUPS-1:0][1:0]            pick_list_port;
  logic [GROUPS-1:0]                 pick_static;
  logic [GROUPS-1:0]                 pick_response;
  logic [GROUPS-1:0]                 pick_waiter;
  logic [GROUPS-1:0][ENTRY_BITS-1:0] pick_entry;
  logic [GROUPS-1:0]                 pick_ready;

  // The credit and the tracker entry of a pick are looked up after its own
  // fields are selected from registers, which keeps the 128-wide reductions
  // off the paths from credits and entry_done to the choice. The results
  // equal those reductions because a pick has one bit set or none.
  for (genvar g = 0; g < GROUPS; g++) begin : g_pick
    assign pick_seen[g]     = |(pick_onehot[g] & ready_seen[g * GROUP +: GROUP]
                                & ~chosen_onehot[g * GROUP +: GROUP]);
    assign pick_static[g]   = |(pick_onehot[g] & head_static[g * GROUP +: GROUP]);
    assign pick_response[g] = |(pick_onehot[g] & head_response[g * GROUP +: GROUP]);
    assign pick_waiter[g]   = |(pick_onehot[g] & head_waiter[g * GROUP +: GROUP]);

    always_comb begin
      pick_index[g]     = '0;
      pick_list_port[g] = '0;
      pick_entry[g]     = '0;
      for (int i = 0; i < GROUP; i++) begin
        pick_index[g]     = pick_index[g] | (4'(i) & {4{pick_onehot[g][i]}});
        pick_list_port[g] = pick_list_port[g] | (list_of[g * GROUP + i][6:5] & {2{pick_onehot[g][i]}});
        pick_entry[g]     = pick_entry[g]
                          | (entry[g * GROUP + i][ENTRY_BITS-1:0] & {ENTRY_BITS{pick_onehot[g][i]}});
      end
    end

    assign pick_ready[g]    = pick_static[g] | (pick_waiter[g] & entry_done[pick_entry[g]]);
    assign group_request[g] = replay_request[g * GROUP +: GROUP] & ~pick_onehot[g];
    assign pick_ok[g]       = pick_seen[g] & credit_free[pick_list_port[g]];
    assign pick_load[g]     = ~pick_ok[g] | (choose & group_grant[g]);

    iotlb_round_robin #(
      .WIDTH (GROUP)
    ) pick_arbiter (
      .clk     (clk),
      .reset   (reset),
      .request (group_request[g]),
      .advance (pick_load[g]),
      .grant   (next_grant[g]),
      .index   (),
      .any     ()
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        pick_onehot[g] <= '0;
      end else if (pick_load[g]) begin
        pick_onehot[g] <= next_grant[g];
      end
    end
  end

  iotlb_round_robin #(
    .WIDTH (GROUPS)
  ) group_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (pick_ok),
    .advance (choose),
    .grant   (group_grant),
    .index   (group_index),
    .any     (choice_any)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_choice
    assign choice_grant[g * GROUP +: GROUP] = pick_onehot[g] & {GROUP{group_grant[g]}};
  end

  assign choice_index = {group_index, pick_index[group_index]};
  assign choice_port  = pick_list_port[group_index];

  // Fields of the chosen descriptor, selected by its one-hot vector
  always_comb begin
    chosen_kind      = '0;
    chosen_entry     = '0;
    chosen_next      = '0;
    chosen_tail      = 1'b0;
    chosen_epoch     = 1'b0;
    chosen_same_list = 1'b0;
    for (int d = 0; d < D; d++) begin
      chosen_kind      = chosen_kind | (kind[d] & {2{chosen_onehot[d]}});
      chosen_entry     = chosen_entry | (entry[d] & {6{chosen_onehot[d]}});
      chosen_next      = chosen_next | (next[d] & {7{chosen_onehot[d]}});
      chosen_tail      = chosen_tail | (is_tail[d] & chosen_onehot[d]);
      chosen_epoch     = chosen_epoch | (epoch_of[d] & chosen_onehot[d]);
      chosen_same_list = chosen_same_list | (same_list[d] & chosen_onehot[d]);
    end
  end

  // The readiness of the choice is kept in a flop of its own, loaded with
  // what ready_seen of the chosen descriptor will hold in the next clock.
  // The tracker entry is selected after the descriptor, as for the picks.
  logic chosen_ready_seen;
  logic chosen_static;
  logic chosen_waiter;
  logic stay_ready_next;
  logic choice_ready_next;

  assign chosen_static     = |(chosen_onehot & head_static);
  assign chosen_waiter     = |(chosen_onehot & head_waiter);
  assign stay_ready_next   = chosen_static | (chosen_waiter & entry_done[chosen_entry[ENTRY_BITS-1:0]]);
  assign choice_ready_next = |(group_grant & pick_ready);
  assign chosen_ready      = chosen_ready_seen & ~mark_valid & ~mark_seen & ~drop_valid;

  // A replay reads the low half, and the high half only for a RESPONSE
  // descriptor, whose ppn it carries. A retry reads the high half alone, so
  // the two share a clock unless the replay is a RESPONSE, and then take
  // turns. The retry side looks only at registers, so a choice dropped for
  // a mark can leave the high half idle for that clock. A RESPONSE choice
  // keeps its kind while it waits, because only waiters are dropped and only
  // deferred heads are retried.
  logic chosen_response;
  logic choice_response_next;
  logic replay_conflict;

  assign choice_response_next = |(group_grant & pick_response);
  assign replay_conflict      = chosen_valid & chosen_ready_seen & chosen_response;

  assign do_replay   = chosen_valid & chosen_ready & ~(retry_any & retry_turn & chosen_response);
  assign do_retry    = retry_any & (retry_turn | ~replay_conflict);
  assign chosen_drop = chosen_valid & ~chosen_ready;
  assign choose      = ~chosen_valid | do_replay | chosen_drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      chosen_valid      <= 1'b0;
      chosen_onehot     <= '0;
      chosen_ready_seen <= 1'b0;
      chosen_response   <= 1'b0;
      ready_seen        <= '0;
      mark_seen         <= 1'b0;
    end else begin
      if (choose) begin
        chosen_valid      <= choice_any;
        chosen_onehot     <= choice_grant;
        chosen_ready_seen <= choice_ready_next;
        chosen_response   <= choice_response_next;
      end else begin
        chosen_ready_seen <= stay_ready_next;
      end
      ready_seen <= head_ready & ~removed_onehot;
      mark_seen  <= mark_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      chosen      <= choice_index;
      chosen_port <= choice_port;
    end
  end

  assign rf_low_read          = do_replay;
  assign rf_low_read_address  = chosen;
  assign rf_high_read         = do_retry | (do_replay & chosen_response);
  assign rf_high_read_address = do_retry ? retry_index : chosen;

  assign removed_tail = do_replay & chosen_tail;

  // ==========================================================================
  // Retry select
  // ==========================================================================

  // The next deferred head is searched by round robin among the heads whose
  // retry is not in flight, from above the registered candidate. A search
  // that finds nothing above opens the mask, and the next one starts from
  // descriptor 0. A retry is in flight from its read until its M3 write,
  // which is when its kind can change, and retry_busy covers that time, so
  // a head is never retried twice at once. The candidate is left out of the
  // search that replaces it because it is never above itself, and the mask
  // is open only while there is no candidate.
  //
  // The search works from deferred heads registered one clock earlier
  // (deferred_seen). A head settled by its M3 write is cleared in that copy
  // for the clock in which retry_busy has already fallen and the copy still
  // shows the old kind.

  logic [D-1:0] retry_busy;
  logic [D-1:0] retry_onehot;
  logic [D-1:0] deferred_seen;
  logic [D-1:0] retry_request;
  logic [D-1:0] retry_mask;
  logic [D-1:0] retry_covered;
  logic [6:0]   retry_found_index;
  logic         retry_found;
  logic         retry_advance;
  logic         park_waited;

  iotlb_decoder #(
    .WIDTH (D)
  ) retry_decoder (
    .enable (do_retry),
    .index  (retry_index),
    .onehot (retry_onehot)
  );

  assign retry_request = deferred_seen & ~retry_busy;

  iotlb_priority #(
    .WIDTH (D)
  ) retry_priority (
    .request (retry_request & retry_mask),
    .grant   (),
    .covered (retry_covered),
    .index   (retry_found_index),
    .any     (retry_found)
  );

  // Retry pacing
  // A park kept out of the intake by a retry read holds retries off for one
  // clock, so parks and retries share the intake evenly.
  assign retry_any     = retry_candidate & ~park_waited & ~config_wait;
  assign retry_advance = ~retry_candidate | do_retry;

  always_ff @(posedge clk) begin
    if (reset) begin
      retry_index      <= '0;
      retry_candidate  <= 1'b0;
      retry_mask       <= '1;
      retry_busy       <= '0;
      deferred_seen    <= '0;
      retry_turn       <= 1'b0;
      retry_load       <= 1'b0;
      retry_descriptor <= '0;
      park_waited      <= 1'b0;
    end else begin
      if (retry_advance) begin
        retry_candidate <= retry_found;
        retry_mask      <= retry_found ? retry_covered << 1 : '1;
        if (retry_found) begin
          retry_index <= retry_found_index;
        end
      end
      retry_busy    <= (retry_busy & ~settle_onehot) | retry_onehot;
      deferred_seen <= head_deferred & ~settle_onehot;
      if (retry_any && replay_conflict) begin
        retry_turn <= ~retry_turn;
      end
      retry_load       <= do_retry;
      retry_descriptor <= retry_index;
      park_waited <= retry_load & park_any;
    end
  end

  // Credits are asked for while a port has a ready head, and those not
  // held by a choice are given back when it has none
  logic [PORTS-1:0]      give_back;
  logic [PORTS-1:0][1:0] credits_next;
  logic [PORTS-1:0]      credit_free_next;
  logic                  chosen_valid_next;
  logic [1:0]            chosen_port_next;

  assign chosen_valid_next = choose ? choice_any : chosen_valid;
  assign chosen_port_next  = choose ? choice_port : chosen_port;

  for (genvar p = 0; p < PORTS; p++) begin : g_give_back
    assign give_back[p]        = ~port_ready[p] & (credits[p] != 2'd0) & ~credit_held[p];
    assign credits_next[p]     = credits[p] + 2'(credit_grant[p]) - 2'(credit_use[p]) - 2'(give_back[p]);
    assign credit_free_next[p] = credits_next[p] > 2'(chosen_valid_next & (chosen_port_next == 2'(p)));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits       <= '0;
      credit_free   <= '0;
      credit_want   <= '0;
      credit_return <= '0;
    end else begin
      credits       <= credits_next;
      credit_free   <= credit_free_next;
      credit_return <= give_back;
      credit_want   <= port_ready;
    end
  end

  // ==========================================================================
  // Descriptor decoders
  // ==========================================================================

  logic [D-1:0] promoted_onehot;

  assign created_onehot = free_next_onehot & {D{new_park}};
  assign removed_onehot = chosen_onehot & {D{do_replay}};

  iotlb_decoder #(
    .WIDTH (D)
  ) promoted_decoder (
    .enable (do_replay & ~chosen_tail),
    .index  (chosen_next),
    .onehot (promoted_onehot)
  );

  // ==========================================================================
  // Free list
  // ==========================================================================

  // The next free descriptor is held as an index and as a one-hot vector, so
  // creating it needs no decoder
  logic [D-1:0] free_vector;
  logic [D-1:0] free_choice;
  logic [D-1:0] free_grant;
  logic [6:0]   free_first;
  logic         free_any;

  assign free_choice = free_vector & ~free_next_onehot;

  iotlb_priority #(
    .WIDTH (D)
  ) free_priority (
    .request (free_choice),
    .grant   (free_grant),
    .covered (),
    .index   (free_first),
    .any     (free_any)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      free_vector      <= '1;
      free_next        <= '0;
      free_next_onehot <= '0;
      free_next_valid  <= 1'b0;
    end else begin
      free_vector <= (free_vector & ~created_onehot) | removed_onehot;
      if (new_park || !free_next_valid) begin
        free_next        <= free_first;
        free_next_onehot <= free_grant;
        free_next_valid  <= free_any;
      end
    end
  end

  assign in_use = ~free_vector;

  // ==========================================================================
  // Descriptor and list updates
  // ==========================================================================

  assign append_linked = |(same_list & is_tail) & ~(removed_tail & chosen_same_list);

  // A descriptor whose last decision refused it for want of a tracker entry
  // alone needs an entry at its next decision. Only a list head retries, so
  // a port has a miss waiting for an entry while such a descriptor heads one
  // of its lists. Each port's flag is registered for the tracker's reserve
  // and preemption rules.
  logic [D-1:0]            wants_entry;
  logic [PORTS-1:0][D-1:0] port_wants;

  always_ff @(posedge clk) begin
    if (reset) begin
      wants_entry <= '0;
    end else begin
      for (int d = 0; d < D; d++) begin
        if (settle_onehot[d]) wants_entry[d] <= m3_short;
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_entry_wait
    for (genvar d = 0; d < D; d++) begin : g_wants
      assign port_wants[p][d] = wants_entry[d] & in_use[d] & settled[d] & is_head[d]
                              & (list_of[d][6:5] == 2'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_wait <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) entry_wait[p] <= |port_wants[p];
    end
  end

  // Every settled waiter of a dropped tracker entry becomes deferred in place
  logic [D-1:0] dropped;

  for (genvar d = 0; d < D; d++) begin : g_dropped
    assign dropped[d] = drop_valid & in_use[d] & settled[d] & (kind[d] == KIND_WAITER)
                      & (entry[d] == drop_entry);
  end

  for (genvar d = 0; d < D; d++) begin : g_descriptor
    logic created;
    logic removed;
    logic promoted;
    logic linked_behind;

    assign created       = created_onehot[d];
    assign removed       = removed_onehot[d];
    assign promoted      = promoted_onehot[d];
    assign linked_behind = new_park & append_linked & same_list[d] & is_tail[d];

    always_ff @(posedge clk) begin
      if (reset) begin
        is_head[d] <= 1'b0;
        is_tail[d] <= 1'b0;
        settled[d] <= 1'b0;
      end else begin
        is_head[d] <= (created & ~append_linked) | promoted | (is_head[d] & ~removed);
        is_tail[d] <= created | (is_tail[d] & ~removed & ~linked_behind);
        settled[d] <= settle_onehot[d] | (settled[d] & ~created);
      end
    end

    iotlb_gated_register #(
      .WIDTH (8)
    ) list_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (created),
      .d       ({op2_list, op2.park.epoch}),
      .q       ({list_of[d], epoch_of[d]})
    );

    iotlb_gated_register #(
      .WIDTH (2)
    ) kind_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (settle_onehot[d] | dropped[d]),
      .d       (settle_onehot[d] ? m3_kind : KIND_DEFERRED),
      .q       (kind[d])
    );

    iotlb_gated_register #(
      .WIDTH (6)
    ) entry_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (settle_onehot[d]),
      .d       (m3_entry),
      .q       (entry[d])
    );

    iotlb_gated_register #(
      .WIDTH (7)
    ) next_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (linked_behind),
      .d       (free_next),
      .q       (next[d])
    );
  end

  // ==========================================================================
  // R1: response from the descriptor or the tracker entry
  // ==========================================================================

  // The waiter is released and its entry read in R1. A mark cannot have
  // changed the entry since R0, because a replay waits for marks to settle.
  logic          r1_valid;
  logic [1:0]    r1_kind;
  logic [5:0]    r1_entry;
  logic [1:0]    r1_port;
  logic          r1_epoch;
  logic [3:0]    r1_status;
  logic          r1_allowed;
  dma_response_t r1_response;
  replay_t       r1_replay;

  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= do_replay;
    end
  end

  // A replayed response keeps the epoch of its lookup; a translation taken
  // from the tracker takes the current epoch
  always_ff @(posedge clk) begin
    if (do_replay) begin
      r1_kind  <= chosen_kind;
      r1_entry <= chosen_entry;
      r1_port  <= chosen_port;
      r1_epoch <= (chosen_kind == KIND_RESPONSE) ? chosen_epoch : epoch;
    end
  end

  assign replay_release = r1_valid & (r1_kind == KIND_WAITER);
  assign replay_entry   = r1_entry;
  assign replay_port    = r1_port;
  assign info_entry     = r1_entry;

  assign r1_allowed = read_low.posted ? info_write : info_read;

  always_comb begin
    case (r1_kind)
      KIND_RESPONSE: r1_status = read_low.status;
      KIND_WAITER: begin
        if (info_error) begin
          r1_status = STATUS_ATS_FAULT;
        end else if (info_disabled) begin
          r1_status = STATUS_DISABLED;
        end else if (r1_allowed) begin
          r1_status = STATUS_OK;
        end else begin
          r1_status = STATUS_PERM;
        end
      end
      default: r1_status = STATUS_DISABLED;
    endcase
  end

  always_comb begin
    logic [39:0] r1_ppn;
    r1_ppn = (r1_kind == KIND_RESPONSE) ? read_high.address[39:0] : info_ppn;
    r1_response.reserved = '0;
    r1_response.status   = r1_status;
    r1_response.tag      = read_low.tag;
    r1_response.pa       = (r1_status == STATUS_OK) ? {r1_ppn, read_low.offset} : 52'd0;
  end

  assign r1_replay.response = r1_response;
  assign r1_replay.stream   = read_low.stream;
  assign r1_replay.posted   = read_low.posted;
  assign r1_replay.miss     = read_low.miss;
  assign r1_replay.epoch    = r1_epoch;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_valid <= '0;
    end else begin
      replay_valid <= r1_valid ? PORTS'(1) << r1_port : '0;
    end
  end

  iotlb_gated_register #(
    .WIDTH ($bits(replay_t))
  ) replay_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (r1_valid),
    .d       (r1_replay),
    .q       (replay)
  );

  // ==========================================================================
  // Invalidation drain
  // ==========================================================================

  logic old_descriptor;

  always_comb begin
    old_descriptor = m3_response & (m3_epoch != epoch);
    for (int d = 0; d < D; d++) begin
      old_descriptor = old_descriptor | (in_use[d] & (kind[d] == KIND_RESPONSE) & (epoch_of[d] != epoch));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      old_epoch_present <= 1'b0;
    end else begin
      old_epoch_present <= old_descriptor
                         | (op1_valid & ~op1.park.miss & (op1.park.epoch != epoch))
                         | (op2_valid & ~op2.park.miss & (op2.park.epoch != epoch))
                         | (r1_valid & (r1_epoch != epoch))
                         | ((|replay_valid) & (replay.epoch != epoch));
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
      assert (!(new_park && !free_next_valid));
      assert (!(new_park && !free_vector[free_next]));
      assert (!(do_replay && (chosen_onehot & ~in_use) != '0));
      assert (!(do_replay && (chosen_onehot & ~settled) != '0));
      for (int p = 0; p < PORTS; p++) begin
        assert (!(credits[p] == 2'(REPLAY_CREDITS) && credit_grant[p] && !credit_use[p]));
        assert (!(credit_use[p] && credits[p] == 2'd0));
        assert (credit_free[p] == (credits[p] > 2'(credit_held[p])));
      end
      for (int g = 0; g < GROUPS; g++) begin
        assert ((pick_onehot[g] & ~in_use[g * GROUP +: GROUP]) == '0);
      end
      assert (!(do_retry && retry_busy[retry_index]));
      assert (!(do_retry && !head_deferred[retry_index]));
      assert (!(do_retry && do_replay && chosen_response));
      assert (!(chosen_valid && chosen_response != (chosen_kind == KIND_RESPONSE)));
      assert ((settle_onehot & dropped) == '0);
    end
  end

endmodule
