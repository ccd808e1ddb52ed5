-- ============================================================================
-- messages.m  Message model of translation, merge and invalidation
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  PAGES:        2;
  ENTRIES:      2;
  DESCRIPTORS:  3;
  LOOKUP_SLOTS: 1;

  -- A nonzero FAULT replaces one rule by the weaker rule listed, so that the
  -- checks below can be seen to fail.
  --   1  invalidation marks only entries waiting for a completion stale
  --   2  a miss behind a deferred miss of its stream may merge or allocate
  --   3  invalidation completion does not wait for early responses
  --   4  no output slot reserved for replays
  --   5  invalidation completion waits for the pipeline to drain, but not
  --      for a result that the in-order stage holds
  --   6  an entry marked stale takes merges again once its old completion
  --      has arrived
  --   7  an entry that took an error takes merges again when a stale mark
  --      sends it back to wait for issue
  FAULT:        0;

type
  page_t:     scalarset(PAGES);
  entry_t:    scalarset(ENTRIES);
  position_t: 0..LOOKUP_SLOTS+DESCRIPTORS;

  -- ghost age of a translation copy, OLD once the host has remapped its page
  age_t: enum {CURRENT, OLD};

  copy_t: record
    page: page_t;
    age:  age_t;
  end;

  -- lookup result between the bank read and the in-order stage
  result_t: record
    page:     page_t;
    posted:   boolean;
    position: position_t;
    hit:      boolean;
    data:     copy_t;
    early:    boolean;
  end;

  -- A response is checked as it enters the output FIFO, which keeps its
  -- order, so a FIFO entry holds only what the invalidation needs.
  response_t: record
    page:       page_t;
    translated: boolean;
    old:        boolean;
    early:      boolean;
  end;

  kind_t: enum {WAITER, DEFERRED, RESULT};

  descriptor_t: record
    page:     page_t;
    posted:   boolean;
    position: position_t;
    kind:     kind_t;
    entry:    entry_t;
    data:     copy_t;
    early:    boolean;
  end;

  entry_state_t: enum {FREE, WAIT_ISSUE, WAIT_CPL, DONE};

  entry_rec_t: record
    state:   entry_state_t;
    page:    page_t;
    closed:  boolean;
    discard: boolean;
    fault:   boolean;
    data:    copy_t;
  end;

  -- The host answers at once, so a request is outstanding for as long as its
  -- completion is on the channel. Completions of different ids pass each
  -- other freely.
  completion_t: record
    valid: boolean;
    fault: boolean;
    data:  copy_t;
  end;

  inval_state_t: enum {INV_IDLE, INV_ACCEPTED, INV_SWEPT};

-- ============================================================================
-- State
-- ============================================================================

var
  pipe:       array [0..LOOKUP_SLOTS-1] of result_t;
  pipe_count: 0..LOOKUP_SLOTS;
  fifo:       array [0..LOOKUP_SLOTS] of response_t;
  fifo_count: 0..LOOKUP_SLOTS+1;
  list:       array [0..DESCRIPTORS-1] of descriptor_t;
  list_count: 0..DESCRIPTORS;
  entry:      array [entry_t] of entry_rec_t;
  channel:    array [entry_t] of completion_t;
  present:    array [page_t] of boolean;
  bank:       array [page_t] of copy_t;
  inval:      inval_state_t;
  in_range:   array [page_t] of boolean;

-- ============================================================================
-- Counts
-- ============================================================================

function posted_outstanding(): position_t;
var n: position_t;
begin
  n := 0;
  for i: 0..LOOKUP_SLOTS-1 do
    if i < pipe_count then
      if pipe[i].posted then n := n + 1; endif;
    endif;
  end;
  for i: 0..DESCRIPTORS-1 do
    if i < list_count then
      if list[i].posted then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function parked_posted(): 0..DESCRIPTORS;
var n: 0..DESCRIPTORS;
begin
  n := 0;
  for i: 0..DESCRIPTORS-1 do
    if i < list_count then
      if list[i].posted then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function parked_posted_misses(): 0..DESCRIPTORS;
var n: 0..DESCRIPTORS;
begin
  n := 0;
  for i: 0..DESCRIPTORS-1 do
    if i < list_count then
      if list[i].posted & list[i].kind != RESULT then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function waiters(e: entry_t): 0..DESCRIPTORS;
var n: 0..DESCRIPTORS;
begin
  n := 0;
  for i: 0..DESCRIPTORS-1 do
    if i < list_count then
      if list[i].kind = WAITER then
        if list[i].entry = e then n := n + 1; endif;
      endif;
    endif;
  end;
  return n;
end;

function deferred_ahead(limit: 0..DESCRIPTORS): boolean;
begin
  for i: 0..DESCRIPTORS-1 do
    if i < limit then
      if list[i].kind = DEFERRED then return true; endif;
    endif;
  end;
  return false;
end;

function early_responses(with_pipe: boolean): boolean;
begin
  for i: 0..LOOKUP_SLOTS-1 do
    if i < pipe_count & with_pipe then
      if pipe[i].hit then
        if pipe[i].early then return true; endif;
      endif;
    endif;
  end;
  for i: 0..LOOKUP_SLOTS do
    if i < fifo_count then
      if fifo[i].early then return true; endif;
    endif;
  end;
  for i: 0..DESCRIPTORS-1 do
    if i < list_count then
      if list[i].kind = RESULT then
        if list[i].early then return true; endif;
      endif;
    endif;
  end;
  return false;
end;

-- Lookups reserve an output slot at issue. One more slot is left for
-- replays, so a replay never waits for a held lookup.
function replay_slot_free(): boolean;
begin
  if FAULT = 4 then
    return pipe_count + fifo_count < LOOKUP_SLOTS;
  endif;
  return pipe_count + fifo_count < LOOKUP_SLOTS + 1;
end;

-- ============================================================================
-- Tracker
-- ============================================================================

-- An entry that took an error, or was marked stale while waiting for its
-- completion, takes no merges.
function is_open(e: entry_t; p: page_t): boolean;
begin
  if entry[e].state = FREE then return false; endif;
  if entry[e].state = DONE & entry[e].fault then return false; endif;
  return entry[e].page = p & !entry[e].closed;
end;

-- A retained entry has its translation and no waiter left. It still takes
-- merges, and allocation reclaims it when no entry is free.
function is_retained(e: entry_t): boolean;
begin
  if entry[e].state != DONE then return false; endif;
  return !entry[e].fault & waiters(e) = 0;
end;

function merges(p: page_t): boolean;
begin
  return exists e: entry_t do is_open(e, p) endexists;
end;

function any_free(): boolean;
begin
  return exists e: entry_t do entry[e].state = FREE endexists;
end;

-- The allocation choice is a rule parameter, so that every policy is
-- covered. It must be free if any entry is free, else retained.
function allocates(victim: entry_t): boolean;
begin
  if any_free() then return entry[victim].state = FREE; endif;
  return is_retained(victim);
end;

function resolves(i: 0..DESCRIPTORS-1; victim: entry_t): boolean;
begin
  if deferred_ahead(i) & FAULT != 2 then return false; endif;
  return merges(list[i].page) | allocates(victim);
end;

procedure clear_entry(e: entry_t);
begin
  entry[e].state := FREE;
  undefine entry[e].page;
  entry[e].closed := false;
  entry[e].discard := false;
  entry[e].fault := false;
  undefine entry[e].data;
end;

-- merge, allocate or defer the descriptor at list index i
procedure resolve(i: 0..DESCRIPTORS-1; victim: entry_t);
var p: page_t;
begin
  p := list[i].page;
  list[i].kind := DEFERRED;
  undefine list[i].entry;

  -- behind a deferred miss
  if deferred_ahead(i) & FAULT != 2 then return; endif;

  -- merge
  for e: entry_t do
    if is_open(e, p) then
      list[i].kind := WAITER;
      list[i].entry := e;
      return;
    endif;
  end;

  -- allocate, else reclaim
  if allocates(victim) then
    assert waiters(victim) = 0 "reclaimed entry has a waiter";
    assert !channel[victim].valid "reclaimed entry has a request outstanding";
    clear_entry(victim);
    entry[victim].state := WAIT_ISSUE;
    entry[victim].page := p;
    list[i].kind := WAITER;
    list[i].entry := victim;
  endif;
end;

-- ============================================================================
-- Queues
-- ============================================================================

procedure pipe_pop();
begin
  for i: 0..LOOKUP_SLOTS-1 do
    if i + 1 < pipe_count then pipe[i] := pipe[i + 1]; endif;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

procedure fifo_pop();
begin
  for i: 0..LOOKUP_SLOTS-1 do
    if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; endif;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure list_pop();
begin
  for i: 0..DESCRIPTORS-2 do
    if i + 1 < list_count then list[i] := list[i + 1]; endif;
  end;
  list_count := list_count - 1;
  undefine list[list_count];
end;

-- Position counts the older posted requests not yet in the output FIFO.
procedure advance_positions();
begin
  for i: 0..LOOKUP_SLOTS-1 do
    if i < pipe_count then
      if pipe[i].posted then pipe[i].position := pipe[i].position - 1; endif;
    endif;
  end;
  for i: 0..DESCRIPTORS-1 do
    if i < list_count then
      if list[i].posted then list[i].position := list[i].position - 1; endif;
    endif;
  end;
end;

procedure fifo_push(page: page_t; posted: boolean; position: position_t;
                    fault: boolean; data: copy_t; early: boolean);
begin
  assert fifo_count < LOOKUP_SLOTS + 1 "output FIFO overflow";
  if posted then
    assert position = 0 "posted response out of order";
  endif;
  fifo[fifo_count].page := page;
  fifo[fifo_count].translated := !fault;
  if fault then
    fifo[fifo_count].old := false;
  else
    assert data.page = page "response uses another page's translation";
    assert data.age = CURRENT | inval != INV_IDLE "response uses a translation removed by a completed invalidation";
    fifo[fifo_count].old := data.age = OLD;
  endif;
  fifo[fifo_count].early := early;
  fifo_count := fifo_count + 1;
  if posted then advance_positions(); endif;
end;

-- ============================================================================
-- Ghost bookkeeping
-- ============================================================================

procedure age_copy(var c: copy_t);
begin
  if in_range[c.page] then c.age := OLD; endif;
end;

-- The host has remapped the range before it sends the invalidation, so every
-- copy of a translation in range, in the block or on the completion channel,
-- is now old.
procedure age_all();
begin
  for p: page_t do
    if present[p] then age_copy(bank[p]); endif;
  end;
  for e: entry_t do
    if entry[e].state = DONE & !entry[e].fault then age_copy(entry[e].data); endif;
    if channel[e].valid & !channel[e].fault then age_copy(channel[e].data); endif;
  end;
  for i: 0..LOOKUP_SLOTS-1 do
    if i < pipe_count then
      if pipe[i].hit then age_copy(pipe[i].data); endif;
    endif;
  end;
  for i: 0..LOOKUP_SLOTS do
    if i < fifo_count then
      if fifo[i].translated & in_range[fifo[i].page] then fifo[i].old := true; endif;
    endif;
  end;
  for i: 0..DESCRIPTORS-1 do
    if i < list_count then
      if list[i].kind = RESULT then age_copy(list[i].data); endif;
    endif;
  end;
end;

-- Once the invalidation completion is sent no response may use an old
-- translation, so none may be left where a response can be made from it.
function old_copy_left(): boolean;
begin
  for p: page_t do
    if present[p] then
      if bank[p].age = OLD then return true; endif;
    endif;
  end;
  for e: entry_t do
    if entry[e].state = DONE & !entry[e].fault then
      if entry[e].data.age = OLD then return true; endif;
    endif;
    if channel[e].valid & !channel[e].fault & !entry[e].discard then
      if channel[e].data.age = OLD then return true; endif;
    endif;
  end;
  for i: 0..LOOKUP_SLOTS-1 do
    if i < pipe_count then
      if pipe[i].hit then
        if pipe[i].data.age = OLD then return true; endif;
      endif;
    endif;
  end;
  for i: 0..LOOKUP_SLOTS do
    if i < fifo_count then
      if fifo[i].old then return true; endif;
    endif;
  end;
  for i: 0..DESCRIPTORS-1 do
    if i < list_count then
      if list[i].kind = RESULT then
        if list[i].data.age = OLD then return true; endif;
      endif;
    endif;
  end;
  return false;
end;

-- ============================================================================
-- Rules: DMA port
-- ============================================================================

-- The bank is read at issue. The pipeline delays the result, so a lookup
-- that missed can reach the tracker after the completion of its page.
ruleset p: page_t; posted: boolean do
  rule "request issued"
    pipe_count + fifo_count < LOOKUP_SLOTS
  ==>
  begin
    pipe[pipe_count].page := p;
    pipe[pipe_count].posted := posted;
    if posted then
      pipe[pipe_count].position := posted_outstanding();
    else
      pipe[pipe_count].position := 0;
    endif;
    pipe[pipe_count].hit := present[p];
    if present[p] then
      pipe[pipe_count].data := bank[p];
    else
      undefine pipe[pipe_count].data;
    endif;
    pipe[pipe_count].early := false;
    pipe_count := pipe_count + 1;
  end;
end;

-- A posted hit parks behind a parked posted miss, and waits while any
-- posted descriptor is parked. A miss parks. At the quota both wait.
function head_advances(victim: entry_t): boolean;
begin
  if pipe_count = 0 then return false; endif;
  if !pipe[0].hit then
    if list_count = DESCRIPTORS then return false; endif;
    if deferred_ahead(list_count) & FAULT != 2 then return true; endif;
    if merges(pipe[0].page) then return true; endif;
    return allocates(victim) | !exists v: entry_t do allocates(v) endexists;
  endif;
  if !pipe[0].posted then return true; endif;
  if parked_posted_misses() > 0 then return list_count < DESCRIPTORS; endif;
  return parked_posted() = 0;
end;

ruleset victim: entry_t do
  rule "in-order stage"
    head_advances(victim)
  ==>
  var head: result_t;
  begin
    head := pipe[0];
    pipe_pop();
    if !head.hit | (head.posted & parked_posted_misses() > 0) then
      list[list_count].page := head.page;
      list[list_count].posted := head.posted;
      list[list_count].position := head.position;
      list_count := list_count + 1;
      if head.hit then
        list[list_count - 1].kind := RESULT;
        list[list_count - 1].data := head.data;
        list[list_count - 1].early := head.early;
      else
        resolve(list_count - 1, victim);
      endif;
    else
      fifo_push(head.page, head.posted, head.position, false, head.data, head.early);
    endif;
  end;
end;

rule "response leaves"
  fifo_count > 0
==>
begin
  fifo_pop();
end;

-- ============================================================================
-- Rules: miss queue and replay
-- ============================================================================

ruleset victim: entry_t do
  rule "deferred head retries"
    list_count > 0 & list[0].kind = DEFERRED & resolves(0, victim)
  ==>
  begin
    resolve(0, victim);
  end;
end;

rule "replay"
  list_count > 0 & replay_slot_free() &
  (list[0].kind = RESULT |
   (list[0].kind = WAITER & entry[list[0].entry].state = DONE))
==>
var head: descriptor_t;
begin
  head := list[0];
  list_pop();
  if head.kind = RESULT then
    fifo_push(head.page, head.posted, head.position, false, head.data, head.early);
  else
    assert entry[head.entry].page = head.page "waiter on another page's entry";
    fifo_push(head.page, head.posted, head.position, entry[head.entry].fault,
              entry[head.entry].data, false);

    -- an entry that took an error is not retained
    if waiters(head.entry) = 0 & entry[head.entry].fault then
      clear_entry(head.entry);
    endif;
  endif;
end;

-- ============================================================================
-- Rules: ATS requests and completions
-- ============================================================================

ruleset e: entry_t; failed: boolean do
  rule "ATS request sent"
    entry[e].state = WAIT_ISSUE
  ==>
  begin
    assert !channel[e].valid "second ATS request outstanding with one id";
    channel[e].valid := true;
    channel[e].fault := failed;
    if !failed then
      channel[e].data.page := entry[e].page;
      channel[e].data.age := CURRENT;
    endif;
    entry[e].state := WAIT_CPL;
  end;
end;

-- The fill is written with the completion. A lookup that read the bank
-- before it is still in the pipeline and reaches the tracker later.
ruleset e: entry_t do
  rule "completion arrives"
    channel[e].valid
  ==>
  var p: page_t;
  begin
    switch entry[e].state
    case WAIT_CPL:
      if entry[e].discard then
        entry[e].discard := false;
        if FAULT = 6 then entry[e].closed := false; endif;
        if waiters(e) = 0 then
          clear_entry(e);
        else
          entry[e].state := WAIT_ISSUE;
        endif;
      else
        p := entry[e].page;
        entry[e].state := DONE;
        entry[e].fault := channel[e].fault;
        if !channel[e].fault then
          assert channel[e].data.page = p "completion for another page";
          entry[e].data := channel[e].data;
          if !present[p] then
            present[p] := true;
            bank[p] := channel[e].data;
          endif;
        endif;
      endif;
    else
      error "completion for an entry that is not waiting for one";
    endswitch;
    channel[e].valid := false;
    undefine channel[e].fault;
    undefine channel[e].data;
  end;
end;

-- ============================================================================
-- Rules: invalidation
-- ============================================================================

ruleset p: page_t; whole: boolean do
  rule "invalidation accepted"
    inval = INV_IDLE
  ==>
  begin
    for q: page_t do
      in_range[q] := whole | q = p;
    end;
    age_all();

    -- mark stale
    for e: entry_t do
      if entry[e].state != FREE then
        if in_range[entry[e].page] then
          switch entry[e].state
          case WAIT_CPL:
            entry[e].closed := true;
            entry[e].discard := true;
          case DONE:
            if FAULT != 1 then
              if waiters(e) = 0 then
                clear_entry(e);
              else
                -- An entry that took an error was out of the merge compare,
                -- so another entry may hold the page now. It stays out.
                if entry[e].fault & FAULT != 7 then entry[e].closed := true; endif;
                entry[e].state := WAIT_ISSUE;
                entry[e].fault := false;
                undefine entry[e].data;
              endif;
            endif;
          else
          endswitch;
        endif;
      endif;
    end;
    inval := INV_ACCEPTED;
  end;
end;

rule "sweep"
  inval = INV_ACCEPTED
==>
begin
  for p: page_t do
    if in_range[p] then
      present[p] := false;
      undefine bank[p];
    endif;
  end;

  -- epoch of the responses computed so far
  if FAULT != 3 then
    for i: 0..LOOKUP_SLOTS-1 do
      if i < pipe_count then
        if pipe[i].hit then pipe[i].early := true; endif;
      endif;
    end;
    for i: 0..LOOKUP_SLOTS do
      if i < fifo_count then fifo[i].early := true; endif;
    end;
    for i: 0..DESCRIPTORS-1 do
      if i < list_count then
        if list[i].kind = RESULT then list[i].early := true; endif;
      endif;
    end;
  endif;
  inval := INV_SWEPT;
end;

rule "invalidation completion sent"
  inval = INV_SWEPT &
  !early_responses(FAULT != 5 | exists v: entry_t do head_advances(v) endexists) &
  forall e: entry_t do !entry[e].discard endforall
==>
begin
  assert !old_copy_left() "translation removed by the invalidation is still in use";
  inval := INV_IDLE;
  undefine in_range;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  undefine pipe;
  pipe_count := 0;
  undefine fifo;
  fifo_count := 0;
  undefine list;
  list_count := 0;
  for e: entry_t do
    clear_entry(e);
    channel[e].valid := false;
    undefine channel[e].fault;
    undefine channel[e].data;
  end;
  for p: page_t do
    present[p] := false;
    undefine bank[p];
  end;
  inval := INV_IDLE;
  undefine in_range;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "waiter holds an allocated entry of its page"
  forall i: 0..DESCRIPTORS-1 do
    i < list_count ->
      (list[i].kind = WAITER ->
        entry[list[i].entry].state != FREE & entry[list[i].entry].page = list[i].page)
  endforall;

invariant "entry waiting for a translation has a waiter"
  forall e: entry_t do
    entry[e].state = WAIT_ISSUE | entry[e].state = WAIT_CPL -> waiters(e) > 0
  endforall;

invariant "one open entry per page"
  forall e: entry_t do forall f: entry_t do forall p: page_t do
    e != f -> !(is_open(e, p) & is_open(f, p))
  endforall endforall endforall;

invariant "completion on the channel only for an entry waiting for it"
  forall e: entry_t do
    channel[e].valid -> entry[e].state = WAIT_CPL
  endforall;

liveness "every request is answered"
  pipe_count = 0 & fifo_count = 0 & list_count = 0;

liveness "every invalidation completes"
  inval = INV_IDLE;
