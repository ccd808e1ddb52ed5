// ============================================================================
// iotlb_port.sv  DMA port: queues, grant and in-order stage
// ============================================================================

module iotlb_port
  import iotlb_pkg::*;
#(
  parameter int PORT_INDEX = 0
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        busy,
  input  logic                        scan_en,

  input  logic                        req_valid,
  output logic                        req_ready,
  input  logic [95:0]                 req_data,
  output logic                        rsp_valid,
  input  logic                        rsp_ready,
  output logic [79:0]                 rsp_data,

  output logic [BANKS-1:0]            head_vector,
  output lookup_t                     head_lookup,
  input  logic [PORTS-1:0][BANKS-1:0] all_vectors,
  input  logic [BANKS-1:0]            slot_busy,

  input  logic                        result_valid,
  input  bank_result_t                result,

  input  logic                        epoch,
  output logic                        old_epoch_present,

  output logic [1:0]                  park_valid,
  output park_t [1:0]                 park_data,
  input  logic                        park_taken,

  input  logic                        replay_in_valid,
  input  replay_t                     replay_in,
  input  logic                        credit_want_in,
  output logic                        credit_grant,
  input  logic                        credit_return_in,

  output logic                        hit_event,
  output logic                        miss_event
);

  typedef struct packed {
    logic [15:0] tag;
    logic        posted;
    logic [15:0] length;
    logic [4:0]  stream;
    logic [5:0]  function_id;
    logic [47:0] iova;
  } request_t;

  typedef struct packed {
    logic [4:0] stream;
    logic       posted;
    logic       crosses_page;
    logic       hit;
    logic       allowed;
  } candidate_t;

  typedef struct packed {
    logic [4:0]  stream;
    logic        posted;
    logic [15:0] tag;
    logic [11:0] offset;
    logic [5:0]  function_id;
    logic [35:0] vpn;
    logic        crosses_page;
    logic        epoch;
  } pending_t;

  // ==========================================================================
  // Miss engine inputs
  // ==========================================================================

  // Replays and credit signals come from the centre of the block and are
  // registered on arrival, so the long wires end at flip-flops
  logic    replay_valid;
  logic    credit_want;
  logic    credit_return;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_valid  <= 1'b0;
      credit_want   <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      replay_valid  <= replay_in_valid;
      credit_want   <= credit_want_in;
      credit_return <= credit_return_in;
    end
  end

  // Replay hold: two entries, one for each credit, each with its stream
  // decoded on arrival
  logic [1:0]               hold_valid;
  replay_t [1:0]            hold_entry;
  logic [1:0][STREAMS-1:0]  hold_stream;
  logic          hold_write;
  logic          hold_read;
  logic [1:0]    hold_settled;
  logic [2:0]    hold_age;
  logic          replay_waiting;
  logic          replay_overdue;
  logic          replay_move;
  replay_t       replay;

  for (genvar i = 0; i < 2; i++) begin : g_hold
    iotlb_gated_register #(
      .WIDTH ($bits(replay_t))
    ) hold_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (replay_in_valid & (hold_write == 1'(i))),
      .d       (replay_in),
      .q       (hold_entry[i])
    );

    iotlb_gated_register #(
      .WIDTH (STREAMS)
    ) hold_stream_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (replay_in_valid & (hold_write == 1'(i))),
      .d       (STREAMS'(1) << replay_in.stream),
      .q       (hold_stream[i])
    );
  end

  assign replay         = hold_entry[hold_read];
  assign replay_waiting = hold_valid[hold_read];
  assign replay_overdue = hold_age == 3'd7;
  assign hold_settled   = 2'(hold_valid[0]) + 2'(hold_valid[1]) - 2'(replay_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= '0;
      hold_write <= 1'b0;
      hold_read  <= 1'b0;
      hold_age   <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (replay_in_valid && hold_write == 1'(i)) begin
          hold_valid[i] <= 1'b1;
        end else if (replay_move && hold_read == 1'(i)) begin
          hold_valid[i] <= 1'b0;
        end
      end
      if (replay_in_valid) begin
        hold_write <= ~hold_write;
      end
      if (replay_move) begin
        hold_read <= ~hold_read;
      end
      if (replay_move || !replay_waiting) begin
        hold_age <= '0;
      end else if (!replay_overdue) begin
        hold_age <= hold_age + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Input queue: head register and three stored entries
  // ==========================================================================

  dma_request_t   incoming;
  request_t       incoming_request;
  logic           accept;
  logic           room;
  logic           pop;

  logic           head_valid;
  request_t       head;
  logic [7:0]     head_bank;
  request_t [2:0] store;
  logic [2:0]     store_read;
  logic [2:0]     store_write;
  logic [1:0]     store_count;
  logic [2:0]     held_count;
  logic [2:0]     held_next;

  request_t       next_head;
  logic           next_head_valid;
  logic           load_head;
  logic           store_push;
  logic           store_pop;

  assign incoming = dma_request_t'(req_data);

  assign incoming_request.tag         = incoming.tag;
  assign incoming_request.posted      = incoming.posted;
  assign incoming_request.length      = incoming.length;
  assign incoming_request.stream      = incoming.stream;
  assign incoming_request.function_id = incoming.function_id;
  assign incoming_request.iova        = incoming.iova;

  assign req_ready = room & ~busy;
  assign accept    = req_valid & req_ready;

  // Next head preselected before the grant is known
  always_comb begin
    next_head = incoming_request;
    for (int i = 0; i < 3; i++) begin
      if (store_read[i] && store_count != 2'd0) begin
        next_head = store[i];
      end
    end
  end

  assign next_head_valid = (store_count != 2'd0) | accept;
  assign load_head       = ~head_valid | pop;
  assign store_pop       = load_head & (store_count != 2'd0);
  assign store_push      = accept & ~(load_head & (store_count == 2'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid  <= 1'b0;
      store_read  <= 3'b001;
      store_write <= 3'b001;
      store_count <= '0;
    end else begin
      if (load_head) begin
        head_valid <= next_head_valid;
      end
      if (store_pop) begin
        store_read <= {store_read[1:0], store_read[2]};
      end
      if (store_push) begin
        store_write <= {store_write[1:0], store_write[2]};
      end
      store_count <= store_count + 2'(store_push) - 2'(store_pop);
    end
  end

  // The head sits behind a clock gate, so the late load_head reaches one
  // enable pin instead of a multiplexer on every bit
  iotlb_gated_register #(
    .WIDTH ($bits(request_t) + BANKS)
  ) head_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load_head),
    .d       ({next_head, BANKS'(1) << next_head.iova[14:12]}),
    .q       ({head, head_bank})
  );

  for (genvar i = 0; i < 3; i++) begin : g_store
    iotlb_gated_register #(
      .WIDTH ($bits(request_t))
    ) store_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (accept & store_write[i]),
      .d       (incoming_request),
      .q       (store[i])
    );
  end

  assign held_count = 3'(head_valid) + 3'(store_count);
  assign held_next  = held_count + 3'(accept) - 3'(pop);

  // Ready depends on the held count only, never on req_valid
  always_ff @(posedge clk) begin
    if (reset) begin
      room <= 1'b0;
    end else begin
      room <= held_next < 3'(INPUT_DEPTH);
    end
  end

  // ==========================================================================
  // Head broadcast and grant
  // ==========================================================================

  logic [1:0] priority_count;
  logic       issue_ok;
  logic       head_request;
  logic       blocked;

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_count <= '0;
    end else begin
      priority_count <= priority_count + 2'd1;
    end
  end

  // head_request is head_valid & issue_ok in a flop of its own, so the
  // vector leaves for the other ports one gate after a register
  assign head_vector = head_bank & {BANKS{head_request}};

  assign head_lookup.vpn_tag     = head.iova[47:23];
  assign head_lookup.set         = head.iova[22:15];
  assign head_lookup.function_id = head.function_id;
  assign head_lookup.posted      = head.posted;

  // Same rule as the banks apply one clock later to the registered copies.
  // The banks taken by a fill or a port ranked ahead are gathered first, so
  // the other ports' vectors pass two gates before the own bank is looked up.
  logic [BANKS-1:0] bank_taken;

  always_comb begin
    logic [1:0] own_rank;
    logic [1:0] other_rank;
    own_rank   = 2'(PORT_INDEX) - priority_count;
    bank_taken = slot_busy;
    for (int q = 0; q < PORTS; q++) begin
      other_rank = 2'(q) - priority_count;
      if (q != PORT_INDEX && other_rank < own_rank) begin
        bank_taken = bank_taken | all_vectors[q];
      end
    end
  end

  assign blocked = |(head_bank & bank_taken);
  assign pop     = head_request & ~blocked;

  // ==========================================================================
  // Result queue: written at issue, completed by the bank result
  // ==========================================================================

  // Clocks from the pop to the bank result at the port
  localparam int RESULT_LATENCY = 4;

  pending_t [RESULT_DEPTH-1:0]     pending;
  bank_result_t [RESULT_DEPTH-1:0] outcome;
  logic [RESULT_DEPTH-1:0]         pending_valid;
  logic [RESULT_DEPTH-1:0]         outcome_valid;
  logic [RESULT_DEPTH-1:0]         pending_load;
  logic [RESULT_DEPTH-1:0]         issue_pointer;
  logic [RESULT_DEPTH-1:0]         result_pointer;
  logic [RESULT_DEPTH-1:0]         current_slot;
  logic [RESULT_DEPTH-1:0]         resolved;
  pending_t                        issued;
  logic [16:0]                     end_offset;
  logic                            resolve;

  assign end_offset = {5'd0, head.iova[11:0]} + {1'b0, head.length};

  assign issued.stream       = head.stream;
  assign issued.posted       = head.posted;
  assign issued.tag          = head.tag;
  assign issued.offset       = head.iova[11:0];
  assign issued.function_id  = head.function_id;
  assign issued.vpn          = head.iova[47:12];
  assign issued.crosses_page = |end_offset[16:12];
  assign issued.epoch        = epoch;

  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_result
    assign pending_load[i] = head_valid & issue_pointer[i] & ~pending_valid[i];

    iotlb_gated_register #(
      .WIDTH ($bits(pending_t))
    ) pending_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (pending_load[i]),
      .d       (issued),
      .q       (pending[i])
    );

    iotlb_gated_register #(
      .WIDTH ($bits(bank_result_t))
    ) outcome_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (result_pointer[i] & pending_valid[i] & ~outcome_valid[i]),
      .d       (result),
      .q       (outcome[i])
    );
  end

  // Entries are freed out of order, so the next issue takes the lowest free
  // entry. When the last free entry is popped, the one resolved in the same
  // clock is the only entry that can be free in the next.
  logic [RESULT_DEPTH-1:0] free_other;
  logic [RESULT_DEPTH-1:0] first_free;

  assign free_other = ~pending_valid & ~issue_pointer;
  assign first_free = free_other & (~free_other + RESULT_DEPTH'(1));
  assign resolved   = current_slot & {RESULT_DEPTH{resolve}};

  // Results return in issue order a fixed time after the pop, so the entry
  // of each lookup in flight is carried along beside it. The pop is late in
  // the clock and only goes to a single flop here.
  logic                                           popped;
  logic [RESULT_DEPTH-1:0]                        popped_slot;
  logic [RESULT_LATENCY-2:0][RESULT_DEPTH-1:0]    in_flight;

  assign result_pointer = in_flight[RESULT_LATENCY-2];

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= '0;
      outcome_valid <= '0;
      issue_pointer <= RESULT_DEPTH'(1);
      popped        <= 1'b0;
      in_flight     <= '0;
    end else begin
      pending_valid <= (pending_valid & ~resolved) | (issue_pointer & {RESULT_DEPTH{pop}});
      outcome_valid <= (outcome_valid & ~resolved) | (result_pointer & {RESULT_DEPTH{result_valid}});
      if (pop || issue_pointer == '0) begin
        issue_pointer <= (free_other != '0) ? first_free : resolved;
      end
      popped    <= pop;
      in_flight <= {in_flight[RESULT_LATENCY-3:0], popped_slot & {RESULT_DEPTH{popped}}};
    end
  end

  always_ff @(posedge clk) begin
    popped_slot <= issue_pointer;
  end

  // Age and stream order between entries, written when an entry is loaded.
  // Row i of older holds the entries issued before entry i, and row i of
  // posted_ahead the posted entries of its stream among them, if entry i is
  // posted. Loading entry k clears column k, so a reused entry is never taken
  // for an older one. same_stream marks the pairs of one stream, apart from
  // the diagonal.
  logic [RESULT_DEPTH-1:0][RESULT_DEPTH-1:0] older;
  logic [RESULT_DEPTH-1:0][RESULT_DEPTH-1:0] posted_ahead;
  logic [RESULT_DEPTH-1:0][RESULT_DEPTH-1:0] same_stream;
  logic [RESULT_DEPTH-1:0]                   head_same;
  logic [RESULT_DEPTH-1:0]                   order_match;

  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_order
    assign head_same[i]   = pending[i].stream == head.stream;
    assign order_match[i] = pending_valid[i] & pending[i].posted & head_same[i];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      if (pending_load[i]) begin
        older[i]        <= pending_valid;
        posted_ahead[i] <= order_match & {RESULT_DEPTH{head.posted}};
        same_stream[i]  <= head_same;
      end else begin
        older[i]        <= older[i] & ~pending_load;
        posted_ahead[i] <= posted_ahead[i] & ~pending_load;
        same_stream[i]  <= (same_stream[i] & ~pending_load) | (pending_load & {RESULT_DEPTH{head_same[i]}});
      end
    end
  end

  // ==========================================================================
  // In-order stage
  // ==========================================================================

  pending_t              current;
  bank_result_t          current_outcome;
  logic                  current_ready;
  logic                  current_miss;
  logic [3:0]            current_status;
  dma_response_t         current_response;

  logic [STREAMS-1:0][5:0] parked_posted;
  logic [STREAMS-1:0][5:0] parked_miss;
  logic [STREAMS-1:0]      parked_posted_nonzero;
  logic [STREAMS-1:0]      parked_miss_nonzero;
  logic [RESULT_DEPTH-1:0] entry_posted_parked;
  logic [RESULT_DEPTH-1:0] entry_miss_parked;
  logic [5:0]              quota_count;
  logic                    quota_room;

  logic                    need_park;
  logic                    order_hold;
  logic                    park_room;
  logic                    go_park;
  logic                    go_direct;
  logic                    stream_drained;

  logic [1:0]              park_slot_valid;
  park_t [1:0]             park_slot;
  logic                    park_write;
  logic                    park_read;
  park_t                   park_entry;

  // The stage decides on one candidate a clock. Its slot and the fields the
  // decision needs are kept in registers of their own and loaded one clock
  // ahead, and the rest of the entry is read through the slot. The next
  // candidate is formed twice from registers, for a candidate that resolves
  // and for one that does not, and resolve only picks between them.
  //
  // A bank result that arrives with no older posted entry of its stream in
  // the queue is always the next candidate, so a hit is decided in cycle 6
  // whatever else the queue holds. Otherwise the oldest entry with a result,
  // no older posted entry of its stream and no hold seen is taken. A
  // candidate that does not resolve stays in the queue.
  logic [RESULT_DEPTH-1:0] held_seen;
  logic [RESULT_DEPTH-1:0] others_valid;
  logic [RESULT_DEPTH-1:0] ready_base;
  logic [RESULT_DEPTH-1:0] eligible_resolve;
  logic [RESULT_DEPTH-1:0] eligible_stay;
  logic [RESULT_DEPTH-1:0] pick_resolve;
  logic [RESULT_DEPTH-1:0] pick_stay;
  logic [RESULT_DEPTH-1:0] arrival_ahead;
  logic [RESULT_DEPTH-1:0] slot_resolve;
  logic [RESULT_DEPTH-1:0] slot_stay;
  logic                    arrival;
  logic                    arrival_resolve;
  logic                    arrival_stay;
  candidate_t              key_resolve;
  candidate_t              key_stay;
  logic [RESULT_DEPTH-1:0] match_resolve;
  logic [RESULT_DEPTH-1:0] match_stay;
  logic [RESULT_DEPTH-1:0] current_match;
  candidate_t              key_arrival;
  candidate_t              current_key;
  pending_t                current_read;
  bank_result_t            outcome_read;

  assign arrival      = |result_pointer;
  assign others_valid = pending_valid & ~current_slot;
  assign ready_base   = outcome_valid & ~held_seen;

  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_eligible
    assign eligible_resolve[i] = ready_base[i] & ~current_slot[i] & ((posted_ahead[i] & others_valid) == '0);
    assign eligible_stay[i]    = ready_base[i] & ((posted_ahead[i] & pending_valid) == '0);
  end

  // Oldest eligible entry
  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_pick
    assign pick_resolve[i] = eligible_resolve[i] & ((older[i] & eligible_resolve) == '0);
    assign pick_stay[i]    = eligible_stay[i] & ((older[i] & eligible_stay) == '0);
  end

  always_comb begin
    arrival_ahead = '0;
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      if (result_pointer[i]) begin
        arrival_ahead = arrival_ahead | posted_ahead[i];
      end
    end
  end

  assign arrival_resolve = arrival & ((arrival_ahead & others_valid) == '0);
  assign arrival_stay    = arrival & ((arrival_ahead & pending_valid) == '0);
  assign slot_resolve    = arrival_resolve ? result_pointer : pick_resolve;
  assign slot_stay       = arrival_stay ? result_pointer : (pick_stay != '0) ? pick_stay : current_slot;

  always_comb begin
    key_resolve = '0;
    key_stay    = '0;
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      if (slot_resolve[i]) begin
        key_resolve = key_resolve | {pending[i].stream, pending[i].posted, pending[i].crosses_page,
                                     outcome[i].hit, outcome[i].allowed};
      end
      if (slot_stay[i]) begin
        key_stay = key_stay | {pending[i].stream, pending[i].posted, pending[i].crosses_page,
                               outcome[i].hit, outcome[i].allowed};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_ready <= 1'b0;
      current_slot  <= '0;
    end else begin
      current_ready <= resolve ? (slot_resolve != '0) : (current_ready | arrival_stay | (pick_stay != '0));
      current_slot  <= resolve ? slot_resolve : slot_stay;
    end
  end

  // The bank result comes from the far end of the block and enters at the
  // last multiplexer
  candidate_t key_next;

  assign key_next                 = resolve ? key_resolve : key_stay;
  assign key_arrival.stream       = key_next.stream;
  assign key_arrival.posted       = key_next.posted;
  assign key_arrival.crosses_page = key_next.crosses_page;
  assign key_arrival.hit          = result.hit;
  assign key_arrival.allowed      = result.allowed;

  // Entries of the next candidate's stream, kept as the candidate's own
  // copy of the pair marks (an entry loaded in this clock is compared
  // with the head)
  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_match
    logic [RESULT_DEPTH-1:0] pairs;

    assign pairs            = pending_load[i] ? head_same : same_stream[i];
    assign match_resolve[i] = slot_resolve[i] | ((pairs & slot_resolve) != '0);
    assign match_stay[i]    = slot_stay[i] | ((pairs & slot_stay) != '0);
  end

  always_ff @(posedge clk) begin
    current_match <= resolve ? match_resolve : match_stay;
  end

  always_ff @(posedge clk) begin
    if (resolve ? arrival_resolve : arrival_stay) begin
      current_key <= key_arrival;
    end else begin
      current_key <= key_next;
    end
  end

  // The entry and its bank result, which the outcome entry took in the same
  // clock as the candidate registers
  always_comb begin
    current_read = '0;
    outcome_read = '0;
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      if (current_slot[i]) begin
        current_read = current_read | pending[i];
        outcome_read = outcome_read | outcome[i];
      end
    end
  end

  always_comb begin
    current                 = current_read;
    current.stream          = current_key.stream;
    current.posted          = current_key.posted;
    current.crosses_page    = current_key.crosses_page;
    current_outcome         = outcome_read;
    current_outcome.hit     = current_key.hit;
    current_outcome.allowed = current_key.allowed;
  end

  // A candidate found held for order is passed over until a posted count
  // of some stream returns to zero or a lookup is issued, which may give it
  // cause to park
  always_ff @(posedge clk) begin
    if (reset) begin
      held_seen <= '0;
    end else begin
      held_seen <= (held_seen | (current_slot & {RESULT_DEPTH{current_ready & order_hold}}))
                 & ~pending_load & ~{RESULT_DEPTH{stream_drained | popped}};
    end
  end

  assign current_miss  = ~current.crosses_page & ~current_outcome.hit;

  always_comb begin
    if (current.crosses_page) begin
      current_status = STATUS_CROSS;
    end else if (current_outcome.allowed) begin
      current_status = STATUS_OK;
    end else begin
      current_status = STATUS_PERM;
    end
  end

  assign current_response.reserved = '0;
  assign current_response.status   = current_status;
  assign current_response.tag      = current.tag;
  assign current_response.pa       = (current_status == STATUS_OK) ? {current_outcome.ppn, current.offset} : 52'd0;

  // A posted result parks behind a parked posted miss of its stream. Behind
  // parked posted responses it is held while only its own stream's posted
  // requests wait at the port, and parks otherwise, so a held entry never
  // keeps another stream's request from issue.
  logic [RESULT_DEPTH-1:0] waiting_other;
  logic                    others_waiting;
  logic                    current_posted_parked;
  logic                    current_miss_parked;

  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_waiting
    assign waiting_other[i] = others_valid[i] & ~(pending[i].posted & current_match[i]);
  end

  assign others_waiting = (waiting_other != '0)
                        | (head_valid & ~(head.posted & (head.stream == current.stream)));

  // The candidate's stream flags are read through its entry, so the
  // decision does not wait for a 32-way select on current.stream
  assign current_posted_parked = (entry_posted_parked & current_slot) != '0;
  assign current_miss_parked   = (entry_miss_parked & current_slot) != '0;

  assign need_park  = current_miss
                    | (current.posted & (current_miss_parked | (current_posted_parked & others_waiting)));
  assign order_hold = current.posted & ~need_park & current_posted_parked;
  assign park_room  = quota_room & ~park_slot_valid[park_write];
  assign go_park    = current_ready & need_park & park_room;
  assign go_direct  = current_ready & ~need_park & ~order_hold;
  assign resolve    = go_park | go_direct;

  // Parked counts per stream: one increment and one decrement a clock. A
  // count is lowered when the replay moves from the hold into the output
  // FIFO. The nonzero flags follow the decisions in the same clock. The
  // counts take each change one clock later from registers, so the late
  // park and move decisions reach a few flops only, and a count read in
  // the meantime adds the change still to be written.
  logic               park_posted;
  logic               park_posted_miss;
  logic               replay_posted;
  logic               replay_posted_miss;
  logic               miss_drained;
  logic [STREAMS-1:0] current_stream;
  logic [STREAMS-1:0] replay_stream;
  logic [1:0]         hold_last_posted;
  logic [1:0]         hold_last_miss;

  logic               raise_posted;
  logic               raise_miss;
  logic [STREAMS-1:0] raise_stream;
  logic               lower_posted;
  logic               lower_miss;
  logic [STREAMS-1:0] lower_stream;
  logic [STREAMS-1:0] posted_write_up;
  logic [STREAMS-1:0] posted_write_down;
  logic [STREAMS-1:0] miss_write_up;
  logic [STREAMS-1:0] miss_write_down;
  logic [5:0]         posted_up;
  logic [5:0]         posted_down;
  logic [5:0]         miss_up;
  logic [5:0]         miss_down;

  assign park_posted        = go_park & current.posted;
  assign park_posted_miss   = park_posted & current_miss;
  assign replay_posted      = replay_move & replay.posted;
  assign replay_posted_miss = replay_posted & replay.miss;

  // A stream's last parked entry, looked up for both hold entries and
  // picked by the head pointer after. Streams are one-hot here, so a count
  // is read through one AND-OR level per bit.
  for (genvar i = 0; i < 2; i++) begin : g_hold_last
    logic       raised;
    logic       lowered;
    logic [5:0] posted;
    logic [5:0] miss;

    assign raised  = (raise_stream & hold_stream[i]) != '0;
    assign lowered = (lower_stream & hold_stream[i]) != '0;

    always_comb begin
      posted = '0;
      miss   = '0;
      for (int s = 0; s < STREAMS; s++) begin
        posted = posted | (parked_posted[s] & {6{hold_stream[i][s]}});
        miss   = miss | (parked_miss[s] & {6{hold_stream[i][s]}});
      end
    end

    always_comb begin
      case ({raise_posted & raised, lower_posted & lowered})
        2'b10:   hold_last_posted[i] = posted == 6'd0;
        2'b01:   hold_last_posted[i] = posted == 6'd2;
        default: hold_last_posted[i] = posted == 6'd1;
      endcase
      case ({raise_miss & raised, lower_miss & lowered})
        2'b10:   hold_last_miss[i] = miss == 6'd0;
        2'b01:   hold_last_miss[i] = miss == 6'd2;
        default: hold_last_miss[i] = miss == 6'd1;
      endcase
    end
  end

  assign stream_drained = replay_posted & hold_last_posted[hold_read];
  assign miss_drained   = replay_posted_miss & hold_last_miss[hold_read];

  assign current_stream = STREAMS'(1) << current.stream;
  assign replay_stream  = hold_stream[hold_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      parked_posted_nonzero <= '0;
      parked_miss_nonzero   <= '0;
      raise_posted          <= 1'b0;
      raise_miss            <= 1'b0;
      lower_posted          <= 1'b0;
      lower_miss            <= 1'b0;
    end else begin
      parked_posted_nonzero <= (current_stream & {STREAMS{park_posted}})
                             | (parked_posted_nonzero & ~(replay_stream & {STREAMS{stream_drained}}));
      parked_miss_nonzero   <= (current_stream & {STREAMS{park_posted_miss}})
                             | (parked_miss_nonzero & ~(replay_stream & {STREAMS{miss_drained}}));
      raise_posted          <= park_posted;
      raise_miss            <= park_posted_miss;
      lower_posted          <= replay_posted;
      lower_miss            <= replay_posted_miss;
    end
  end

  always_ff @(posedge clk) begin
    raise_stream <= current_stream;
    lower_stream <= replay_stream;
  end

  always_comb begin
    posted_up   = '0;
    posted_down = '0;
    miss_up     = '0;
    miss_down   = '0;
    for (int s = 0; s < STREAMS; s++) begin
      posted_up   = posted_up | (parked_posted[s] & {6{raise_stream[s]}});
      posted_down = posted_down | (parked_posted[s] & {6{lower_stream[s]}});
      miss_up     = miss_up | (parked_miss[s] & {6{raise_stream[s]}});
      miss_down   = miss_down | (parked_miss[s] & {6{lower_stream[s]}});
    end
    posted_up   = posted_up + 6'd1;
    posted_down = posted_down - 6'd1;
    miss_up     = miss_up + 6'd1;
    miss_down   = miss_down - 6'd1;
  end

  // A park and a replay of one stream in the same clock leave its count
  assign posted_write_up   = raise_stream & {STREAMS{raise_posted}} & ~(lower_stream & {STREAMS{lower_posted}});
  assign posted_write_down = lower_stream & {STREAMS{lower_posted}} & ~(raise_stream & {STREAMS{raise_posted}});
  assign miss_write_up     = raise_stream & {STREAMS{raise_miss}} & ~(lower_stream & {STREAMS{lower_miss}});
  assign miss_write_down   = lower_stream & {STREAMS{lower_miss}} & ~(raise_stream & {STREAMS{raise_miss}});

  always_ff @(posedge clk) begin
    if (reset) begin
      parked_posted <= '0;
      parked_miss   <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (posted_write_up[s]) begin
          parked_posted[s] <= posted_up;
        end else if (posted_write_down[s]) begin
          parked_posted[s] <= posted_down;
        end
        if (miss_write_up[s]) begin
          parked_miss[s] <= miss_up;
        end else if (miss_write_down[s]) begin
          parked_miss[s] <= miss_down;
        end
      end
    end
  end

  // The same flags for the stream of every result queue entry, with this
  // clock's park and replay applied, and taken from the stream's own flag
  // when the entry is loaded
  logic [RESULT_DEPTH-1:0] replay_match;
  logic                    head_current;
  logic                    head_replay;
  logic                    head_posted_parked;
  logic                    head_miss_parked;

  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_replay_match
    assign replay_match[i] = pending[i].stream == replay.stream;
  end

  assign head_current       = head.stream == current.stream;
  assign head_replay        = head.stream == replay.stream;
  assign head_posted_parked = (park_posted & head_current)
                            | (parked_posted_nonzero[head.stream] & ~(stream_drained & head_replay));
  assign head_miss_parked   = (park_posted_miss & head_current)
                            | (parked_miss_nonzero[head.stream] & ~(miss_drained & head_replay));

  always_ff @(posedge clk) begin
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      if (pending_load[i]) begin
        entry_posted_parked[i] <= head_posted_parked;
        entry_miss_parked[i]   <= head_miss_parked;
      end else begin
        entry_posted_parked[i] <= (park_posted & current_match[i])
                                | (entry_posted_parked[i] & ~(stream_drained & replay_match[i]));
        entry_miss_parked[i]   <= (park_posted_miss & current_match[i])
                                | (entry_miss_parked[i] & ~(miss_drained & replay_match[i]));
      end
    end
  end

  logic [5:0] quota_rest;

  assign quota_rest = quota_count - 6'(replay_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      quota_count <= '0;
      quota_room  <= 1'b0;
    end else begin
      quota_count <= go_park ? quota_rest + 6'd1 : quota_rest;
      quota_room  <= go_park ? quota_rest < 6'(PORT_QUOTA - 1) : quota_rest < 6'(PORT_QUOTA);
    end
  end

  // ==========================================================================
  // Park buffer toward the miss engine
  // ==========================================================================

  assign park_entry.miss    = current_miss;
  assign park_entry.posted  = current.posted;
  assign park_entry.stream  = current.stream;
  assign park_entry.tag     = current.tag;
  assign park_entry.offset  = current.offset;
  assign park_entry.status  = current_status;
  assign park_entry.epoch   = current.epoch;
  assign park_entry.address = current_miss ? {current.function_id, current.vpn} : {2'b00, current_outcome.ppn};

  // The miss engine reads the slots alternately and keeps its own pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      park_slot_valid <= '0;
      park_write      <= 1'b0;
      park_read       <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (park_taken && park_read == 1'(i)) begin
          park_slot_valid[i] <= 1'b0;
        end
        if (go_park && park_write == 1'(i)) begin
          park_slot_valid[i] <= 1'b1;
        end
      end
      if (go_park) begin
        park_write <= ~park_write;
      end
      if (park_taken) begin
        park_read <= ~park_read;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_park
    iotlb_gated_register #(
      .WIDTH ($bits(park_t))
    ) park_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (current_ready & ~park_slot_valid[i] & (park_write == 1'(i))),
      .d       (park_entry),
      .q       (park_slot[i])
    );
  end

  assign park_valid = park_slot_valid;
  assign park_data  = park_slot;

  // ==========================================================================
  // Output FIFO: 8 lookup slots and one replay-only slot
  // ==========================================================================

  dma_response_t [OUTPUT_DEPTH-1:0] out_data;
  logic [OUTPUT_DEPTH-1:0]          out_epoch;
  logic [OUTPUT_DEPTH-1:0]          out_valid;
  logic [OUTPUT_DEPTH-1:0]          out_write;
  logic [OUTPUT_DEPTH-1:0]          out_read;
  logic [OUTPUT_DEPTH-1:0]          replay_select;
  logic [OUTPUT_DEPTH-1:0]          direct_select;
  logic                             dma_pop;
  dma_response_t                    head_response;

  // A replay enters the FIFO only in a clock without a direct answer. With
  // dmaP_rsp_ready high the FIFO then never holds more than the presented
  // entry, so a replay never stands between a direct answer and dmaP_rsp.
  // A replay that has waited 7 clocks enters anyway, behind the direct
  // answer of that clock, so hits at one a clock cannot hold the parked
  // lists back. The two are never posted responses of one stream, because
  // a posted result does not go direct while its stream has a replay in the
  // hold.
  logic [80:0] first_word;
  logic [80:0] replay_word;

  assign replay_move = replay_waiting & (replay_overdue | ~go_direct);

  assign direct_select = out_write & {OUTPUT_DEPTH{go_direct}};
  assign replay_select = (go_direct ? {out_write[OUTPUT_DEPTH-2:0], out_write[OUTPUT_DEPTH-1]} : out_write)
                       & {OUTPUT_DEPTH{replay_move}};
  assign replay_word   = {replay.epoch, replay.response};
  assign first_word    = (go_direct | ~replay_waiting) ? {current.epoch, current_response} : replay_word;

  logic [OUTPUT_DEPTH-1:0] out_open;

  // Free entries at the two write positions are clocked whenever a write
  // may come, so the enables do not wait for the in-order decision
  assign out_open = (out_write | {out_write[OUTPUT_DEPTH-2:0], out_write[OUTPUT_DEPTH-1]})
                  & ~out_valid
                  & {OUTPUT_DEPTH{replay_waiting | current_ready}};

  for (genvar i = 0; i < OUTPUT_DEPTH; i++) begin : g_out
    iotlb_gated_register #(
      .WIDTH (81)
    ) out_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (out_open[i]),
      .d       (out_write[i] ? first_word : replay_word),
      .q       ({out_epoch[i], out_data[i]})
    );
  end

  always_comb begin
    head_response = '0;
    for (int i = 0; i < OUTPUT_DEPTH; i++) begin
      if (out_read[i]) begin
        head_response = head_response | out_data[i];
      end
    end
  end

  assign rsp_valid = |(out_valid & out_read);
  assign rsp_data  = head_response;
  assign dma_pop   = rsp_valid & rsp_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= '0;
      out_write <= OUTPUT_DEPTH'(1);
      out_read  <= OUTPUT_DEPTH'(1);
    end else begin
      out_valid <= (out_valid & ~(out_read & {OUTPUT_DEPTH{dma_pop}})) | replay_select | direct_select;
      if (replay_move && go_direct) begin
        out_write <= {out_write[OUTPUT_DEPTH-3:0], out_write[OUTPUT_DEPTH-1:OUTPUT_DEPTH-2]};
      end else if (replay_move || go_direct) begin
        out_write <= {out_write[OUTPUT_DEPTH-2:0], out_write[OUTPUT_DEPTH-1]};
      end
      if (dma_pop) begin
        out_read <= {out_read[OUTPUT_DEPTH-2:0], out_read[OUTPUT_DEPTH-1]};
      end
    end
  end

  // ==========================================================================
  // Output slot accounting
  // ==========================================================================

  // slots_used counts output entries held, lookups in flight and replay
  // credits granted; lookups may take it to 8, replay credits to 9
  logic [3:0] slots_used;
  logic [3:0] slots_next;
  logic [3:0] slots_held;
  logic [3:0] slots_held_next;
  logic [2:0] pending_count;
  logic [2:0] pending_held;
  logic [2:0] pending_held_next;
  logic [1:0] credits;
  logic [2:0] claims;
  logic       grant_now;

  logic       may_pop;
  logic [3:0] slots_rest;
  logic [3:0] slots_ahead;
  logic [2:0] pending_ahead;
  logic [1:0] slots_taken;
  logic       slots_ok;
  logic       pending_ok;

  // issue_ok is only set with slots_used below LOOKUP_SLOTS, so a lookup
  // issued in this clock can never take the count past OUTPUT_DEPTH - 1.
  // The grant therefore needs no pop, which is decided late in the clock
  // from the heads of the other ports.
  //
  // Lookups at one a clock hold LOOKUP_SLOTS - 2 slots. While a lookup may
  // issue, replays are lent one slot at a time, so they never stop issue.
  // A replay in the hold keeps its claim, so the hold never overflows.
  assign claims     = 3'(credits) + 3'(hold_settled);
  assign grant_now  = credit_want & (claims < 3'(REPLAY_CREDITS)) & (issue_ok | (slots_used <= 4'(OUTPUT_DEPTH - 1)))
                    & ~(may_pop & ((claims != 3'd0) | (slots_used >= 4'(LOOKUP_SLOTS - 1))));

  // The registers count a pop one clock late, through popped, so the pop
  // from the other ports never reaches them. The other late terms (the
  // response pop from the pin and the park) only pick among values formed
  // from registers. No count can go below zero, so the bounds compare
  // against a limit raised by the slots freed in this clock.
  assign slots_used    = slots_held + 4'(popped);
  assign pending_count = pending_held + 3'(popped);
  assign slots_rest    = slots_used + 4'(grant_now) - 4'(credit_return);
  assign slots_taken   = 2'(dma_pop) + 2'(go_park);

  always_comb begin
    case (slots_taken)
      2'd0:    slots_held_next = slots_rest;
      2'd1:    slots_held_next = slots_rest - 4'd1;
      default: slots_held_next = slots_rest - 4'd2;
    endcase
  end

  assign slots_next        = slots_held_next + 4'(pop);
  assign pending_held_next = resolve ? pending_count - 3'd1 : pending_count;

  // The next issue_ok counts a lookup that may be issued now as issued. A
  // lookup that loses its bank then costs one clock of issue near full.
  assign may_pop       = issue_ok & head_valid;
  assign slots_ahead   = slots_rest + 4'(may_pop);
  assign pending_ahead = pending_count + 3'(may_pop);

  always_comb begin
    case (slots_taken)
      2'd0:    slots_ok = slots_ahead < 4'(LOOKUP_SLOTS);
      2'd1:    slots_ok = slots_ahead < 4'(LOOKUP_SLOTS + 1);
      default: slots_ok = slots_ahead < 4'(LOOKUP_SLOTS + 2);
    endcase
  end

  assign pending_ok = resolve ? (pending_ahead <= 3'(RESULT_DEPTH)) : (pending_ahead < 3'(RESULT_DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      slots_held    <= '0;
      pending_held  <= '0;
      credits      <= '0;
      credit_grant <= 1'b0;
      issue_ok     <= 1'b0;
      head_request <= 1'b0;
    end else begin
      slots_held    <= slots_held_next;
      pending_held  <= pending_held_next;
      credits      <= credits + 2'(grant_now) - 2'(replay_valid) - 2'(credit_return);
      credit_grant <= grant_now;
      issue_ok     <= slots_ok & pending_ok;
      head_request <= (load_head ? next_head_valid : head_valid) & slots_ok & pending_ok;
    end
  end

  // ==========================================================================
  // Events and invalidation drain
  // ==========================================================================

  logic old_pending;
  logic old_output;
  logic old_park;

  always_comb begin
    old_pending = 1'b0;
    old_output  = 1'b0;
    old_park    = 1'b0;
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      old_pending = old_pending | (pending_valid[i] & (pending[i].epoch != epoch));
    end
    for (int i = 0; i < OUTPUT_DEPTH; i++) begin
      old_output = old_output | (out_valid[i] & (out_epoch[i] != epoch));
    end
    for (int i = 0; i < 2; i++) begin
      old_output = old_output | (hold_valid[i] & (hold_entry[i].epoch != epoch));
      old_park   = old_park | (park_slot_valid[i] & (park_slot[i].epoch != epoch));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_event         <= 1'b0;
      miss_event        <= 1'b0;
      old_epoch_present <= 1'b0;
    end else begin
      hit_event         <= resolve & ~current.crosses_page & current_outcome.hit;
      miss_event        <= resolve & current_miss;
      old_epoch_present <= old_pending | old_output | old_park;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic                    checks_on;
  logic [RESULT_DEPTH-1:0] current_ahead;

  always_comb begin
    current_ahead = '0;
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      if (current_slot[i]) begin
        current_ahead = current_ahead | posted_ahead[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (!(accept && held_count == 3'(INPUT_DEPTH)));
      assert (head_request == (head_valid & issue_ok));
      assert (!(pop && (pending_valid & issue_pointer) != '0));
      assert (!(pop && issue_pointer == '0));
      assert (result_valid == arrival);
      assert (!(resolve && (current_ahead & others_valid) != '0));
      assert (!(result_valid && (pending_valid & ~outcome_valid & result_pointer) == '0));
      assert (!(resolve && (current_slot & outcome_valid) == '0));
      assert (slots_next <= 4'(OUTPUT_DEPTH));
      assert (((replay_select | direct_select) & out_valid) == '0);
      assert (!(replay_valid && credits == 2'd0));
      assert (!(replay_in_valid && hold_valid[hold_write]));
      assert (claims <= 3'(REPLAY_CREDITS));
      assert (!(replay_valid && quota_count == 6'd0));
      assert (!(go_park && quota_count == 6'(PORT_QUOTA)));
      assert (!(park_taken && !park_slot_valid[park_read]));
      for (int s = 0; s < STREAMS; s++) begin
        assert (parked_posted_nonzero[s] == ((parked_posted[s] + 6'(raise_posted && raise_stream[s])
                                              - 6'(lower_posted && lower_stream[s])) != 6'd0));
        assert (parked_miss_nonzero[s] == ((parked_miss[s] + 6'(raise_miss && raise_stream[s])
                                            - 6'(lower_miss && lower_stream[s])) != 6'd0));
      end
      for (int i = 0; i < RESULT_DEPTH; i++) begin
        assert (!(pending_valid[i] && current_slot != '0
                  && current_match[i] != (pending[i].stream == current.stream)));
      end
      for (int i = 0; i < 2; i++) begin
        assert (!(hold_valid[i] && hold_stream[i] != STREAMS'(1) << hold_entry[i].stream));
      end
      for (int i = 0; i < RESULT_DEPTH; i++) begin
        assert (!(pending_valid[i] && entry_posted_parked[i] != parked_posted_nonzero[pending[i].stream]));
        assert (!(pending_valid[i] && entry_miss_parked[i] != parked_miss_nonzero[pending[i].stream]));
      end
    end
  end

endmodule
