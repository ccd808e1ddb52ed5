// ============================================================================
// iotlb_miss_queue.sv  Parked descriptors, stream lists and replay
// ============================================================================

module iotlb_miss_queue
  import iotlb_pkg::*;
#(
  parameter int ENTRIES = 32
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

  output logic                         replay_release,
  output logic [5:0]                   replay_entry,
  input  logic [ENTRIES-1:0]           entry_done,
  output logic [5:0]                   info_entry,
  input  logic [39:0]                  info_ppn,
  input  logic                         info_read,
  input  logic                         info_write,
  input  logic                         info_error,
  input  logic                         info_disabled,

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

  logic                rf_read;
  logic [6:0]          rf_read_address;
  logic [63:0]         rf_low_rdata;
  logic [63:0]         rf_high_rdata;
  logic                rf_write;
  logic [6:0]          rf_write_address;
  descriptor_low_t     rf_low_wdata;
  descriptor_high_t    rf_high_wdata;

  iotlb_rf_128x64 descriptor_low (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (rf_read),
    .rd_addr (rf_read_address),
    .rd_data (rf_low_rdata),
    .wr_en   (rf_write),
    .wr_addr (rf_write_address),
    .wr_data (rf_low_wdata)
  );

  iotlb_rf_128x64 descriptor_high (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (rf_read),
    .rd_addr (rf_read_address),
    .rd_data (rf_high_rdata),
    .wr_en   (rf_write),
    .wr_addr (rf_write_address),
    .wr_data (rf_high_wdata)
  );

  descriptor_low_t  read_low;
  descriptor_high_t read_high;

  assign read_low  = descriptor_low_t'(rf_low_rdata);
  assign read_high = descriptor_high_t'(rf_high_rdata);

  // ==========================================================================
  // Park intake (M0)
  // ==========================================================================

  logic [PORTS-1:0]  take_pointer;
  logic [PORTS-1:0]  park_available;
  logic [PORTS-1:0]  park_grant;
  logic [1:0]        park_port;
  logic              park_any;
  logic              retry_load;
  logic [6:0]        retry_descriptor;
  logic              take_park;
  operation_t        intake;

  for (genvar p = 0; p < PORTS; p++) begin : g_available
    assign park_available[p] = park_valid[p][take_pointer[p]];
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

  // A retry read in the last clock owns the intake slot
  assign take_park = park_any & ~retry_load;

  always_comb begin
    intake = '0;
    if (retry_load) begin
      intake.retry          = 1'b1;
      intake.descriptor     = retry_descriptor;
      intake.port           = read_low.port;
      intake.park.miss      = 1'b1;
      intake.park.posted    = read_low.posted;
      intake.park.stream    = read_low.stream;
      intake.park.tag       = read_low.tag;
      intake.park.offset    = read_low.offset;
      intake.park.status    = read_low.status;
      intake.park.epoch     = 1'b0;
      intake.park.address   = read_high.address;
    end else begin
      intake.retry      = 1'b0;
      intake.descriptor = '0;
      intake.port       = park_port;
      intake.park       = park_data[park_port][take_pointer[park_port]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      take_pointer <= '0;
      park_taken   <= '0;
    end else begin
      take_pointer <= take_pointer ^ (park_grant & {PORTS{take_park}});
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
  // M2: descriptor write and list append
  // ==========================================================================

  logic [6:0]  op2_list;
  logic        new_park;
  logic        retry_done;
  logic [1:0]  new_kind;
  logic [6:0]  free_next;
  logic        free_next_valid;
  logic        append_linked;

  // Lists are found by comparing every descriptor with the list in M2
  for (genvar d = 0; d < D; d++) begin : g_same_list
    assign same_list[d] = in_use[d] & (list_of[d] == op2_list);
  end

  // A new miss behind a deferred one of its stream is deferred too
  assign op2_list   = {op2.port, op2.park.stream};
  assign m2_valid   = op2_valid & op2.park.miss;
  assign m2_blocked = ~op2.retry & (|(same_list & deferred_kind));
  assign m2_function = op2.park.address[41:36];
  assign m2_vpn     = op2.park.address[35:0];
  assign m2_port    = op2.port;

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
  assign rf_high_wdata.spare   = '0;
  assign rf_high_wdata.address = op2.park.address;

  // ==========================================================================
  // Replay select (R0) and retry select
  // ==========================================================================

  // A ready list head is chosen one clock ahead of its read, from readiness
  // registered a clock earlier still, and the choice is dropped if a stale
  // mark took the translation away in between.
  logic [D-1:0]          resolved;
  logic [D-1:0]          head_ready;
  logic [D-1:0]          ready_seen;
  logic [D-1:0]          head_deferred;
  logic [D-1:0]          chosen_onehot;
  logic [D-1:0]          removed_onehot;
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
  logic [6:0]            retry_pointer;
  logic [6:0]            retry_index;
  logic                  retry_any;
  logic                  retry_inflight;
  logic                  retry_turn;
  logic                  do_replay;
  logic                  do_retry;
  logic [PORTS-1:0][1:0] credits;
  logic [PORTS-1:0]      credit_free;
  logic [PORTS-1:0]      port_ready;
  logic [PORTS-1:0]      credit_claim;
  logic [PORTS-1:0]      credit_unclaim;
  logic [6:0]            removed_list;
  logic                  removed_tail;

  for (genvar d = 0; d < D; d++) begin : g_ready
    assign resolved[d]       = (kind[d] == KIND_RESPONSE)
                             | (kind[d] == KIND_DISABLED)
                             | ((kind[d] == KIND_WAITER) & entry_done[entry[d][$clog2(ENTRIES)-1:0]]);
    assign head_ready[d]     = in_use[d] & is_head[d] & resolved[d];
    assign deferred_kind[d]  = kind[d] == KIND_DEFERRED;
    assign head_deferred[d]  = in_use[d] & is_head[d] & deferred_kind[d];
    assign replay_request[d] = ready_seen[d]
                             & credit_free[list_of[d][6:5]]
                             & ~chosen_onehot[d];
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_ready
    logic [D-1:0] on_port;
    for (genvar d = 0; d < D; d++) begin : g_match
      assign on_port[d] = list_of[d][6:5] == 2'(p);
    end
    assign port_ready[p]  = |(head_ready & on_port);
    assign credit_free[p] = credits[p] != 2'd0;
  end

  iotlb_round_robin #(
    .WIDTH (D)
  ) replay_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (replay_request),
    .advance (choose),
    .grant   (choice_grant),
    .index   (choice_index),
    .any     (choice_any)
  );

  // Fields of the chosen descriptor, selected by its one-hot vector
  always_comb begin
    choice_port  = '0;
    chosen_kind  = '0;
    chosen_entry = '0;
    chosen_next  = '0;
    removed_list = '0;
    chosen_tail  = 1'b0;
    chosen_epoch = 1'b0;
    chosen_ready = 1'b0;
    for (int d = 0; d < D; d++) begin
      choice_port  = choice_port | (list_of[d][6:5] & {2{choice_grant[d]}});
      chosen_kind  = chosen_kind | (kind[d] & {2{chosen_onehot[d]}});
      chosen_entry = chosen_entry | (entry[d] & {6{chosen_onehot[d]}});
      chosen_next  = chosen_next | (next[d] & {7{chosen_onehot[d]}});
      removed_list = removed_list | (list_of[d] & {7{chosen_onehot[d]}});
      chosen_tail  = chosen_tail | (is_tail[d] & chosen_onehot[d]);
      chosen_epoch = chosen_epoch | (epoch_of[d] & chosen_onehot[d]);
      chosen_ready = chosen_ready | (resolved[d] & chosen_onehot[d]);
    end
  end

  // Deferred heads are found by a pointer that steps past every descriptor
  // it does not retry, which is fair and needs no wide arbiter
  assign retry_index = retry_pointer;
  assign retry_any   = head_deferred[retry_pointer] & ~retry_inflight;

  // Replays and retries share the read port and take turns when both wait
  assign do_replay   = chosen_valid & chosen_ready & ~(retry_any & retry_turn);
  assign do_retry    = retry_any & ~do_replay;
  assign chosen_drop = chosen_valid & ~chosen_ready;
  assign choose      = ~chosen_valid | do_replay | chosen_drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      chosen_valid  <= 1'b0;
      chosen_onehot <= '0;
      ready_seen    <= '0;
    end else begin
      if (choose) begin
        chosen_valid  <= choice_any;
        chosen_onehot <= choice_grant;
      end
      ready_seen <= head_ready & ~removed_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      chosen      <= choice_index;
      chosen_port <= choice_port;
    end
  end

  assign rf_read         = do_replay | do_retry;
  assign rf_read_address = do_replay ? chosen : retry_index;

  assign removed_tail = do_replay & chosen_tail;

  assign replay_release = do_replay & (chosen_kind == KIND_WAITER);
  assign replay_entry   = chosen_entry;

  // A choice claims its port's credit, and a dropped choice gives it back
  for (genvar p = 0; p < PORTS; p++) begin : g_credit
    assign credit_claim[p]   = choose & choice_any & (choice_port == 2'(p));
    assign credit_unclaim[p] = chosen_drop & (chosen_port == 2'(p));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retry_inflight   <= 1'b0;
      retry_pointer    <= '0;
      retry_turn       <= 1'b0;
      retry_load       <= 1'b0;
      retry_descriptor <= '0;
    end else begin
      if (do_retry) begin
        retry_inflight <= 1'b1;
      end else if (retry_done) begin
        retry_inflight <= 1'b0;
      end
      if (!retry_any || do_retry) begin
        retry_pointer <= retry_pointer + 7'd1;
      end
      if (chosen_valid && chosen_ready && retry_any) begin
        retry_turn <= ~retry_turn;
      end
      retry_load       <= do_retry;
      retry_descriptor <= retry_index;
    end
  end

  // Credits are asked for while a port has a ready head, and those not
  // claimed are given back when it has none
  logic [PORTS-1:0] give_back;

  for (genvar p = 0; p < PORTS; p++) begin : g_give_back
    assign give_back[p] = ~port_ready[p] & (credits[p] != 2'd0) & ~credit_claim[p];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits       <= '0;
      credit_want   <= '0;
      credit_return <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        credits[p] <= credits[p] + 2'(credit_grant[p]) + 2'(credit_unclaim[p]) - 2'(credit_claim[p]) - 2'(give_back[p]);
      end
      credit_return <= give_back;
      credit_want   <= port_ready;
    end
  end

  // ==========================================================================
  // Descriptor decoders
  // ==========================================================================

  logic [D-1:0] created_onehot;
  logic [D-1:0] resolved_onehot;
  logic [D-1:0] promoted_onehot;

  iotlb_decoder #(
    .WIDTH (D)
  ) created_decoder (
    .enable (new_park),
    .index  (free_next),
    .onehot (created_onehot)
  );

  iotlb_decoder #(
    .WIDTH (D)
  ) resolved_decoder (
    .enable (retry_done),
    .index  (op2.descriptor),
    .onehot (resolved_onehot)
  );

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

  logic [D-1:0] free_vector;
  logic [D-1:0] free_choice;
  logic [6:0]   free_first;
  logic         free_any;

  assign free_choice = free_vector & ~(D'(free_next_valid) << free_next);


  iotlb_priority #(
    .WIDTH (D)
  ) free_priority (
    .request (free_choice),
    .grant   (),
    .covered (),
    .index   (free_first),
    .any     (free_any)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      free_vector     <= '1;
      free_next       <= '0;
      free_next_valid <= 1'b0;
    end else begin
      free_vector <= (free_vector & ~created_onehot) | removed_onehot;
      if (new_park || !free_next_valid) begin
        free_next       <= free_first;
        free_next_valid <= free_any;
      end
    end
  end

  assign in_use = ~free_vector;

  // ==========================================================================
  // Descriptor and list updates
  // ==========================================================================

  assign append_linked = |(same_list & is_tail) & ~(removed_tail & (removed_list == op2_list));

  for (genvar d = 0; d < D; d++) begin : g_descriptor
    logic created;
    logic resolved_here;
    logic removed;
    logic promoted;
    logic linked_behind;

    assign created       = created_onehot[d];
    assign resolved_here = resolved_onehot[d];
    assign removed       = removed_onehot[d];
    assign promoted      = promoted_onehot[d];
    assign linked_behind = new_park & append_linked & same_list[d] & is_tail[d];

    always_ff @(posedge clk) begin
      if (reset) begin
        is_head[d] <= 1'b0;
        is_tail[d] <= 1'b0;
      end else begin
        is_head[d] <= (created & ~append_linked) | promoted | (is_head[d] & ~removed);
        is_tail[d] <= created | (is_tail[d] & ~removed & ~linked_behind);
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
      .WIDTH (8)
    ) kind_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (created | resolved_here),
      .d       ({new_kind, m2_entry}),
      .q       ({kind[d], entry[d]})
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

  logic          r1_valid;
  logic [1:0]    r1_kind;
  logic [39:0]   r1_ppn_entry;
  logic          r1_read;
  logic          r1_write;
  logic          r1_error;
  logic          r1_disabled;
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

  // The entry is read in the clock that releases the waiter, since the
  // release can free it. A replayed response keeps the epoch of its lookup;
  // a translation taken from the tracker takes the current epoch.
  assign info_entry = chosen_entry;

  always_ff @(posedge clk) begin
    if (do_replay) begin
      r1_kind      <= chosen_kind;
      r1_port      <= chosen_port;
      r1_epoch     <= (chosen_kind == KIND_RESPONSE) ? chosen_epoch : epoch;
      r1_ppn_entry <= info_ppn;
      r1_read      <= info_read;
      r1_write     <= info_write;
      r1_error     <= info_error;
      r1_disabled  <= info_disabled;
    end
  end

  assign r1_allowed = read_low.posted ? r1_write : r1_read;

  always_comb begin
    case (r1_kind)
      KIND_RESPONSE: r1_status = read_low.status;
      KIND_WAITER: begin
        if (r1_error) begin
          r1_status = STATUS_ATS_FAULT;
        end else if (r1_disabled) begin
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
    r1_ppn = (r1_kind == KIND_RESPONSE) ? read_high.address[39:0] : r1_ppn_entry;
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
      replay_valid <= PORTS'(r1_valid) << r1_port;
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
    old_descriptor = 1'b0;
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
      for (int p = 0; p < PORTS; p++) begin
        assert (!(credits[p] == 2'(REPLAY_CREDITS) && credit_grant[p] && !credit_claim[p]));
      end
      assert (!(do_retry && retry_inflight));
    end
  end

endmodule
