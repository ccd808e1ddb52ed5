-- ============================================================================
-- pipeline.m  Clocked model of park, tracker, replay and slots
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  PORTS:        1;
  PAGES:        2;
  ENTRIES:      2;
  PORT_ENTRIES: 1;
  QUOTA:        3;
  PARK:         2;
  LOOKUP_SLOTS: 2;

  -- A nonzero FAULT replaces one rule by the weaker rule listed, so that the
  -- checks below can be seen to fail.
  --   1  an entry is freed when its last waiter is replayed
  --   2  an entry is freed when its last waiter is replayed, its fill is
  --      written and no lookup that read the bank before the fill is still
  --      short of the tracker
  --   3  no output slot reserved for replays
  FAULT:        0;

  -- one code per port: bit 0 is rsp_ready, the rest select the request
  PORT_CODES:   2 * (1 + 2 * PAGES);
  INPUT_CODES:  PORTS = 1 ? PORT_CODES : PORT_CODES * PORT_CODES;

type
  port_t:     0..PORTS-1;
  page_t:     0..PAGES-1;
  entry_t:    0..ENTRIES-1;
  position_t: 0..LOOKUP_SLOTS+PARK+QUOTA;
  waiters_t:  0..PORTS*QUOTA;

  -- lookup between the bank read and the tracker
  item_t: record
    page:     page_t;
    posted:   boolean;
    position: position_t;
    hit:      boolean;
  end;

  kind_t: enum {WAITER, DEFERRED, RESULT};

  descriptor_t: record
    page:     page_t;
    posted:   boolean;
    position: position_t;
    kind:     kind_t;
    entry:    entry_t;
  end;

  -- The three counts follow the park buffer and list contents. They are
  -- kept as registers, as in the RTL, and checked against the contents.
  port_rec_t: record
    results:       array [0..LOOKUP_SLOTS-1] of item_t;
    result_count:  0..LOOKUP_SLOTS;
    park:          array [0..PARK-1] of item_t;
    park_count:    0..PARK;
    list:          array [0..QUOTA-1] of descriptor_t;
    list_count:    0..QUOTA;
    fifo_count:    0..LOOKUP_SLOTS+1;
    posted_parked: 0..PARK+QUOTA;
    posted_missed: 0..PARK+QUOTA;
    deferred:      0..QUOTA;
  end;

  entry_state_t: enum {FREE, WAIT_ISSUE, WAIT_CPL, DONE};

  entry_rec_t: record
    state:   entry_state_t;
    page:    page_t;
    owner:   port_t;
    waiters: waiters_t;
  end;

  fill_state_t: enum {FILL_IDLE, FILL_READ, FILL_WRITE};

-- ============================================================================
-- State
-- ============================================================================

var
  port:       array [port_t] of port_rec_t;
  entry:      array [entry_t] of entry_rec_t;
  present:    array [page_t] of boolean;
  fill_req:   array [page_t] of boolean;
  fill_state: fill_state_t;
  fill_page:  page_t;

  -- Ghost: the page's translation has arrived, and the entry that held it
  -- has not been taken for another page since. A freed entry keeps its
  -- page for this.
  fetched:    array [page_t] of boolean;

-- ============================================================================
-- Counts
-- ============================================================================

function descriptors_held(q: port_t): 0..PARK+QUOTA;
begin
  return port[q].park_count + port[q].list_count;
end;

function slots_used(q: port_t): 0..LOOKUP_SLOTS+1;
begin
  return port[q].result_count + port[q].fifo_count;
end;

-- Lookups reserve an output slot at issue. One more slot is left for
-- replays, so a replay never waits for a held lookup.
function replay_slot_free(q: port_t): boolean;
begin
  if FAULT = 3 then
    return slots_used(q) < LOOKUP_SLOTS;
  endif;
  return slots_used(q) < LOOKUP_SLOTS + 1;
end;

function posted_outstanding(q: port_t): position_t;
var n: position_t;
begin
  n := port[q].posted_parked;
  for i: 0..LOOKUP_SLOTS-1 do
    if i < port[q].result_count then
      if port[q].results[i].posted then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function filling(p: page_t): boolean;
begin
  if fill_req[p] then return true; endif;
  return fill_state != FILL_IDLE & fill_page = p;
end;

-- a miss of the page between the bank read and the tracker
function miss_in_flight(p: page_t): boolean;
begin
  for q: port_t do
    for i: 0..LOOKUP_SLOTS-1 do
      if i < port[q].result_count then
        if !port[q].results[i].hit & port[q].results[i].page = p then return true; endif;
      endif;
    end;
    for i: 0..PARK-1 do
      if i < port[q].park_count then
        if !port[q].park[i].hit & port[q].park[i].page = p then return true; endif;
      endif;
    end;
  end;
  return false;
end;

-- ============================================================================
-- Tracker
-- ============================================================================

function is_open(e: entry_t; p: page_t): boolean;
begin
  return entry[e].state != FREE & entry[e].page = p;
end;

-- A retained entry keeps its translation and takes merges, and allocation
-- may reclaim it once its fill is written.
function is_retained(e: entry_t): boolean;
begin
  if FAULT = 1 | FAULT = 2 then return false; endif;
  return entry[e].state = DONE & entry[e].waiters = 0 & !filling(entry[e].page);
end;

function port_entries(q: port_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state != FREE & !is_retained(e) & entry[e].owner = q then n := n + 1; endif;
  end;
  return n;
end;

function merge_target(p: page_t): 0..ENTRIES;
begin
  for e: entry_t do
    if is_open(e, p) then return e; endif;
  end;
  return ENTRIES;
end;

-- The allocation choice is a rule parameter, so every policy is covered.
-- A free entry goes first, else a retained one.
function allocatable(q: port_t; victim: entry_t): boolean;
begin
  if port_entries(q) >= PORT_ENTRIES then return false; endif;
  if exists e: entry_t do entry[e].state = FREE endexists then
    return entry[victim].state = FREE;
  endif;
  return is_retained(victim);
end;

function can_allocate(q: port_t): boolean;
begin
  return exists v: entry_t do allocatable(q, v) endexists;
end;

procedure take_entry(var d: descriptor_t; q: port_t; victim: entry_t);
var e: 0..ENTRIES;
begin
  e := merge_target(d.page);
  if e = ENTRIES then
    e := victim;
    assert entry[e].waiters = 0 "reclaimed entry has a waiter";
    if !isundefined(entry[e].page) then
      if entry[e].page != d.page then fetched[entry[e].page] := false; endif;
    endif;
    entry[e].state := WAIT_ISSUE;
    entry[e].page := d.page;
    entry[e].owner := q;
  endif;
  entry[e].waiters := entry[e].waiters + 1;
  d.kind := WAITER;
  d.entry := e;
end;

-- ============================================================================
-- Queues
-- ============================================================================

procedure results_pop(q: port_t);
begin
  for i: 0..LOOKUP_SLOTS-1 do
    if i + 1 < port[q].result_count then port[q].results[i] := port[q].results[i + 1]; endif;
  end;
  port[q].result_count := port[q].result_count - 1;
  undefine port[q].results[port[q].result_count];
end;

procedure park_pop(q: port_t);
begin
  for i: 0..PARK-1 do
    if i + 1 < port[q].park_count then port[q].park[i] := port[q].park[i + 1]; endif;
  end;
  port[q].park_count := port[q].park_count - 1;
  undefine port[q].park[port[q].park_count];
end;

procedure list_pop(q: port_t);
begin
  for i: 0..QUOTA-1 do
    if i + 1 < port[q].list_count then port[q].list[i] := port[q].list[i + 1]; endif;
  end;
  port[q].list_count := port[q].list_count - 1;
  undefine port[q].list[port[q].list_count];
end;

-- Position counts the older posted requests of the stream not yet in the
-- output FIFO.
procedure fifo_push(q: port_t; posted: boolean; position: position_t);
begin
  assert port[q].fifo_count < LOOKUP_SLOTS + 1 "output FIFO overflow";
  port[q].fifo_count := port[q].fifo_count + 1;
  if !posted then return; endif;
  assert position = 0 "posted response out of order";
  for i: 0..LOOKUP_SLOTS-1 do
    if i < port[q].result_count then
      if port[q].results[i].posted then
        port[q].results[i].position := port[q].results[i].position - 1;
      endif;
    endif;
  end;
  for i: 0..PARK-1 do
    if i < port[q].park_count then
      if port[q].park[i].posted then
        port[q].park[i].position := port[q].park[i].position - 1;
      endif;
    endif;
  end;
  for i: 0..QUOTA-1 do
    if i < port[q].list_count then
      if port[q].list[i].posted then
        port[q].list[i].position := port[q].list[i].position - 1;
      endif;
    endif;
  end;
end;

-- ============================================================================
-- Decisions taken from the state at the start of the clock
-- ============================================================================

function request_code(code: 0..INPUT_CODES-1; q: port_t): 0..PORT_CODES-1;
begin
  if q = 0 then return code % PORT_CODES; endif;
  return code / PORT_CODES;
end;

function replayable(q: port_t): boolean;
begin
  if port[q].list_count = 0 then return false; endif;
  if !replay_slot_free(q) then return false; endif;
  switch port[q].list[0].kind
  case RESULT:
    return true;
  case WAITER:
    return entry[port[q].list[0].entry].state = DONE;
  else
    return false;
  endswitch;
end;

-- What the in-order stage does with the head of the result queue:
-- 0 holds, 1 responds, 2 parks. A posted hit parks behind a parked posted
-- miss and waits while any posted descriptor is parked. At the quota, or
-- without a park buffer credit, a result that needs a descriptor waits.
function in_order_action(q: port_t): 0..2;
var head: item_t;
begin
  if port[q].result_count = 0 then return 0; endif;
  head := port[q].results[0];
  if head.hit & !head.posted then return 1; endif;
  if head.hit & port[q].posted_missed = 0 then
    if port[q].posted_parked = 0 then return 1; endif;
    return 0;
  endif;
  if descriptors_held(q) < QUOTA & port[q].park_count < PARK then return 2; endif;
  return 0;
end;

-- A miss behind a deferred miss of its stream is deferred too.
function engine_allocates(q: port_t): boolean;
begin
  if port[q].park_count > 0 then
    if port[q].park[0].hit | port[q].deferred > 0 then return false; endif;
    return merge_target(port[q].park[0].page) = ENTRIES & can_allocate(q);
  endif;
  if port[q].list_count = 0 then return false; endif;
  if port[q].list[0].kind != DEFERRED then return false; endif;
  return merge_target(port[q].list[0].page) = ENTRIES & can_allocate(q);
end;

function retry_possible(q: port_t): boolean;
begin
  if port[q].list_count = 0 then return false; endif;
  if port[q].list[0].kind != DEFERRED then return false; endif;
  return merge_target(port[q].list[0].page) != ENTRIES | can_allocate(q);
end;

function parks_waiting(): boolean;
begin
  return exists q: port_t do port[q].park_count > 0 endexists;
end;

-- ============================================================================
-- Clock
-- ============================================================================

ruleset code: 0..INPUT_CODES-1; completion: 0..ENTRIES; victim: entry_t;
        replay_port: port_t; engine_port: port_t do
  rule "clock"
    -- a completion only for a request outstanding
    (completion = ENTRIES | entry[completion].state = WAIT_CPL) &

    -- the replay engine takes one replayable head
    (replayable(replay_port) | (replay_port = 0 & !exists q: port_t do replayable(q) endexists)) &

    -- the miss engine takes one park, else lets one deferred head retry
    (port[engine_port].park_count > 0 |
     (!parks_waiting() &
      (retry_possible(engine_port) |
       (engine_port = 0 & !exists q: port_t do retry_possible(q) endexists)))) &

    -- the victim only varies where a miss allocates
    (engine_allocates(engine_port) -> allocatable(engine_port, victim)) &
    (!engine_allocates(engine_port) -> victim = 0)
  ==>
  var action:   array [port_t] of 0..2;
      replays:  boolean;
      retry:    boolean;
      issue:    array [port_t] of boolean;
      ready:    array [port_t] of boolean;
      req_page: array [port_t] of page_t;
      req_post: array [port_t] of boolean;
      ats:      0..ENTRIES;
      head:     item_t;
      d:        descriptor_t;
      c:        0..PORT_CODES-1;
  begin
    -- inputs and decisions
    replays := replayable(replay_port);
    retry := port[engine_port].park_count = 0 & retry_possible(engine_port);
    for q: port_t do
      action[q] := in_order_action(q);
      c := request_code(code, q);
      ready[q] := c % 2 = 1;
      issue[q] := c / 2 != 0 & fill_state = FILL_IDLE & slots_used(q) < LOOKUP_SLOTS;
      if issue[q] then
        req_page[q] := (c / 2 - 1) % PAGES;
        req_post[q] := (c / 2 - 1) / PAGES = 1;
      else
        undefine req_page[q];
        undefine req_post[q];
      endif;
    end;
    ats := ENTRIES;
    for e: entry_t do
      if ats = ENTRIES & entry[e].state = WAIT_ISSUE then ats := e; endif;
    end;

    -- miss engine
    if port[engine_port].park_count > 0 then
      head := port[engine_port].park[0];
      park_pop(engine_port);
      d.page := head.page;
      d.posted := head.posted;
      d.position := head.position;
      undefine d.entry;
      if head.hit then
        d.kind := RESULT;
      elsif port[engine_port].deferred = 0 &
            (merge_target(head.page) != ENTRIES | allocatable(engine_port, victim)) then
        take_entry(d, engine_port, victim);
      else
        d.kind := DEFERRED;
        port[engine_port].deferred := port[engine_port].deferred + 1;
      endif;
      port[engine_port].list[port[engine_port].list_count] := d;
      port[engine_port].list_count := port[engine_port].list_count + 1;
    elsif retry then
      d := port[engine_port].list[0];
      take_entry(d, engine_port, victim);
      port[engine_port].list[0] := d;
      port[engine_port].deferred := port[engine_port].deferred - 1;
    endif;

    -- replay engine
    if replays then
      d := port[replay_port].list[0];
      list_pop(replay_port);
      fifo_push(replay_port, d.posted, d.position);
      if d.posted then
        port[replay_port].posted_parked := port[replay_port].posted_parked - 1;
        if d.kind = WAITER then
          port[replay_port].posted_missed := port[replay_port].posted_missed - 1;
        endif;
      endif;
      if d.kind = WAITER then
        entry[d.entry].waiters := entry[d.entry].waiters - 1;
      endif;
    endif;

    -- in-order stage, issue and output
    for q: port_t do
      if action[q] != 0 then
        head := port[q].results[0];
        results_pop(q);
        if action[q] = 1 then
          fifo_push(q, head.posted, head.position);
        else
          port[q].park[port[q].park_count] := head;
          port[q].park_count := port[q].park_count + 1;
          if head.posted then
            port[q].posted_parked := port[q].posted_parked + 1;
            if !head.hit then
              port[q].posted_missed := port[q].posted_missed + 1;
            endif;
          endif;
        endif;
      endif;
      if issue[q] then
        head.page := req_page[q];
        head.posted := req_post[q];
        head.hit := present[req_page[q]];
        if req_post[q] then
          head.position := posted_outstanding(q);
        else
          head.position := 0;
        endif;
        port[q].results[port[q].result_count] := head;
        port[q].result_count := port[q].result_count + 1;
      endif;
      if ready[q] & port[q].fifo_count > 0 then
        port[q].fifo_count := port[q].fifo_count - 1;
      endif;
    end;

    -- ATS request
    if ats != ENTRIES then
      assert !fetched[entry[ats].page] "second ATS request for a page whose entry was not reclaimed";
      entry[ats].state := WAIT_CPL;
    endif;

    -- fill read and write slots, then the completion
    if fill_state = FILL_WRITE then
      present[fill_page] := true;
      fill_state := FILL_IDLE;
      undefine fill_page;
    elsif fill_state = FILL_READ then
      fill_state := FILL_WRITE;
    else
      for p: page_t do
        if fill_state = FILL_IDLE & fill_req[p] then
          fill_state := FILL_READ;
          fill_page := p;
          fill_req[p] := false;
        endif;
      end;
    endif;
    if completion != ENTRIES then
      entry[completion].state := DONE;
      fetched[entry[completion].page] := true;
      if !present[entry[completion].page] then
        fill_req[entry[completion].page] := true;
      endif;
    endif;

    -- entries freed without reclaim
    for e: entry_t do
      if entry[e].state = DONE & entry[e].waiters = 0 then
        if FAULT = 1 | (FAULT = 2 & !filling(entry[e].page) & !miss_in_flight(entry[e].page)) then
          entry[e].state := FREE;
          undefine entry[e].owner;
        endif;
      endif;
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for q: port_t do
    undefine port[q].results;
    port[q].result_count := 0;
    undefine port[q].park;
    port[q].park_count := 0;
    undefine port[q].list;
    port[q].list_count := 0;
    port[q].fifo_count := 0;
    port[q].posted_parked := 0;
    port[q].posted_missed := 0;
    port[q].deferred := 0;
  end;
  for e: entry_t do
    entry[e].state := FREE;
    undefine entry[e].page;
    undefine entry[e].owner;
    entry[e].waiters := 0;
  end;
  for p: page_t do
    present[p] := false;
    fill_req[p] := false;
    fetched[p] := false;
  end;
  fill_state := FILL_IDLE;
  undefine fill_page;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function count_waiters(e: entry_t): waiters_t;
var n: waiters_t;
begin
  n := 0;
  for q: port_t do
    for i: 0..QUOTA-1 do
      if i < port[q].list_count then
        if port[q].list[i].kind = WAITER then
          if port[q].list[i].entry = e then n := n + 1; endif;
        endif;
      endif;
    end;
  end;
  return n;
end;

function count_parked(q: port_t; misses_only: boolean): 0..PARK+QUOTA;
var n: 0..PARK+QUOTA;
begin
  n := 0;
  for i: 0..PARK-1 do
    if i < port[q].park_count then
      if port[q].park[i].posted & (!misses_only | !port[q].park[i].hit) then n := n + 1; endif;
    endif;
  end;
  for i: 0..QUOTA-1 do
    if i < port[q].list_count then
      if port[q].list[i].posted & (!misses_only | port[q].list[i].kind != RESULT) then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function count_deferred(q: port_t): 0..QUOTA;
var n: 0..QUOTA;
begin
  n := 0;
  for i: 0..QUOTA-1 do
    if i < port[q].list_count then
      if port[q].list[i].kind = DEFERRED then n := n + 1; endif;
    endif;
  end;
  return n;
end;

invariant "counts follow the park buffer and list"
  forall q: port_t do
    port[q].posted_parked = count_parked(q, false) &
    port[q].posted_missed = count_parked(q, true) &
    port[q].deferred = count_deferred(q)
  endforall &
  forall e: entry_t do entry[e].waiters = count_waiters(e) endforall;

invariant "waiter holds an allocated entry of its page"
  forall q: port_t do forall i: 0..QUOTA-1 do
    i < port[q].list_count ->
      (port[q].list[i].kind = WAITER ->
        entry[port[q].list[i].entry].state != FREE &
        entry[port[q].list[i].entry].page = port[q].list[i].page)
  endforall endforall;

invariant "entry waiting for a translation has a waiter"
  forall e: entry_t do
    entry[e].state = WAIT_ISSUE | entry[e].state = WAIT_CPL -> entry[e].waiters > 0
  endforall;

invariant "one entry per page"
  forall e: entry_t do forall f: entry_t do
    e != f & entry[e].state != FREE & entry[f].state != FREE -> entry[e].page != entry[f].page
  endforall endforall;

invariant "port descriptor quota"
  forall q: port_t do descriptors_held(q) <= QUOTA endforall;

liveness "every request is answered"
  forall q: port_t do
    port[q].result_count = 0 & port[q].park_count = 0 &
    port[q].list_count = 0 & port[q].fifo_count = 0
  endforall;
