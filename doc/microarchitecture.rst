.. ============================================================================
.. microarchitecture.rst  Core units, pipelines and protocol rules
.. ============================================================================

=====================================
johnstone_iotlb microarchitecture
=====================================

1 Design
========

The core of johnstone_iotlb is a fixed-latency lookup pipeline wrapped
around eight translation banks, and a miss engine at the centre of the block
that holds everything that does not hit. Each DMA port queues its requests,
broadcasts the head to every bank and every other port, and wins its bank by a
rotating priority that every port and every bank computes from the same
registered inputs. A lookup that wins returns to its port exactly four clocks
later. The port then answers it, or parks it with the miss engine, which
fetches the translation over ATS and replays the parked requests of each
{port, stream} in order.

The port names, field layouts, registers and ordering rules seen from outside
are specified in doc/interface.rst. This document describes how the RTL meets
them. Every unit is one module in rtl/, named below.

2 Units
=======

The units and their contents are listed below.

==========================  =====  ============================================
Module                      Count  Contents
==========================  =====  ============================================
``iotlb_port``              4      input queue (head register and three
                                   entries), grant logic, result queue (6),
                                   in-order stage with per-stream parked
                                   counts, park buffer (2), output FIFO (8 + 1)
``iotlb_req_xbar``          1      head and bank-vector broadcast,
                                   read-modify-write slot scheduler and slot
                                   broadcast
``iotlb_bank``              8      input registers, winner select, tag and data
                                   SRAMs, compare and permission stage, fill
                                   and sweep modify stage
``iotlb_rsp_xbar``          1      bank results to ports, one-hot by port
``iotlb_tracker``           1      ``TRACKER_ENTRIES`` entries, merge compare,
                                   allocation, ATS request issue, completion
                                   intake, fill selection, stale marking
``iotlb_miss_queue``        1      128 descriptors in two register files,
                                   stream lists, free list, replay and retry
                                   engine, replay credits
``iotlb_governor``          1      configuration SRAM, token buckets, class
                                   masks, counters, register decode
``iotlb_inval``             1      invalidation intake, sweep sequencing,
                                   epoch, completion
``iotlb_axi_regs``          1      AXI4-Lite slave and transfer into the core
                                   clock
``iotlb_gated_register``    many   data register behind an
                                   ``iotlb_clock_gate``
``iotlb_round_robin``       4      rotating-priority arbiter
``iotlb_priority``          many   lowest set bit by a two-level prefix
``iotlb_popcount``          6      set bits counted by an adder tree
``iotlb_decoder``           many   predecoded one-hot decoder
==========================  =====  ============================================

3 Interfaces between units
==========================

The signal groups that connect the units are given below. A group marked
registered leaves its source from flip-flops, so every long wire of the block
starts at a flop and, apart from the port-to-port broadcast, ends at one. The
replay and credit signals are registered again where they enter the port,
because the miss engine sits at the centre of the block and the ports along
its south edge.

======================================  ==========  ==================  ===========
Group                                   From        To                  Registered
======================================  ==========  ==================  ===========
``head_vector``, ``head_lookup``        port        ports, banks        yes
``slot_busy``, ``slot_*``               req_xbar    ports, banks        yes
``result``                              bank        port                yes
``park_valid``, ``park_data``           port        miss_queue          yes
``park_taken``                          miss_queue  port                yes
``replay``                              miss_queue  port                both ends
``credit_want``, ``credit_return``      miss_queue  port                both ends
``credit_grant``                        port        miss_queue          yes
``m1_*``, ``m2_*``                      miss_queue  tracker, governor   yes
``m2_blocked``                          miss_queue  tracker             yes
``m2_kind``, ``m2_entry``               tracker     miss_queue          at M3
``m2_config``                           governor    tracker             SRAM output
``token_*``, ``consume_*``              tracker     governor            yes
``fill_*``                              tracker     req_xbar            yes
``replay_release``, ``info_*``          miss_queue  tracker             R1
``sweep``, ``sweep_*``                  inval       req_xbar, banks     yes
``mark``                                inval       tracker             yes
``epoch``                               inval       ports, miss_queue   yes
``reg_req``, ``reg_rsp``                axi_regs    governor            yes
======================================  ==========  ==================  ===========

4 Hit pipeline
==============

4.1 Stages
----------

The table below follows one request that hits. Cycle 0 is the cycle in which
``dmaP_req_valid`` and ``dmaP_req_ready`` are both high.

=====  =======================================================================
Cycle  Action
=====  =======================================================================
0      request written into the head register, or into the queue behind it
1      head broadcast, every port computes the grant, the winner pops its head
       and writes its result queue entry, every bank registers every port's
       request at its input
2      bank selects the same winner from its registered copies, SRAM address,
       chip enable and write enable sampled at the end of the cycle
3      tag and data rows read, registered beside the macros
4      way compare, function compare, permission check, result registered
5      result crosses the return crossbar into the port's result queue entry
6      in-order stage answers or parks, response written into the output FIFO
7      ``dmaP_rsp_valid`` is high, driven from the output FIFO head
=====  =======================================================================

A lookup that loses its bank stays at the head and competes again in the next
clock. No stage stalls once a lookup has won, so a result always arrives at its
port four clocks after the grant, and at most one result reaches a port in any
clock.

4.2 Grant
---------

Each port keeps a free-running two-bit count (``priority_count``) and each bank
keeps a copy that resets one step behind, so the bank's copy in cycle 2 equals
the ports' count in cycle 1. Port ``p`` ranks ``(p - count) mod 4``, and the
lowest rank among the ports that request a bank wins it. A slot of the
read-modify-write scheduler takes the bank ahead of every port. A port
requests only when its head is valid and ``issue_ok`` is set, and it drives
its one-hot bank vector gated with that condition, so the vectors seen by the
other ports and by the banks already exclude a port that may not issue.

4.3 Crossing a 4 KB boundary
----------------------------

A request whose bytes cross a 4 KB boundary still takes a bank slot, so that
its result returns in order with the others. The port computes the crossing
when the request is issued and answers ``CROSS`` without using the lookup
result.

5 Port
======

5.1 Input queue
---------------

The head register holds the head request with its one-hot bank vector. The
next head is preselected as the oldest stored entry, or the incoming request
when the store is empty, so a pop only switches the head register's input.
``dmaP_req_ready`` is a registered flag that is set while fewer than 4 requests
are held, and it is low while the core is in reset or initializing.

5.2 Output slots and replay credits
-----------------------------------

The port counts in ``slots_used`` the output FIFO entries that are occupied,
the lookups issued and not yet resolved, and the replay credits it has granted.
The rules below keep the FIFO from overflowing while a replay can always enter.

=============================  =================================================
Event                          Rule
=============================  =================================================
lookup issue                   allowed while ``slots_used`` is below 8 and
                               fewer than 6 lookups are unresolved
credit grant                   allowed while ``slots_used`` plus an issue in the
                               same clock is at most 8, the miss queue asks for
                               credit and fewer than 2 credits are out or held;
                               while a lookup may issue, only with no credit
                               out or held and fewer than 7 slots used; since
                               ``issue_ok`` implies fewer than 8 slots, this is
                               decided without the issue of the same clock
parked lookup                  gives its slot back
direct answer                  moves its slot from in flight to occupied
replay arrival                 moves a credit to the hold
replay move                    moves a held replay to occupied
response transfer              frees an occupied slot
credit return                  frees the slot held by an unused credit
=============================  =================================================

Lookups therefore hold at most 8 slots and a replay can always take the ninth.
``issue_ok`` is registered and counts a lookup that may issue in the current
clock as issued, because whether it issues depends on the heads of the other
ports. A lookup that loses its bank then costs one clock of issue when the
port is near full.
Six unresolved lookups cover the four clocks from grant to result and the
in-order stage, so a port that is not held issues one lookup a clock.
The miss queue asks for credit (``credit_want``) only while it has a ready
list head for the port, and gives unused credits back when it has none, so
credits hold no output slot in normal hit traffic. The port registers
``credit_want``, ``credit_return`` and the replay on arrival. A returned credit
therefore frees its slot one clock later, and a replay reaches the hold one
clock later, which only delays the port. The hold has two entries, one per
credit, with the stream decoded on arrival. A held replay moves into the
output FIFO in a clock without a direct answer, or behind the direct answer
once it has waited 7 clocks (``hold_age``), so with ``dmaP_rsp_ready`` high a
direct answer finds the FIFO empty but for the entry presented. ``slots_used``
and ``pending_count`` count a pop one clock late through ``popped``, so the
pop decided from the other ports' heads reaches none of their registers.
``head_request``, a flop of its own, drives the port's bank request, and the
head register sits behind a clock gate enabled by ``load_head``.

5.3 In-order stage
------------------

The in-order stage resolves result queue entries out of order. For every
stream it keeps ``parked_posted`` (posted requests parked and not yet
replayed) and ``parked_miss`` (posted misses parked and not yet replayed).
Each entry records at load the entries issued before it and, if posted, the
posted entries of its stream among them (``posted_ahead``). A posted entry
resolves only after those, and every other entry may pass. An arriving bank
result with no older posted entry of its stream is always the next
candidate, otherwise the oldest ready entry that is not waiting on its
stream and not seen held (``held_seen``) is taken. The stage acts on the
candidate as follows.

=========================  ========================================  ==========
Entry                      Condition                                 Action
=========================  ========================================  ==========
miss                       any                                       park
posted hit or fault        ``parked_miss`` of its stream is nonzero  park with
                                                                     its
                                                                     response
posted hit or fault        ``parked_miss`` is zero,                  hold
                           ``parked_posted`` is nonzero and only
                           posted requests of its stream wait
posted hit or fault        ``parked_miss`` is zero,                  park with
                           ``parked_posted`` is nonzero and another  its
                           request waits                             response
posted hit or fault        both counts are zero                      answer
non-posted hit or fault    any                                       answer
=========================  ========================================  ==========

A park also needs a free park buffer slot and a port quota below 32
descriptors (``quota_count``), and the entry is held until both are available.
A held candidate is marked and passed over until a count of its stream
returns to zero, and held candidates are looked at again after every issue,
so a hold turns into a park when other work arrives. The candidate's slot,
its stream, posted, crosses_page, hit and allowed bits, and ``current_match``
(the entries of its stream, from the pair marks ``same_stream`` written at
load) are registers loaded one clock ahead. The rest of the entry and its bank
result are read through the slot. Every entry keeps the nonzero flags of its
stream's counts, which change in the clock of the park or the move. The
counts take the change one clock later from one-hot registers, and a read in
between adds the pending change. Counts are raised when the park leaves the
in-order stage and lowered when the replay moves from the hold into the
output FIFO, so a direct posted answer always enters the FIFO after every
replay of its stream.

5.4 Park buffer
---------------

The park buffer has two slots written alternately. The miss queue reads them
alternately too, keeps its own read pointer per port and returns a registered
``park_taken`` pulse, so each slot is freed one clock after it is taken and
the port needs no combinational acknowledge. Because the ports lie up to half
the block's length from the miss engine, the miss queue registers the slot
under its read pointer before arbitration. A slot taken at the last edge is
still valid at the port in the current clock, so its copy is not loaded as
valid then. A port can park two requests in three clocks, and the miss engine
takes one park or retry a clock over all ports.

6 Miss engine
=============

6.1 Pipeline
------------

The miss queue and the tracker form one pipeline that takes one park or one
retry a clock. The stages are listed below.

=====  =====================  ==================================================
Stage  Unit                   Action
=====  =====================  ==================================================
M0     miss_queue             take one registered park slot (round robin over
                              ports) or the high half of a descriptor read for
                              a retry
M1     tracker, governor      merge compare of {function, vpn} against every
                              entry, waiting and port counts, allocation
                              candidate, configuration row read
M2     tracker, miss_queue    merge, allocate, defer or answer ``DISABLED``;
                              descriptor created, list appended
M3     miss_queue             kind and tracker entry of the descriptor written
=====  =====================  ==================================================

The merge compare ends in a register (``match_vector``), so it has a whole
clock. The list compare of the operation is also made in M1 and registered
(``same_list``, ``blocked_seen``), with the descriptor created in the same
clock added by bypass. The decision of M2 reaches the 128 descriptors only
through the M3 registers. Until its M3 write a new descriptor is not
``settled``, so it is neither replayed nor retried, and a deferred decision
still in M3 is added by bypass to the deferred check of the next miss. The decision in M2 corrects for the operation one stage ahead of it:
a miss with the same key as the previous one merges onto the entry that one
allocated, an entry allocated in the previous clock is removed from the match,
and the counts are raised by that allocation.

6.2 Tracker entry states
------------------------

Each entry holds its key, the governor row copies (cap, burst, interval,
class, enable), the translation, the number of waiting descriptors
(``waiters``), the port that allocated it (``owner``) and the number of its
waiters from that port (``owner_waiters``). The states and their transitions
are given below.

=============  ===========================================  ====================
State          Leaves on                                    Next state
=============  ===========================================  ====================
FREE           allocation                                   WAIT_ISSUE
WAIT_ISSUE     ATS request transferred on ``ats_req``       WAIT_CPL
WAIT_ISSUE     enable copy clear                            DONE (disabled)
WAIT_CPL       completion                                   DONE
WAIT_CPL       completion while marked stale                WAIT_ISSUE, or FREE
                                                            without waiters
DONE           stale mark                                   WAIT_ISSUE, or FREE
                                                            without waiters
DONE           last waiter replayed after an error or a     FREE
               disabled answer
WAIT_ISSUE     withdrawn at its commit check                FREE, two clocks
                                                            later
DONE           preempted                                    FREE, two clocks
                                                            later
=============  ===========================================  ====================

A DONE entry with a translation, no waiters and no fill pending is retained.
It still matches in the merge compare, so a late miss to its page is ready at
once, and it counts as free for allocation. Allocation takes a FREE entry
first and reclaims a retained one otherwise. A stale mark on a WAIT_CPL entry
sets ``stale``, which takes the entry out of the merge compare until its old
completion arrives. A WAIT_ISSUE entry has sent nothing and is not marked.

A withdrawn or preempted entry is dropped. The drop sets ``dropping`` at the
next edge, which clears ``joinable``, takes the entry out of the issue
arbiter and hides it from ``entry_done``, and registers ``drop_valid`` and
``drop_entry`` for the miss queue. In the clock after the drop the miss queue
turns every settled WAITER descriptor of the entry into a DEFERRED one, and a
descriptor of the entry still in M3 is written DEFERRED there. The entry is
freed at the same edge. A merge can be decided onto the entry only up to the
clock of the drop, and its descriptor is in M3 in the next one, so no waiter
is left behind.

6.3 Allocation
--------------

A miss allocates when it finds no entry to merge onto and the four conditions
below hold in M2.

* A FREE or retained entry is available.
* The function has fewer entries in WAIT_ISSUE or WAIT_CPL than the ``cap`` of
  its configuration row.
* The function has fewer WAIT_ISSUE entries that are not queued than the
  row's ``burst`` while its ``bucket_full`` is set, and fewer than its
  ``token_floor`` otherwise.
* The port owns fewer than ``TRACKER_ENTRIES / 8`` entries in use, or fewer
  than ``TRACKER_ENTRIES / 2`` while no other port is ``starved``.

The waiting and unqueued counts are popcounts formed in M1 and registered, and
the allocation of the previous clock is added in M2. ``bucket_full`` and
``token_floor`` are read from the governor in M1 by function number and
registered, so they meet the SRAM row in one compare. The waiting and
unqueued counts are formed over each half of the entries and registered
apart, and M2 adds the halves. The per-port counts are popcounts of
``in_use`` and ``owner``, registered every clock. A DONE entry with waiters
and no ``owner_waiters`` (``foreign``) is left out of them. M1 selects
them by the miss's port, adds the allocation of two clocks before, and
registers the port rule's verdict with and without the allocation of the
clock just before, which M2 picks by ``previous_alloc``. Whether an entry
can take a merge is a flag of its own (``joinable``), written wherever its
state, stale, error or disabled bits change, and the allocation of the last
clock is kept as a one-hot mask, so the M2 decision starts from flops. A
refusal for want of a token while ``token_floor`` is below 3 raises
``token_refused`` (section 6.4). A refusal for want of a FREE or retained
entry alone (``short``, output ``m2_short``) is registered with the kind in
M3 and written into the descriptor's ``wants_entry`` flag at its settle, and
every later decision on the descriptor writes the flag again. The miss queue
registers for each port whether a settled descriptor with the flag heads one
of its lists (``entry_wait``), which the tracker sees from the third clock
after the refusal, and the refusal itself marks its port for the two clocks
between (``short_recent``). A port is ``starved`` while it is below its
reserve and marked, and ``pressure`` is set while any port is marked, each
registered, so both end within four clocks of the decision or removal that
ends the wait. Otherwise the miss is deferred. A miss of a stream that already has a
deferred descriptor is deferred without trying, and a miss of a function whose
``enable`` bit is clear is answered ``DISABLED`` without an entry.

The allocation candidate is searched in M1 among the FREE and retained entries
other than the candidate already offered. When the search finds none, the
offered candidate is kept until it is allocated, so the last free entry is
offered in every clock and a retry cannot keep arriving in a clock without
one.

6.4 ATS request issue and tokens
--------------------------------

Issue is a four-stage pipeline. I0 picks by round robin a WAIT_ISSUE entry
that is not queued or dropping, with the function and row copy muxed by the
upper and the lower grant of the arbiter in parallel. An entry can be picked
in every clock and so be in every stage at once, and the commit looks at the
entry's state again. An entry whose commit holds its token is left out of
I0, because a check started then would commit three clocks later, the first
clock in which its function may issue again. I1 matches the function against the entries in WAIT_CPL
or queued and reads the token bucket, I2 counts the matches, takes the
bucket's debt, compares the count with the cap copy and the debt with its
limit and forms the value that the bucket will take, and I3 commits the
request into a two-entry queue that drives ``ats_req``, provided that the
queue holds no request of the function. A check that follows an issue of the
same function within two clocks is repeated, because it saw the count and the
bucket from before that issue. I2 also compares the debt with the limit 16
clocks ahead (``token_soon``). An entry that reaches I3 without a token due in
16 clocks (``token_soon`` low) or at its cap withdraws and is dropped
(section 6.2). A check older than an issue of its function saw more tokens
and a lower count than there are, so it never withdraws an entry that could
send. A check older than a row write can withdraw an entry that the new row
would keep, and its misses allocate again when they retry.

A DONE entry that holds waiters and has no fill pending is ``held``. At each
tick of the 128-clock age period a held entry is marked ``quiet``, and a
quiet entry still held at the next tick wants preemption. A replay of one of
its waiters clears both marks. While ``pressure`` is set, the lowest entry
that wants preemption is dropped in a clock without a withdrawal.

A committed entry stays in WAIT_ISSUE with ``queued`` set and enters WAIT_CPL
in the clock of its transfer. The stale mark is applied two clocks after the
invalidation's acceptance and leaves out the entry transferred in the clock
after the acceptance (``sent_previous``), which was not outstanding then. A
completion taken in the clock of its request's transfer is dropped. A row
write's response waits for the hold that covers the checks in the pipeline,
for the bucket reset and for ``row_queued``, a registered compare of the two
queue slots with the written function.

The governor keeps one bucket per function in flip-flops. For a function with
a nonzero interval the bucket holds the time at which it will be full again.
A token is available while that time lies at most ``(burst - 1) * interval``
clocks ahead, and an issue moves it ``interval`` clocks later, starting from
now when it lies in the past. This gives exactly the behaviour of a token count
that starts at ``burst`` and gains one token every ``interval`` clocks while
below ``burst``. A background sweep visits one function a clock and pulls a
time that lies in the past up to now, so the 18-bit difference never wraps.
For an interval of 0 the bucket counts the tokens used. One bucket is written
a clock: an issue first, then the reset that follows a row write, then the
sweep. The sweep reads a bucket and decides in one clock and writes it in the
next, and reads it again when that clock has an issue or a reset. The governor
keeps the time one clock ahead and one clock behind in registers of their own,
so no debt needs two adders in series. The limit is kept as two partial
products, over bits 2:0 and 4:3 of burst - 1, because the whole product does
not fit in one clock, and I2 adds both products and the time and subtracts
the bucket in one 18-bit sum whose top bit shows a debt above the limit. The
writer of a clock without an issue is chosen from flops, and the issue strobe
selects last. ``FUNC_STAT`` reads the bucket through the sweep's multiplexer,
loads the debt with its sign in a flag of its own, and computes the token
count by repeated subtraction.

For allocation the governor keeps ``bucket_full`` and a five-bit
``token_floor`` for every function. ``bucket_full`` is set at reset, by a row
write's bucket reset and by the sweep when it pulls a bucket up to now. An
issue clears it and sets the floor to burst - 1 from a full bucket, or lowers
the floor by one. A clock later the floor is raised to the tokens that the new
bucket shows, up to 3, by comparing the debt (or the used count) with the
limit less 0, 1 and 2 intervals in the same one-sum form, and each function
compares the result with its own floor. A row write clears both from its SRAM
write until its bucket reset. The floor stage compares with the time 16 clocks
ahead (``now_lead``), so the floor counts the tokens due in that time. After ``token_refused`` the governor keeps that
miss's row, forms its limit on the row write's multiplier, reads the bucket
through the sweep's multiplexer and raises the floor in the same way, unless
the row is written meanwhile. The refresh read, the multiplier's select and
the match of a commit with the written function are registered a clock
ahead, so the sweep multiplexer and the floor stage start from flops.
``bucket_full`` never exceeds the bucket, and ``token_floor`` never exceeds
the tokens that the bucket will hold 16 clocks later.

6.5 Completion intake
---------------------

``ats_cpl_ready`` is high whenever the core is out of reset and initialized.
A completion is registered and then applied to the entry named by its id. Only
an entry in WAIT_CPL accepts it, so a completion for any other id changes
nothing. Issued and waiting counts are computed from the entry states, never
kept as counters, so no count can wrap. A good completion sets the entry's
``fill_pending``.

6.6 Descriptors and lists
-------------------------

A descriptor holds the request fields in two register files of 64 bits (tag,
offset, stream, port, posted, miss, status in the low half, and {function,
vpn} or the carried ppn in the high half). The high half also holds the list
number {port, stream} in bits 48 to 42, so a retry reads the high half alone. Its kind, tracker entry, list,
epoch, next pointer and head and tail flags are flip-flops. The kinds are
listed below.

==========  ===================================================================
Kind        Ready for replay
==========  ===================================================================
RESPONSE    at once; carries the response of a parked hit or fault
WAITER      when its tracker entry is DONE
DEFERRED    never; retries its merge or allocation when it is the list head
DISABLED    at once; answers ``DISABLED``
==========  ===================================================================

Each {port, stream} has one list. A list is found by comparing the list number
of every descriptor with the one in M2, so there are no per-list registers.
Every parked descriptor is appended at the tail, and only list heads are
replayed, so a list replays strictly in its append order.

6.7 Replay and retry
--------------------

The replay engine chooses one ready list head a clock by round robin among
the heads whose port has a replay credit that no other choice holds, and
reads it (R0) in the next clock. The choice works on readiness registered one
clock earlier (``ready_seen``) and is held as a one-hot vector
(``chosen_onehot``), so no index is decoded on the way. Each group of
descriptors registers only its one-hot pick, and the pick's index and list
port are formed from it beside the group arbiter. A picked descriptor stays
in use until it is chosen, and the pick is replaced in the clock in which it
is chosen, so its list cannot change while it is the pick. A choice holds one
credit of its port, which the replay spends. Whether a port has a credit
that no choice holds is a register (``credit_free``), loaded with the same
compare on the next credit count and the next choice, so the pick arbiters
start from flops. An entry leaves DONE only by a
stale mark or a drop, so a choice is dropped, and its credit is free again,
while ``mark_valid`` is high and in the clock after it, and while
``drop_valid`` is high. The read frees the
descriptor and promotes its successor to head. In R1 the waiter is released
from its tracker entry and the response is composed from the descriptor and
the entry, which no mark can have changed since R0. The response reaches the
port one clock later and its hold one clock after that (section 5.2). In M3
the tracker's kind and entry are registered every clock, and a response
descriptor takes the RESPONSE kind after the register.

A deferred head retries by reading the high half of its descriptor into M0
in place of a park. The search works on the deferred heads registered one
clock earlier (``deferred_seen``), leaves out every head whose retry is in
flight (``retry_busy``, from its read until its M3 write), and takes the
lowest head above the registered candidate (``retry_mask``) with one 128-bit
priority encoder. A search that finds nothing above opens the mask, so the
next one starts from descriptor 0. The candidate is held in
``retry_candidate`` and ``retry_index``. Retries can follow each other every
clock, and several can be in flight together. A replay reads the low half,
and the high half only for a RESPONSE descriptor, so a retry and a WAITER or
DISABLED replay share a clock, and a retry and a RESPONSE replay take turns. A
park that a retry kept out of M0 holds retries off for the next clock, so
parks and retries share M0 evenly. While a register access waits for the configuration SRAM (``config_wait``, a flop of
the governor), neither a park nor a retry enters M0, so M1 leaves the SRAM a
clock within two clocks. A retry that succeeds turns the descriptor into a
WAITER or DISABLED descriptor in place.

7 Read-modify-write slots
=========================

The SRAMs have no write mask, so fills and sweeps read the set, modify one way
in the bank and write both ways back. The slot scheduler in ``iotlb_req_xbar``
runs one read-modify-write per bank at a time and announces both slots on the
slot broadcast, so no port wins the bank in those clocks. The sequence for a
read slot registered in clock ``a`` is given below.

=======  ======================================================================
Clock    Action
=======  ======================================================================
a        read slot registered by the scheduler, ports lose bank ``b``
a+1      bank reads the set
a+2      rows registered beside the macros
a+3      modified rows registered in the bank, write slot registered by the
         scheduler
a+4      rows written, or nothing when the fill found its page present or the
         sweep found nothing to clear, next read slot may be registered
=======  ======================================================================

The tracker picks a pending fill by round robin, registers its class and
bank in the next clock, looks up the class mask in the clock after, and
offers the fill to the scheduler from registers three clocks after the pick.
The pending bit is checked again in each of these clocks, so a stale mark in
between cancels the fill. A bank's ``rmw_idle`` is raised in phase 0 without
a sweep, and in phase 1 of a sweep's slot when the turn is the fill's, three
clocks before that bank's next phase 0. An offer that is not accepted is
dropped and picked again. A fill writes an allowed way of the function's class mask, an empty
allowed way first and otherwise the way named by the bank's round-robin bit. A sweep clears
every way of the function whose page lies in the invalidation range. When a
fill and a sweep both wait for a bank they take turns.

8 Invalidation
==============

``iotlb_inval`` handles one invalidation at a time in the steps below.

=========  ====================================================================
Step       Action
=========  ====================================================================
accept     request registered; ``ats_inv_ready`` falls
load       range registered as function, base vpn and mask
mark       every allocated tracker entry of the function in range is marked in
           one clock, and a pending fill of a marked entry is cancelled
sweep      every bank steps through the sets of the range, one read-modify-write
           per set, alternating with fills
settle     8 clocks, so the last sweep write has reached the SRAM
epoch      the epoch bit is toggled
drain      waits until no entry is stale and no response of the old epoch is
           held anywhere, but at least 4 clocks
complete   ``ats_icpl_valid`` is high until ``ats_icpl_ready``
=========  ====================================================================

Every response carries the epoch at which it was computed. A lookup takes the
epoch when it is issued, a replayed response keeps the epoch of its lookup and
a replay of a waiter takes the epoch when it is read. Result queue entries,
park slots, output FIFO entries, descriptors carrying a response and the
pipeline registers of the miss engine report whether they hold a response of
the old epoch, so the completion waits exactly for the responses computed
before the sweep ended. A fill in progress at acceptance holds its bank until
its write is done, so the sweep of that bank starts after it and clears it.

9 Governor and registers
========================

The configuration SRAM has one port. Initialization writes rows 0 to 63, M1
reads the row of every miss in the clock it needs it, and register accesses
use the other clocks, which ``config_wait`` makes within two clocks
(section 6.7). ``iotlb_governor`` takes one access from
``iotlb_axi_regs`` at a time and keeps one more waiting. ``FUNC_CFG`` reads
wait for a free SRAM clock. A ``FUNC_CFG`` write waits for a free clock,
writes the row, then in the next clock updates the copies in every tracker
entry of the function. It answers at least 6 clocks later, after any check
already in the issue pipeline has passed and after the function's bucket has
been reset. If a request of the function is then still in the request queue
(``row_queued``), the governor answers the access and goes on with the next
one, but sets ``reg_write_held`` until the queue holds no request of the
function. ``write_function`` keeps the written function from the start of
the write for that compare. ``iotlb_axi_regs`` samples ``reg_write_held`` at
the same ``clk_axi`` edges as the reply (``held_reply``) and, for a write
reply that comes with the hold, keeps the write response back
(``write_release_wait``) until the hold ends, or answers SLVERR if the core
goes down first. Meanwhile its write channel stays closed and its read
channel and the core side take other accesses. ``FUNC_STAT`` reads the row
for burst and interval and takes up to 32 clocks to compute the tokens.
``CLASS_MASK`` writes take effect in the clock of the write. The hit, miss
and ATS counters register their events first and add them in two 16-bit
halves, with the carry of the low half registered. A read adds a carry still
in flight, so it returns the exact count of the events registered.

10 Reset and initialization
===========================

``rst_n`` and ``rst_axi_n`` pass ``iotlb_reset_sync`` instances. Every other
flip-flop that needs a reset value resets synchronously from the synchronized
reset. The synchronized core reset is registered once more for each port, each
bank, the crossbars, the tracker, the miss queue, the governor, the
invalidation unit and the control logic, and these copies are kept apart
through synthesis, so no single flop drives the synchronous resets along the
whole block. Data registers behind a clock gate have no reset, since a valid bit held
elsewhere qualifies them. After the core reset falls an initialization count
runs for 256 clocks. In clock ``n`` every bank writes zero tag and data rows to
set ``n``, and in clocks 0 to 63 the governor writes the reset row of function
``n``. The DMA and ATS ready and valid outputs stay low until the count ends,
and the ``rst_n`` pin also masks them directly, so they are low from the clock
in which the pin falls.

11 Clock gating and test
========================

Wide registers that hold their value are built as ``iotlb_gated_register``,
whose ``iotlb_clock_gate`` takes ``scan_en`` as its test enable. They are the
port's queue entries, result queue entries, park slots and output FIFO
entries, the bank's read, row, result, fill and modify registers, the tracker
entries' key, configuration and translation, the miss queue's descriptor
fields and pipeline registers, and the governor's buckets. A gate opens on a
signal that is known early in the clock. Where the final decision comes late,
the gate opens for every free entry that may be written and the data is
qualified by a valid bit, so the gate does not lengthen a critical path. The
bank input registers load every clock without a gate, because their valid bits
arrive at the end of the crossbar wires. ``scan_out`` is tied low and
``scan_in`` is unused until the chains are stitched.

12 Review items and design rules
================================

The table below states where each review item of doc/design_review.rst is
handled in the RTL.

=====  ========================================================================
Item   Realisation
=====  ========================================================================
R1     A merge onto a DONE entry is ready at once, and a DONE entry is retained
       with its translation after its last waiter, so a lookup that read the
       bank before the fill merges without a second ATS request. A fill skips
       a page already present (``iotlb_tracker`` ``retained``, ``iotlb_bank``
       ``fill_present``).
R2     Fills and sweeps are read-modify-writes over a read and a write slot,
       one per bank at a time (``iotlb_req_xbar`` ``phase``, ``iotlb_bank``
       ``modify_register``).
R3     ``parked_miss`` and ``parked_posted`` per stream send a posted stream
       back to the direct path once its parked misses are replayed; the port
       quota is 32 (``iotlb_port``).
R4     Allocation obeys the cap and the per-port entry limit, misses that cannot
       allocate are deferred with every later miss of their stream, and a
       deferred head retries (``iotlb_tracker`` ``alloc_ok``,
       ``iotlb_miss_queue`` ``m2_blocked``).
R5     M1 reads the configuration row in every clock that needs it, and the
       buckets live in flip-flops with their full time (``iotlb_governor``).
R6     Every allocated entry in range is marked, DONE entries included
       (``iotlb_tracker`` ``mark_hit``).
R7     A completion for an entry that is not in WAIT_CPL is dropped, and counts
       are derived from entry states (``iotlb_tracker``). Resetting the host
       side together with ``rst_n`` is an integration requirement.
R8     Per-port quotas of 32 descriptors and ``TRACKER_ENTRIES / 2`` entries, a
       parked lookup gives its output slot back, and replays need a credit of
       their port (``iotlb_port``, ``iotlb_miss_queue``).
R9     The AXI reset cancels the core-side access in ``iotlb_axi_regs``. The
       governor keeps a request that arrives while it is busy.
R10    One-hot bank vectors, a preselected next head and bank input registers
       keep the long wires between flops; the hit latency is 7 for every bank
       (``iotlb_port``, ``iotlb_bank``).
R11    Clock tree item, handled in the implementation flow.
=====  ========================================================================

The design rules below were settled on top of those items. Each is stated with
the logic that implements it.

=================================  ============================================
Rule                               Realisation
=================================  ============================================
entry life cycle and retention     section 6.2; no entry waits for a lookup to
                                   reach the miss engine
stale marking                      section 6.2 and ``mark_hit`` in
                                   ``iotlb_tracker``
one read-modify-write per bank     section 7
ninth output entry for replays     section 5.2
row write before its response      section 9, ``update_valid`` in
                                   ``iotlb_governor``
core reset during an AXI access    answered with SLVERR by ``iotlb_axi_regs``
                                   unless the core answered it first
in-order counts                    section 5.3
invalidation completion            section 8, epoch bits
status codes and ``DISABLED``      ``iotlb_pkg`` status constants, section 6.3
token buckets                      section 6.4
reset and initialization           section 10
=================================  ============================================

13 Assertions
=============

The RTL contains immediate assertions, enabled one clock after reset falls,
for the invariants below. Yosys reads them as ``$check`` cells, so synthesis
reads the sources with ``--ignore-assertions``.

==================  ============================================================
Module              Invariant
==================  ============================================================
iotlb_port          no input queue, result queue or output FIFO overflow, no
                    output slot count above 9, replays only with a credit, no
                    quota wrap, ``park_taken`` only for a full slot
iotlb_rsp_xbar      at most one bank result per port per clock
iotlb_bank          one winner at most, no page in both ways, no slot during
                    initialization
iotlb_tracker       no ATS queue overflow, no waiter count wrap, releases only
                    from DONE entries, allocation only of free or retained
                    entries, no allocation in the clock of a row update, only
                    queued WAIT_ISSUE entries transferred, never two requests
                    of one function in the ATS queue, no withdrawal in the
                    clock of an issue, no allocation of an entry being
                    freed, no second drop of a dropping entry
iotlb_governor      a bucket marked full lies in the past or has no token used
johnstone_iotlb     ``mark_valid`` exactly two clocks after an invalidation's
                    acceptance
iotlb_miss_queue    a free descriptor for every park, replays only of used
                    descriptors, no credit overflow, no retry of a head whose
                    retry is in flight or that is not deferred, no drop of a
                    descriptor being settled
==================  ============================================================

14 Limits of the present RTL
============================

The points below are known and deliberate.

* The allocation counts are taken in M1 and corrected only for the previous
  allocation, so a stale mark in the same clock can let one more entry of a
  function allocate than its cap. The cap on outstanding ATS requests is
  exact, since it is checked at issue.
* Deferred descriptors behind a deferred head retry one at a time, so a stream
  that has deferred misses waits one ATS round trip for each of them.
* A function sends at most one ATS request every third clock, because a check
  within two clocks behind an issue of the same function is repeated.
* A miss directly behind a deferred retry of its stream, while that retry is
  in M2 or M3, is deferred even if the retry succeeds.
* The port rule counts an entry against the port that allocated it while
  that port has waiters on it. A merge passes no port rule, so a port's
  waiters merged onto other ports' entries, or onto retained entries, keep
  them in use without counting against any port. A port that stops draining
  holds such entries until they are preempted.
* A dropped entry keeps no translation, and its misses request it again. A
  port that stops draining while other misses wait for an entry therefore
  makes a new ATS request for each entry that its waiters hold every 128 to
  256 clocks.
* A deferred miss that was refused for want of an entry waits for one only
  once it heads its list, since only heads retry. Until then it keeps no
  reserve for its port and sets no ``pressure``, and the entries that the
  waiters ahead of it hold are not preempted for it.
* The waiters of a dropped entry become deferred in place. A waiter of
  another entry behind one of them in the same list then waits behind a
  deferred descriptor and holds its entry until that entry is preempted in
  turn. A park in M2 in the clock after a drop, behind a waiter of the
  dropped entry still in M3, can join such a list the same way.
* Freed entries go to the first starved port whose miss retries. The
  ``starved`` flag ranks starved ports only above the ports that are not.
* The token floor is a lower bound of the tokens due within 16 clocks, so a
  miss can be deferred while a token is due. It allocates on a later retry,
  once an issue or a refused allocation has raised the floor.
* A replay that has waited 7 clocks in a port's hold enters the output FIFO
  behind that clock's direct answer, so after 7 or more direct answers in a
  row with a replay waiting, the next direct answers leave one clock late
  until a clock without one. The bench does not check latency in that case.
* A ``FUNC_CFG`` write response waits for the function's committed request to
  transfer, so a host that holds ``ats_req_ready`` low also holds that write
  and every write after it. Reads are taken and answered meanwhile.
* A miss of a function whose ``enable`` bit is clear is answered ``DISABLED``
  even when an entry for its page exists, and entries of such a function that
  have not yet sent their request answer ``DISABLED``.
* The ``rst_n`` pin reaches the DMA and ATS handshake outputs through one gate,
  which the constraints must treat as an asynchronous path.
* The wide arbiters (``iotlb_priority``, ``iotlb_round_robin``) are written
  as two-level prefix networks of logarithmic depth. Technology mapping that
  recovers area without a realistic delay model can fold them into long gate
  chains, so synthesis must be delay driven for the 128-wide replay arbiter.
