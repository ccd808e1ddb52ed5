.. ============================================================================
.. protocol_models.rst  Murphi models of the miss and invalidation protocol
.. ============================================================================

=================================
johnstone_iotlb protocol models
=================================

1 Models
========

Two Murphi models check the protocol by which a missed lookup is parked,
merged onto a tracker entry, fetched over ATS, replayed and invalidated. The
message model (``model/murphi/messages.m``) follows the messages between the
port, the tracker, the miss queue and the host, and treats every message that
a state does not expect as an error. The pipeline model
(``model/murphi/pipeline.m``) steps the port's in-order stage, park buffer,
miss engine, tracker, replay engine and output slots one clock at a time, with
only the stalls and bypasses of the specification. Both are checked
exhaustively by rumur at the sizes below, which are the smallest at which
requests meet on an entry, a descriptor list and an output slot.

The sizes of each model are given below next to those of the block.

=========================  ========  ========  ================================
Size                       messages  pipeline  Block
=========================  ========  ========  ================================
ports                      1         1         4
streams per port           1         1         32
functions                  1         1         64
pages                      2         2         2^36 per function
banks                      2         1         8
tracker entries            2         2         ``TRACKER_ENTRIES`` (32)
entries in use per port    2         1         ``TRACKER_ENTRIES`` / 2
descriptors per port       3         3         32
park buffer entries        none      2         2
lookup output slots        1         2         8
replay-only output slots   1         1         1
=========================  ========  ========  ================================

The allocation choice (which free or retained entry is taken) is a rule
parameter in both models, so every allocation policy that takes a free entry
before a retained one is covered. Entry numbers and pages are scalarsets in
the message model, so rumur reduces states that differ only by a renaming.

2 Message model
===============

2.1 Contents
------------

A request of the one stream names one of two pages and is posted or not. The
bank is read when the request issues, and the result then waits in the
pipeline until the in-order stage takes it, so a lookup that missed can reach
the tracker after the completion of its page. The in-order stage follows the
park rules of the specification: a posted hit parks behind a parked posted
miss, waits while any posted descriptor is parked, and every result that needs
a descriptor waits at the quota. The miss engine merges, allocates or defers,
and a miss behind a deferred miss of its stream is deferred. The list replays
strictly from its head, and a deferred head retries there.

The host answers every ATS request at once, either with the page's current
translation or with an error, and the completion stays on the channel until a
rule delivers it. Completions of different ids arrive in any order. The fill is
written with the completion. An invalidation names one page or both. Its
acceptance marks the tracker entries of the range stale as the specification
states, the sweep clears the range in one step and sets the epoch mark of
every response computed so far, and the completion waits for the stale
entries' old completions and for every marked response.

Ghost variables carry what the checks need: every copy of a translation has an
age (current, or old once the host has remapped its page for an invalidation),
and every posted request counts the older posted requests that have not yet
entered the output FIFO.

2.2 Checks
----------

The checks of the message model are listed below.

=============================================================  =================
Check                                                          Kind
=============================================================  =================
second ATS request outstanding with one id                     ownership
completion for an entry that is not waiting for one            ownership
reclaimed entry has a waiter, or a request outstanding         ownership
waiter holds an allocated entry of its page                    ownership
entry waiting for a translation has a waiter                   ownership
one open entry per page                                        ownership
completion on the channel only for an entry waiting for it     ownership
response uses another page's translation                       data
response uses a translation removed by a completed             data
invalidation
translation removed by the invalidation is still in use when   data
its completion is sent
posted response out of order                                   order
output FIFO overflow                                           order
no rule enabled in a state (rumur stuck deadlock detection)    deadlock
every request is answered (liveness)                           deadlock
every invalidation completes (liveness)                        deadlock
=============================================================  =================

A liveness property in rumur holds when a state that satisfies it can be
reached from every reachable state. "Every request is answered" is satisfied
by a state with no request in the pipeline, the miss queue or the output FIFO.

3 Pipeline model
================

3.1 Contents
------------

One rule is one clock. Its parameters are the inputs of that clock: the DMA
request (none, or page and posted flag), ``dmaP_rsp_ready``, the completion
(none, or any entry waiting for one) and the allocation choice. Every decision
is taken from the state at the start of the clock, as registers would take it,
and the clock applies them in the order miss engine, replay engine, in-order
stage, issue, output, ATS request, fill and completion.

* The port issues a lookup when the lookups in flight plus the output FIFO
  entries are fewer than the lookup slots, and not in a fill slot of the
  bank. The bank is read in the issue clock, and the result enters the result
  queue.
* The in-order stage answers, holds or parks the head of the result queue by
  the park rules. Parking needs a park buffer credit and a descriptor within
  the quota, which counts the park buffer as well as the list. Parking gives
  the output slot back.
* The miss engine takes one park a clock. In a clock without a park, one
  deferred list head retries its merge or allocation.
* The replay engine sends one ready head a clock to the output FIFO when the
  port has a free slot counting the replay-only slot. A lookup result and a
  replay may both enter the FIFO in one clock.
* One entry in WAIT_ISSUE sends its ATS request a clock, from the clock after
  its allocation. A completion makes the entry DONE and requests a fill, which
  takes a read slot and then a write slot of the bank.
* A DONE entry without waiters and without a fill pending is retained. It
  takes merges, does not count against the port's entries in use, and may be
  reclaimed by an allocation when no entry is free.

The counts of the in-order stage (posted descriptors parked, posted misses
parked) and the waiter count of every entry are registers of the model, as
they are of the RTL, and an invariant holds them to the contents of the park
buffer and the list.

3.2 Checks
----------

The checks of the pipeline model are listed below.

=============================================================  =================
Check                                                          Kind
=============================================================  =================
second ATS request for a page whose entry was not reclaimed    ownership
reclaimed entry has a waiter                                   ownership
waiter holds an allocated entry of its page                    ownership
entry waiting for a translation has a waiter                   ownership
one entry per page                                             ownership
counts follow the park buffer and list                         ownership
port descriptor quota                                          ownership
posted response out of order                                   order
output FIFO overflow                                           order
every request is answered (liveness)                           deadlock
=============================================================  =================

The duplicate check uses a ghost flag per page. It is set when the page's
translation arrives and cleared only when the entry that held it is taken for
another page, so a second ATS request for a page is an error unless its entry
was reclaimed.

4 Runs
======

The models are run by ``make -C model/murphi``, which needs the rumur package
and nothing else. It writes the generated C, the verifiers and the logs to
``build/murphi``, compiles each verifier with ``cc -O2 -mcx16 -pthread``,
generates it with ``rumur --threads 4 --deadlock-detection stuck``, runs it
with a limit of 300 s, and fails on any error, a time-out, or a log without
rumur's "No error found." line. The results of the run that was last made are
given below.

============  ===========  =============  ========  ============  ==========
Model         States       Rules fired    Time      Peak memory   Result
============  ===========  =============  ========  ============  ==========
messages      4,492,843    16,413,411     70.8 s    248 MB        no error
pipeline      73,841       864,130        12.9 s    6 MB          no error
============  ===========  =============  ========  ============  ==========

Neither model found a counterexample against the rules of section 5. The
rules were settled with the fault variants of section 6 and by the
counterexamples listed there.

5 Rules decided in the models
=============================

The models had to fix the rules below where the specification left a choice
open. Each is a rule of the specification and a testbench case.

1. An entry marked stale while it waits for its completion stays out of the
   merge compare until it is freed or reclaimed, also after its old completion
   has arrived and it has requested the page again. A later miss of the page
   allocates a second entry. So during and after an invalidation a page can
   have one open entry and one closed entry, and two ATS requests for the page
   can be outstanding. Counterexample M6 shows why the closed entry must not
   reopen.
2. An entry that took an error completion takes no merges. When a stale mark
   sends it back to WAIT_ISSUE for its waiters, it stays out of the merge
   compare until it is freed (counterexample M7).
3. The epoch mark of the invalidation covers every response computed before
   the sweep ended, also a result that the in-order stage holds at the quota
   or behind parked posted requests. A fixed pipeline drain does not cover it
   (counterexample M5).
4. Whether a list head is ready is read from its entry's state. A stale mark
   on a DONE entry therefore withdraws the ready state of all its waiters when
   the invalidation is accepted.
5. Replaying the last waiter of an entry makes it reclaimable from the next
   clock, and a merge in the clock of the completion is ready from the next
   clock.
6. A retained entry does not count against its port's entries in use, and it
   is reclaimed only once its fill is written.
7. A deferred head retries in a clock in which the miss engine takes no park.
8. The parked counts of the in-order stage and the port's descriptor quota
   count a descriptor from the clock in which it enters the park buffer.
9. Lookups and replays share one count of reserved plus occupied output
   entries. A lookup issues while it is below 8, a replay enters while it is
   below 9.

6 Fault variants and counterexamples
====================================

``make -C model/murphi faults`` runs every line of ``model/murphi/faults.txt``.
A line sets the model constant ``FAULT`` (and sizes, where given) in a copy of
the model under ``build/murphi``, and the verifier must then stop with the
named error. A variant that passes, times out or stops with another error
fails the target. The variants and the errors of the run that was last made
are given below.

=====================  ========================================  ================================  ===========
Variant                Rule replaced                             Error                             States
=====================  ========================================  ================================  ===========
messages_stale         only entries waiting for a completion     removed translation still in use  469
                       are marked stale (R6)
messages_deferred      a miss behind a deferred miss may merge   deadlock                          3,544,099
                       or allocate (R4)
messages_epoch         the completion does not wait for          removed translation still in use  6,359
                       responses computed before the sweep
messages_replay_slot   no replay-only output slot (R14)          deadlock                          13,144
messages_held          the completion waits for the pipeline     removed translation still in use  38,364
                       but not for held results
messages_reopen        a stale entry takes merges again after    one open entry per page           742
                       its old completion
messages_error_open    an entry that took an error takes         one open entry per page           806
                       merges again after a stale mark
pipeline_free          an entry is freed when its last waiter    second ATS request for a page     11,469
                       is replayed (R1 before its fix)
pipeline_hold          an entry is held until the lookups that   second ATS request for a page     52,156
                       read the bank before its fill reach the
                       miss engine, then freed (R13)
pipeline_hold_small    as pipeline_hold, with 1 entry and a      every request is answered         7,771
                       quota of 2
pipeline_replay_slot   no replay-only output slot (R14)          every request is answered         113,869
=====================  ========================================  ================================  ===========

The verifier runs with four threads, so the trace it reports and the state
count at which it stops vary from run to run. Each trace is kept in
``build/murphi/fault_NAME.log``. The counterexamples are given below as
testbench cases. Each expects the block to drain, to answer every request
once, and to send no ATS request other than those named.

M1 (messages_stale).
   A non-posted miss to page P allocates an entry, and a posted request to P
   misses behind it. The completion arrives. Before the waiters are replayed,
   an invalidation of P is accepted. The waiters must not be answered from the
   old translation after the invalidation completion. A new ATS request for P
   is expected.

M2 (messages_deferred).
   Every entry the port may use is busy, so a miss to page A is deferred. A
   later miss of the same stream to page B, whose entry exists, must be
   deferred too. If it merged, it would hold its entry behind the deferred
   miss while the deferred miss waits for that entry. Expect both to be
   answered once the entries complete.

M3 (messages_epoch).
   A replay puts a response from page P into the output FIFO while
   ``dmaP_rsp_ready`` is low. An invalidation of P is accepted and swept. The
   invalidation completion must follow the departure of that response.

M4 (messages_replay_slot).
   Posted and non-posted misses to P fill the port's descriptor quota. A
   posted hit to P arrives, must park behind the parked posted misses, and is
   held because no descriptor is free, so it holds the lookup output slots.
   After the completion the head must still be replayed through the
   replay-only slot, freeing a descriptor for the held hit.

M5 (messages_held).
   Misses fill the descriptor quota and a posted hit to P is held in the
   in-order stage. An invalidation of P is accepted and swept while the hit is
   held. The invalidation completion must follow the hit's response.

M6 (messages_reopen).
   Misses to P merge onto an entry that has sent its ATS request. An
   invalidation of P marks it stale, and a later miss to P allocates a second
   entry. When the old completion arrives, the first entry requests P again.
   A further miss to P must merge onto exactly one entry (the second), and
   each entry's waiters are answered from its own completion.

M7 (messages_error_open).
   A miss to P gets an error completion and a later miss to P allocates a
   second entry while the first still has its waiter. An invalidation of P
   sends the first entry back to request P again. A further miss to P must
   merge onto exactly one entry.

P1 (pipeline_free).
   Two misses to P merge onto one entry. The completion arrives, and a third
   lookup of P reads the bank in the clock before the fill is written and
   misses. Both waiters are replayed before the third miss reaches the
   tracker. The third miss must be answered without a second ATS request for
   P.

P2 (pipeline_hold).
   With one entry in use allowed for the port, a miss to P allocates and a
   miss to Q is deferred. A lookup of P reads the bank before P's fill,
   reaches the tracker behind the deferred miss and is deferred too. After Q
   is served, the late lookup of P must merge onto P's retained entry, with
   no second ATS request for P unless that entry was reclaimed for Q.

P3 (pipeline_hold_small).
   A miss to P allocates the only entry the port may use. Misses to Q are
   deferred and fill the quota, and a lookup of P that read the bank before
   P's fill is held at the quota. The block must not wait for that lookup
   before giving the entry to the deferred head, which is the failing case of
   finding R13.

P4 (pipeline_replay_slot).
   A miss to P is answered and P is cached. A posted miss to Q, a posted miss
   to P (merged onto P's retained entry) and a posted hit to P fill the quota,
   and two further lookups are held at the quota, reserving both lookup output
   slots. The completion for Q must still be
   replayed through the replay-only slot, which is the failing case of
   finding R14.

Three errors of the models themselves were found and fixed while they were
written, and none of them is a rule of the design: a posted position counted
down below zero when a request entered the output FIFO, the first version of
pipeline_hold freed an entry before its fill was written, and
pipeline_replay_slot first lost the retained entries as well as the
replay-only slot.

7 Left out
==========

The message model leaves out more than one port, stream or function, the
governor (an ATS request may be sent at any time, which stands for any cap and
token delay), class masks, bank ways and evictions, the statuses CROSS, PERM
and DISABLED, the fill's separate read and write slots (it is written with the
completion) and the sweep's set-by-set progress (it is one step). It has no
reset, so a completion for an entry that is not waiting for one is an error,
whereas the block drops it after a reset. A trial run of an earlier revision
with two lookup output
slots explored 44.6 million states in 224 s and was stopped at the 300 s
limit, so the model runs with one lookup slot.

The pipeline model leaves out invalidation and stale marking, error
completions, the governor, the input queue and bank arbitration, and the
length of the hit pipeline (the bank is read in the issue clock). It has one
bank, so one fill is in progress at a time. A trial of an earlier revision
with two ports (two entries, one in use per port, a quota of 2, one park
buffer entry and one lookup slot per port) explored about 690,000 states in
300 s and was stopped at the limit, so the meeting of two ports on one entry
and the replay engine skipping a port without a free slot are left to the
testbench.
