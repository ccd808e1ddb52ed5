.. ============================================================================
.. verification.rst  Testbench, reference model and directed cases
.. ============================================================================

============================
johnstone_iotlb verification
============================

1 Testbench
===========

The testbench ``iotlb_tb`` (``tb/iotlb_tb.sv``) holds one instance of
``johnstone_iotlb``, named ``dut``, with its default parameters. It plays the
four DMA engines, the host interface controller and the software on the
AXI4-Lite port, and it checks every transfer against the interface
specification. It was written from the interface specification and the review
findings, not from the RTL. It does not reach into the design, uses no DPI and
writes no file. The only files it reads are the directed cases in
``tests/cases/``.

1.1 Clocks and sampling
-----------------------

``clk`` has the period given by the last ``+period_ns`` argument (0.889 ns at
sign-off). ``clk_axi`` toggles on every rising edge of ``clk``, so it runs at
half the frequency with its rising edges aligned to those of ``clk``. DMA and
ATS inputs are driven, and outputs sampled, at each falling edge of ``clk``.
AXI inputs are driven, and outputs sampled, at the falling edge of ``clk``
that precedes each rising edge of ``clk_axi``. Clock numbers in the messages
count rising edges of ``clk``. Cycle 0 of a request is the cycle at whose end
valid and ready are both high, as in the interface specification, section 3.5.

1.2 Host page table
-------------------

The host answers every translation request from a fixed function of function,
page number and version, so the bench holds no table. The physical page is
computed as follows, in 64-bit arithmetic.

=========  ======================================================================
Step       Value
=========  ======================================================================
word       ``vpn + function * 2^36 + version * 2^42``
product    ``word * 0x9E3779B97F4A7C15`` modulo 2^64
mix        ``product XOR (product >> 29)``
ppn        ``mix[39:0]``
=========  ======================================================================

Every page has read and write permission, except where a directed case
overrides an entry (``pte``). In the random runs the permissions vary by page.
The variant is bits 43:40 of the mix of the page taken at version 0xFFFF, and
it is given below.

=======  ========================================
Variant  Translation
=======  ========================================
0        error completion
1        read only
2        write only
3        neither read nor write
4 to 15  read and write
=======  ========================================

The host changes the translations of a range when it offers an invalidation,
so every page of the range moves to its next version. A completion carries
the version that was current when the host took the request. A response may
use any version from the one in force at the last invalidation completion of
its page up to the current one.

The host answers after a set delay, with random extra delay and out of order
in some runs. A directed case can hold the completions of a page and release
them later, and can send completions for ids that have no request
outstanding.

2 Checks
========

The bench applies the checks below in every run. A failed check prints a line
that starts with ``ERROR`` and its clock. The run then goes on, and it ends
with ``BENCH FAIL`` and one ``$error``. A run with no failed check ends with
``BENCH PASS``. The section column refers to the interface specification.

=======================  ================================================================  ========
Check                    Rule                                                              Section
=======================  ================================================================  ========
one response             Every response matches a request of its port and tag that is      3.3
                         still unanswered. Each phase of a run ends with a drain in
                         which every request must be answered.
status and address       The status and pa follow from an allowed version of the host      3.2, 3.3
                         translation. CROSS is required where the access crosses a
                         4 KB boundary. DISABLED is accepted only if the enable bit
                         may have been clear while the request was in flight. The
                         reserved bits are zero.
case outcome             In a directed case, tag, status and pa equal the model's.         3
posted order             Posted responses of one {port, stream} leave in the order of      3.6
                         acceptance.
invalidation             No response after an invalidation completion uses an older        4.3, 4.4
                         version of a page in its range. ``ats_inv_ready`` is low from
                         acceptance to completion, the completion carries the itag,
                         and no completion appears without an invalidation.
request ids              Every ATS request has an id below ``TRACKER_ENTRIES`` (read       4.1
                         from ``ID``) that is not outstanding, and zero reserved bits.
one request per page     No second request for a {function, page} while one is             4.1
                         outstanding, except within 4096 clocks of an invalidation of
                         that page.
cap                      A function never has more requests outstanding than its cap.      5.1
                         While a row write is in flight the larger cap applies.
tokens                   Over every window of W clocks since the last row write, a         5.1
                         function sends at most ``burst + W / interval + 1`` requests,
                         and at most ``burst`` requests with an interval of 0.
stray completion         No OK response carries the ppn of a completion whose id had no    4.2
                         outstanding request when it was transferred.
issued count             ``FUNC_STAT.issued`` never exceeds the requests of the function   5.3
                         transferred on ``ats_req`` and not yet completed.
row binding              No request of a function is transferred after the write           5.1
                         response of a row with ``enable``, ``cap`` or ``burst`` 0.
page binding             Two requests for one {function, page} are outstanding together    4.1
                         only after an invalidation of the page accepted after the
                         older one's transfer.
completion ready         ``ats_cpl_ready`` is high whenever the block is out of reset      4.2
                         and initialized.
handshakes               Every valid output and its data hold until the transfer. No       1
                         ready output follows a valid input in the same cycle.
resets                   No DMA or ATS ready or valid output is high from the first        6
                         sample after ``rst_n`` falls until 256 clocks after it rises,
                         and every DMA request port is ready by 264 clocks after it
                         rises. The AXI ready outputs are low from 6 clocks after
                         ``rst_n`` falls to the end of initialization. Every AXI
                         output is low from 6 clocks after ``rst_axi_n`` falls until
                         it rises, and the ready outputs for 3 clocks after that.
AXI access and resets    An access in progress when ``rst_n`` falls ends in SLVERR         6
                         with zero data, or in a normal answer that appears within 9
                         clocks. An access cancelled by ``rst_axi_n`` gets no response,
                         and no response appears without an access.
registers                ``ID``, ``CLASS_MASK`` and ``FUNC_CFG`` read as written, with     5
                         unlisted bits zero. ``FUNC_STAT`` fields lie within cap and
                         burst. ``ATS_COUNT`` equals the requests seen, and
                         ``HIT_COUNT`` + ``MISS_COUNT`` equals the lookups when the
                         block is idle. Other addresses, and writes to read-only
                         registers, give SLVERR with zero data.
watchdog                 No transfer for 20000 clocks while work is outstanding fails
                         the run. A directed case that waits more than 10000 clocks
                         for an event is abandoned and the core is reset.
=======================  ================================================================  ========

The AXI checks allow 6 clocks (3 ``clk_axi`` cycles) after a reset pin falls
for the two-flop synchronizer and the registered outputs of the AXI slave. The
interface specification gives the synchronizer's latency only for the release
of a reset, so this grace is the bench's reading. The DMA and ATS outputs get
no grace, except 3 clocks at the start of a run, before any reset has acted.
The 9 clocks for a register answer across a core reset add the hold of one
``clk_axi`` period and the register on the AXI response channel.

3 Reference model and directed cases
====================================

``model/iotlb_model.py`` is an architectural model of the outcomes at the
ports. It holds the register map with its reset values, the cache by bank, set
and way with the class masks, the tracker entries with merging, retained
entries and stale marking, the stream lists of parked requests with the posted
order rule, the host page table with its versions, and the governor's cap and
token rules, and it answers DISABLED for entries still waiting to send when
their function's enable bit is cleared. It is not cycle accurate. Requests are looked up in the order of
the case, completions take effect at the next wait or drain unless a case
holds them, and an invalidation completes at once unless a held completion or
a parked response keeps it waiting.

Where the interface specification leaves an outcome free, the model marks the
figure as open and the generator refuses to check it. This applies to the way
that a fill replaces in a full set, to whether a miss merges onto a retained
entry or allocates a new one (ATS counts become ranges), and to whether a
lookup that races a fill hits. The model takes from the plan that successive
fills of a bank with two allowed ways go to alternate ways.

The model takes ``TRACKER_ENTRIES`` as 16, the size fixed after the first
synthesis, so each port may hold 8 allocated entries and 32 descriptors. The
identification value in ``regmap_reset`` and the entry counts of the quota
cases follow from it, while the bench reads the size from ``ID``. The model
grants tracker entries to open fetches in request order within both limits,
and the generator refuses a case that waits for the ATS request of a page
whose fetch would hold no entry. The RTL retries a deferred miss only at the
head of its list, so this grant order is an estimate and serves only that
check.

The directed run keeps one host table for all its cases, so a case that an
invalidation of an earlier case has reached sees later versions than its model.
Cases therefore use functions of their own. ``refill_every_function`` needs
every function, and its requests carry status 15, so their addresses are
checked against the bench's host table only.

``model/make_cases.py`` writes the case files ``tests/cases/*.case`` and the
run lists ``tests/cases/*.lst`` (``python3 model/make_cases.py``). Every file
starts with a line that names its generator. A case file holds one command per
line, as listed below. Numbers marked hex are written without a prefix.

==========================================================  ===============================================
Command                                                     Action
==========================================================  ===============================================
``case NAME``                                               names the case
``reset core|axi|both``                                     holds the reset pins low for 8 clocks and waits
                                                            for the block
``host delay N``                                            completions follow requests after N clocks
``pte F VPN VER PPN R W E``                                 overrides the host's translation (hex VPN, PPN)
``hold F VPN``                                              holds completions of the page
``release F VPN N``                                         answers the oldest held request of the page
                                                            after N clocks and ends the hold
``spurious old|ID``                                         sends completions for the ids outstanding at the
                                                            last core reset, or for one id
``req P TAG F S IOVA LEN POSTED STATUS PA``                 queues a request with its expected response
                                                            (hex TAG, IOVA, LEN, PA; status 15 is not
                                                            checked)
``rsp P 0|1``                                               holds ``dmaP_rsp_ready`` low or lets it go
``wait N``                                                  waits N clocks
``drain``, ``drainport P``                                  waits until every request, or those of port P,
                                                            are answered
``waitats F VPN N``, ``ats F VPN MIN MAX``                  waits for, or checks, the number of ATS requests
                                                            of a page
``inv F VPN SIZE ITAG``, ``icpl ITAG``                      offers an invalidation and waits for its
                                                            acceptance, or waits for its completion
``axiw ADDR DATA RESP``, ``axir ADDR DATA MASK RESP``       AXI write or read, checked against the model
==========================================================  ===============================================

The cases are listed below with the run list that holds them. The directed run
takes every case except those of the long list, which no sign-off run takes.

===========================  ============  =====================================================
Case                         List          Content
===========================  ============  =====================================================
``regmap_reset``             directed      every register after reset, SLVERR addresses and
                                           read-only writes, writes with unused bits set, values
                                           kept through an AXI reset and cleared by a core reset
``hit``                      directed      hits on every bank from every port, posted and not
``miss``                     directed      cold misses on every port, one ATS request each
``merge``                    directed      one page from every port and stream, one ATS request,
                                           and the same page number of another function
``cross``                    directed      accesses ending on and crossing the 4 KB boundary, a
                                           posted CROSS behind a held posted miss
``perm_posted``              directed      read-only page, from a miss and from a hit
``perm_nonposted``           directed      write-only page and a page without permissions
``ats_error``                directed      error completion to merged requests, not cached
``disabled``                 directed      DISABLED on a miss, hits still answered, re-enable
``class_mask``               directed      a class with one way in bank 2, fills replacing
``class_mask_noway``         directed      a class with no way in bank 4, every lookup misses
``inval_range``              directed      range of 8 pages, a range above 36, other function kept
``posted_order``             order         posted hits and misses behind a held miss
``r1_posted_stream``         order         R1: posted stream to one missing page, ten delays
``merge_streams``            order         24 merged requests on 4 ports and 6 streams
``posted_every_stream``      order         posted misses and hits on all 32 streams of every
                                           port, with hits parked behind a held miss
``cap_write``                governor      R15: cap 8 to 2 with seven entries waiting for tokens
``cap_rate``                 governor      cap 3 with a slow rate, interval 0 without refill
``axi_during_misses``        governor      R5: register accesses during 32 misses
``refill_every_function``    governor      interval 0 in all 64 functions, a second miss waits
                                           for the next row write
``issue_rotation``           governor      3, 7 and 15 entries of a function without tokens, a
                                           miss of another function still sends its request
                                           from the last free entry, with 15 entries also one
                                           clock later
``row_write_copies``         governor      R15 in all 16 entries, a row write of another
                                           function with enable clear changes none of them
``disable_waiting``          governor      16 entries waiting for tokens answer DISABLED when
                                           enable is cleared, and a later miss fetches again
``deferred_stream``          governor      a miss behind a deferred miss of its stream sends no
                                           request, with the deferred misses at three depths
                                           of the miss queue
``fill_during_sweep``        inval         R12: completion in each clock around the acceptance
``inval_completed_waiter``   inval         R6: invalidation of a page whose waiter is parked
``inval_stale_completion``   inval         old completion discarded, new request during the
                                           invalidation
``inval_other_function``     inval         the same pages of another function are kept
``fill_sweep_same_bank``     inval         a fill outside the range while its bank is swept for
                                           1027 clocks, then looked up during the sweep
``fill_sweep_other_bank``    inval         a fill of bank 5 beside the sweep of bank 4
``fill_sweep_in_range``      inval         fills of a page in the range around acceptance, and a
                                           second request filled during a whole sweep
``fill_sweep_out_of_range``  inval         three fills outside a range of 16 pages in banks
                                           being swept
``tracker_quota``            backpressure  R13: ports 1 and 2 hold 8 and 4 entries, port 0 takes
                                           the other 4 and parks the rest of its 32 misses
                                           deferred at its descriptor quota
``ninth_entry``              backpressure  R14: replay into the ninth output entry
``response_stall``           backpressure  port 0 stalled, port 1 goes on
``port_quota_stall``         backpressure  port 0 stalled with 32 held misses holds exactly 8
                                           entries and port 1 fetches 8 pages beside it, with
                                           entries 0 to 7 and then 8 to 15 in port 0's hands
``both_ways``                review        R2: both ways of one set filled back to back, then hit
``stale_id_after_reset``     review        R7: completions for ids freed by a core reset
``fill_present``             review        R1: a fill that finds its page present, with the
                                           class allowing only the other way of the set, leaves
                                           the other page cached
``token_sweep``              long          misses of two functions idle for 2^17 clocks after
                                           a core reset still send their requests
``negative_wrong_pa``        negative      a wrong expected address, which must fail
===========================  ============  =====================================================

3.1 Fills that meet a sweep
---------------------------

A fill and a sweep set are both read-modify-writes of a bank, and each bank
runs one at a time (specification, section 4.7). When both wait for a bank
they take turns (microarchitecture document, section 7). The interface
specification, section 7, gives the outcome at the ports. A fill outside the
range is kept and later lookups of its page hit, while a translation in the
range at acceptance is never used after the invalidation completion. A
completion that arrives after acceptance for a page in the range is discarded
and fetched again. The four cases below meet a fill with a sweep in the ways
given in the table. Each repeats its meeting at several delays of the
completion against acceptance, from a core reset each time, and uses
functions of its own (34 to 37 and 42).

A range of 2^11 pages or more sweeps 256 sets in every bank at 4 clocks a set
from clock 3 after acceptance, so a completion up to 1000 clocks later meets
the sweep of its bank, and a ``STATUS`` read in the case shows the
invalidation still in progress. The smaller ranges of these cases sweep one or
two sets of a bank within clocks 3 to 11. For these the clocks of the fill
offers and sweep slots were read from a run of the bench with the slot
scheduler traced, and each case names the delays that met. A waiter whose
answer the specification leaves to timing carries status 15, so its address is
checked against the allowed versions only (section 2).

=============================  ==========================================  ==============  ====================================
Case                           Meeting                                     Delays          Outcome checked
=============================  ==========================================  ==============  ====================================
``fill_sweep_same_bank``       fill of a page outside a 2^11-page range    0, 100, 190,    waiters answered with the fetched
                               into bank 4, set 0x30, beside a swept       400             translation, the lookup 100 clocks
                               page, while bank 4 is swept (with 190 the                   after the completion hits
                               first offer falls on the sweep of set                       (``HIT_COUNT``, ``MISS_COUNT``), no
                               0x30)                                                       second ATS request, the swept page
                                                                                           fetched again after the completion
``fill_sweep_other_bank``      fill of bank 5 while one set of bank 4 is   -3 to 7, met    the fill kept and hit 40 clocks
                               swept                                       from -1 to 3    after its completion, the swept
                                                                                           page fetched again
``fill_sweep_in_range``        fill of the one page of the range, in       -3 to 7, and    no lookup after the invalidation
                               progress at acceptance (-3), started in     100 on the      completion takes the old
                               the mark clock (-2) or cancelled by the     whole range     translation, a completion from
                               mark (-1), stale completions from 0 on,                     acceptance on is discarded and its
                               and a second request filled while a whole                   waiters take the new translation,
                               sweep runs                                                  exactly 2 ATS requests
``fill_sweep_out_of_range``    fills of the same page of function 42, of   -3 to 7, met    all three fills kept and hit 60
                               a page outside the range in a swept set,    from -3 to 5    clocks after the completions, the
                               and of the page just past a 16-page range,                  pages in range fetched again
                               in banks 0 to 2 while they are swept
=============================  ==========================================  ==============  ====================================

The cases were run on the bench built with the command of section 5, each
alone (``+test=directed +list=`` a list of one case), first on the frozen RTL
and then on the RTL with the change of section 9. The results are given
below. On the frozen RTL the ``inval`` and ``directed`` lists and the
``inval`` run fail on ``fill_sweep_same_bank`` alone.

=============================  ======  ==============================  ===========
Case                           Clocks  Frozen RTL (5be6880)            Changed RTL
=============================  ======  ==============================  ===========
``fill_sweep_same_bank``       6321    fail, 16 checks, four in every  pass
                                       variant
``fill_sweep_other_bank``      6013    pass                            pass
``fill_sweep_in_range``        5847    pass                            pass
``fill_sweep_out_of_range``    6397    pass                            pass
=============================  ======  ==============================  ===========

On the frozen RTL ``fill_sweep_same_bank`` fails in all four variants. The
waiters are answered with the right translation, but the lookup 100 clocks
after the completion misses, so ``HIT_COUNT`` reads 0 where 1 is expected and
``MISS_COUNT`` 3 where 2 is expected (first failure at clock 798). In the
trace of the first variant the fill is offered every 4 clocks from 3 clocks
after its completion and refused every time, and it is accepted 1029 clocks
after acceptance, once bank 4 has ended its sweep. The tracker picks a fill
only in a clock in which ``rmw_idle`` of its bank is high (``iotlb_tracker``)
and offers it two clocks later. ``iotlb_req_xbar`` starts the next sweep set
in that same clock and accepts a fill only in phase 0, so every offer meets
phase 2 of a sweep. ``sweep_turn`` changes only when an offer is present in
phase 0, so the fill never gets its turn, and its tracker entry can't be
retained or reclaimed until the sweep ends. This breaks the rule that a fill
and a sweep take turns, and it is the reason for the RTL change of section 9.

With that change every case of the table passes (section 9 gives the runs).

4 Runs
======

A run is chosen by ``+test=NAME`` (and ``+seed=N`` for the random run). The
runs are listed below with the findings of the design review document that
they cover. R10 and R11 are timing findings and are not covered by the bench.

===================  ===========================================================  ==============  =====================================
Run                  Content                                                      Findings        Figures
===================  ===========================================================  ==============  =====================================
``directed``         every case of ``tests/cases/directed.lst``                   all cases
``random +seed=N``   random traffic on all ports with permission and error        R4, R8
                     variants, response and ATS backpressure, completions
                     delayed up to 124 clocks and out of order, random register
                     traffic (caps, rates, enable, classes), invalidations
``order``            order cases, posted streams behind parked misses, one page   R1, R3
                     from all ports at once, a posted stream to a missing page
                     for every completion delay from 2 to 40 clocks, and a cold
                     start with posted streams that must reach 3000 hits per
                     1000 clocks once warm
``governor``         governor cases, a function with cap 2 and one token per      R4, R5, R15
                     4095 clocks beside full-rate traffic (ports 1 to 3 must
                     answer 2000 per 1000 clocks), a rate over a long window,
                     register reads during 32 misses, a class without ways
``inval``            invalidation cases, then random traffic with invalidations   R6, R12
                     of 1 to 2^36 pages every 20 to 180 clocks
``backpressure``     backpressure cases, each port stalled in turn, ATS request   R8, R13, R14
                     backpressure, and engine 0 stalled for 4500 clocks under
                     misses while ports 1 to 3 must answer 2000 per 1000 clocks
``resets``           each reset alone and both in mid-traffic from random         R7, R9, R16
                     points, at 8 and 13 clocks, completions for freed ids, each
                     reset in each of 14 clocks of a register access followed by
                     an access in the first cycle after the reset, a read behind
                     allocation with a core reset, requests offered from the end
                     of a core reset
``workload``         2048 pages of 8 functions warmed, then all ports issue       R3              ``FIGURE hits_per_kcycle``
                     every clock for 8000 clocks on random pages, half posted
``latency``          one hit at a time on every bank from every port, posted and  R10 (latency)   ``FIGURE hit_latency_bank0`` to
                     not; fails unless each takes 7 clocks                                        ``bank7``, ``FIGURE hit_latency_max``
``review``           cases of ``tests/cases/review.lst``                          R1, R2, R7
``faults``           one test for each case of faults R34 to R44 (1a to 1e, 2a,   R34 to R44
                     2b, 3a to 3c, 4, ``register_load``, ``merged_stall``,
                     ``row_tokens``, ``stale_tokens``, ``token_rate``,
                     ``two_ports``, ``starved_merge``,
                     ``read_behind_held_write``), a port reserve case
                     and the mutant cases of section 7.1
                     (``rate_every_function``, ``reserve_beside_starved``,
                     ``freed_to_starved``, ``withdrawn_waiters``,
                     ``disabled_every_entry``, ``deferred_blocks_stream``,
                     ``paced_entries``, ``read_beside_held_write``,
                     ``held_period``, ``last_entry``, ``refused_token``,
                     ``token_lookahead``), each from a core reset with its
                     own time limit; ``+fault=NAME`` runs one
===================  ===========================================================  ==============  =====================================

The workload run is also the activity for power. Its figure counts the
responses in the measured window less the misses counted by ``MISS_COUNT`` in
it, per 1000 clocks. The run fails if any lookup misses in the window.

5 Running the bench
===================

The bench is built with Verilator 5 from the RTL, the macro models and the
kit's sequential cell models, in the order of ``design.json``.

.. code-block:: sh

   verilator --binary --timing -j 4 --top-module iotlb_tb -Wno-fatal \
       -Mdir build/verif/obj -o iotlb_tb \
       <RTL files of design.json> tb/macros/*.v tb/iotlb_tb.sv \
       $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
   build/verif/obj/iotlb_tb +test=directed +period_ns=0.889

The runs are made from the project root because the case paths are relative
to it. ``+list=FILE`` replaces the case list of the directed run, and
``+verbose`` prints every ATS request and reset. The cases are rebuilt with
``python3 model/make_cases.py``.

The bench is built with ``-Wno-fatal``, so a construct that Verilator and
Yosys read differently can pass it. ``make lint`` therefore runs
``verilator --lint-only -Wall`` over the RTL and stops on any warning except
unused bits, unused parameters and unconnected arbiter outputs. It runs in CI.
It was seen to fail on the miss queue of commit c5411fa, in which
``chosen_ready`` had a second driver (four MULTIDRIVEN warnings). Verilator's
simulation had taken the continuous assignment and Yosys the constant, so the
replay never started in the mutation bench and synthesis removed it.

6 Results
=========

The runs below are those of the bench check of run mutcov4 on the RTL of
122b910 with ``TRACKER_ENTRIES`` at 16, made with the command below. The
tool builds the bench with Verilator 5.046 and runs it once for each entry
of ``design.json`` with ``+period_ns=0.889``. The runs took 40 s in all.

.. code-block:: sh

   signoff run signoff/johnstone_iotlb.toml -j 8 \
       --only design,bench,coverage,mutants --out build/signoff/mutcov4

Every run read ``ID`` as 0x4A4F0010 and took 16 tracker entries from it.

===================  =======  ======  ==========================================
Run                  Clocks   Result  Figures and notes
===================  =======  ======  ==========================================
``directed``         76131    pass    39 cases
``random +seed=1``   16968    pass    12717 answered, 2273 ATS requests, 9
                                      answers from a translation under
                                      invalidation
``random +seed=2``   17418    pass    13696 answered, 2441 ATS requests, 2
                                      answers from a translation under
                                      invalidation
``order``            35103    pass    R3: warm 6727 clocks after a cold start,
                                      then 3241 hits per 1000 clocks
``governor``         47744    pass    R4: ports 1 to 3 answer 2606 per 1000
                                      clocks, R5: longest read 14 clocks
``inval``            44228    pass    176 answers from a translation under
                                      invalidation
``backpressure``     17129    pass    R8: ports 1 to 3 answer 2235 per 1000
                                      clocks
``resets``           30826    pass
``workload``         24472    pass    ``FIGURE hits_per_kcycle 3265``
``latency``          1171     pass    7 clocks on every bank,
                                      ``FIGURE hit_latency_max 7``
``review``           1965     pass    3 cases
``faults``           18694    pass    fault 3c answered in 492 clocks, longest
                                      latency 449; register reads answered in
                                      17 and 22 clocks under full-rate misses;
                                      gaps of exactly 11 and 3 clocks in
                                      ``token_rate``
===================  =======  ======  ==========================================

The tests of the ``faults`` run for the cases of R34 to R37 (1a to 4) failed
on the RTL before those mends (2bd83e2). The port reserve case was added
later and was not run on that RTL. The six cases of R38 to R42 each failed
at 16 and at 48 tracker entries on the RTL before their mends (b029490), in
Verilator builds of the bench made outside the sign-off command, and pass on
122b910 at both sizes. They were also run on the RTL before the mends of R34
to R37 (8b943dc): ``register_load``, ``token_rate``, ``two_ports`` and
``merged_stall`` pass there, which fits R38, R41 and R42 having come with
those mends, and ``row_tokens`` and ``stale_tokens`` fail there too. The
other runs at 48 entries (``faults``, both ``random`` seeds, ``governor``,
``order``, ``inval``) pass on 122b910 in the same builds. The case of R43,
``starved_merge``, failed on 2f22aca at 16 and at 48 entries (4 of 16 and
12 of 48 requests outstanding 500 clocks after ports 0 and 1 missed) and
passes on c657ef0 (16 of 16 in 44 clocks, 48 of 48 in 108), in builds of
the same kind. The case of R44, ``read_behind_held_write``, starts a read of
``ID`` 24 clocks after a ``FUNC_CFG`` write of function 21 has been taken
while that function's request waits on ``ats_req`` with ``ats_req_ready``
low, and holds ``ats_req_ready`` low until the read is answered or 2,000
clocks have passed. On 8c1b5c5 the read was answered only 26 clocks after
``ats_req_ready`` rose, 1,998 clocks after it started, at 16 and at 48
entries; on e7c7732 it is answered 16 clocks after it started and the write
8 clocks after ``ats_req_ready`` rose, at both sizes. On c657ef0 every bench run passes at 16 entries in those
builds, and at 48 entries every run but ``directed`` and ``backpressure``,
whose generated cases give the entry counts of 16 entries and fail the
same way on 2f22aca. Coverage in run
mutcov4 reached 98.5% of lines and 98.4% of branches.

With the rules of R40 to R42 two checks of the bench changed with the
specification. The ``FUNC_STAT`` check of the ``governor`` run
(``check_waiting``) allows entries for the tokens due within the next 16
clocks, and the directed case ``tracker_quota`` expects all 16 entries in
use, because port 0 now takes the entries that the reserves had kept free.

The bench was seen to fail on bad input in two ways. The negative case
(``+test=directed +list=tests/cases/negative.lst``) expects a wrong address
and ends in ``BENCH FAIL``. In a throw-away copy of the bench, one check at a
time was made stricter than the specification, and each such copy failed in
the run given below.

=====================================================  ==================  ======================
Check made stricter                                    Run                 Result
=====================================================  ==================  ======================
cap lowered by one                                     ``governor``        fails, 15 errors
token interval doubled                                 ``governor``        fails, 9 errors
posted order against the newest request                ``order``           fails, 20 errors
oldest allowed version raised to the current one       ``inval``           fails, 20 errors
request ids limited to half of ``TRACKER_ENTRIES``     ``directed``        fails, 20 errors
one request per page without the invalidation window   ``inval``           fails, 2 errors
hit latency of 6 clocks expected                       ``latency``         fails, 20 errors
response hold checked across its transfer              ``review``          fails, 12 errors
quiet window 20 clocks past initialization             ``resets``          fails, 20 errors
AXI outputs without the synchronizer grace             ``resets``          fails, 20 errors
=====================================================  ==================  ======================

The tracker check of the generator was seen to refuse the 32-entry forms of
``tracker_quota``, ``issue_rotation`` and ``port_quota_stall``, each on the
page whose request the bench had waited for in vain.

The request id row was made with 16 entries, so ids from 8 upward were
refused. The other rows were made on the RTL with 32 entries and were not
repeated with 16. The last row shows that the AXI outputs of this RTL follow
``rst_axi_n`` only through the slave's synchronizer, while the DMA and ATS
outputs are low from the first sample after ``rst_n`` falls.

7 Mutant survivors
==================

The mutant check of the sign-off tool changes one bit of the RTL at a time and
counts a mutant as caught when a run fails. On the RTL with 32 tracker
entries, before the cases of this section were added, it caught 23 of the 30
mutants drawn over all modules and 17 of the 20 drawn in control logic. Each
survivor was traced to the behaviour at the ports that it changes. Where that
behaviour is specified, a case was added and was seen to fail on the check's
mutated netlist (``+signoff_mutant=N``).

The survivors below are caught by the cases added for them. The first five
were drawn on the RTL with 32 entries, and their cases have since been sized
for 16 entries (the stalled port now holds 8 entries, and ``row_write_copies``
fills all 16). The next two were drawn with 16 entries, and the last two on the
frozen RTL. Sections refer to the interface specification unless another
document is named.

==========================================  ================================================  ==========================  ================
Mutant                                      Behaviour at the ports                            Case                        Section
==========================================  ================================================  ==========================  ================
a row write leaves the no-refill flag of    with an interval of 0 the function keeps          ``refill_every_function``   5.1
one function unchanged                      gaining tokens, so it sends a second request
(``iotlb_governor.sv``)                     after a write with burst 1
bit 3 of the tracker issue arbiter's        entry 3 is never granted while entries 0 to 2     ``issue_rotation``          4.1
mask inverted (``iotlb_round_robin.sv``)    wait for tokens, so a miss of another function
                                            sends no request
bit 0 of the owner of one tracker entry     the entry counts against the other port, so a     ``port_quota_stall``        3.6,
inverted (``iotlb_tracker.sv``)             stalled port takes a 17th entry and the next                                  specification
                                            port fetches only 15 of its 16 pages                                          4.4
function compare of the row update of       entry 27 takes the row of every other function    ``row_write_copies``,       5.1
entry 27 inverted (``iotlb_tracker.sv``)    and answers DISABLED after a write with enable    ``issue_rotation``
                                            clear, and misses the write of its own function
the parked posted count of one stream of    posted responses of that stream wait for a        ``posted_every_stream``     3.3, 3.6
port 3 written in every clock               count that never returns to zero and are never
(``iotlb_port.sv``)                         answered
the disabled flag of one tracker entry      the entry answers its waiters from whatever       ``disable_waiting``         3.3, 5.1
cleared in every clock in DONE              translation it holds instead of DISABLED, and is
(``iotlb_tracker.sv``)                      then retained, so a later miss of the page
                                            sends no request and takes a wrong address
the deferred check of one descriptor        a miss behind a deferred miss of its stream       ``deferred_stream``         specification
stuck at 0 (``iotlb_miss_queue.sv``)        allocates and sends its request while the                                     4.3
                                            deferred miss waits for its function's cap
``next_candidate_valid`` stuck at 1         with one entry left, the offer alternates         ``issue_rotation``          4.1,
(``iotlb_tracker.sv``, number 1)            between that entry and entry 0 every clock; a                                 microarchitecture
                                            miss that meets entry 0 is deferred, its retries                              6.3
                                            come 128 clocks apart and meet entry 0 again,
                                            and its request is never sent
bank 7 writes in every write slot           a fill that finds its page present writes it      ``fill_present``            5,
(``iotlb_bank.sv``, number 11)              again into the way that its class allows, over                                specification
                                            the other page of the set, so a later lookup of                               4.7,
                                            that page misses                                                              microarchitecture
                                                                                                                          7
==========================================  ================================================  ==========================  ================

The arbiter mutant was drawn on an earlier form of ``iotlb_round_robin.sv``
and was caught on that netlist by the ``governor`` and ``directed`` runs. The
arbiter has been rewritten since, so the mutant is no longer drawn, and
``issue_rotation`` keeps checking its rotation. With the first mutant of the
table, the governor run reported ``f18 sends 2 requests in 100 clocks (burst
1, interval 0)``, which shows the token check for an interval of 0 failing.

The last two mutants survived the first check on the frozen RTL. On the
unmutated netlist the miss of the third round of ``issue_rotation`` found the
last free entry, and the allocation mutant sent its request in the same clock.
The same miss one clock later is deferred on the mutant and never sent, and
the run reports ``no ATS request 1 for f50 page 000048b03``. The
microarchitecture document (section 6.3) offers the last free entry in every
clock, so the fourth round sends the miss in the other clock. The way that a
fill takes is free at the ports, but the specification (section 4.7) and the
microarchitecture document (section 7) state that a fill which finds its page
present writes nothing. ``fill_present`` fetches one page of bank 7 with two
tracker entries across an invalidation, so that the second completion finds
the page that the first one filled, and before that second fill it narrows the
class to the way that holds the other page of the set. The model expects
``MISS_COUNT`` to read 3, and the bank 7 mutant reads 4. Both cases were seen
to fail on the mutated netlist of the check (``+signoff_mutant=1`` in the
``governor`` and ``directed`` runs, ``+signoff_mutant=11`` in the ``review``
and ``directed`` runs) and to pass on the RTL.

The survivors below change no behaviour that the specifications fix, or none
that a run within the sign-off budget reaches, so they are not caught. A copy
of the bench that prints every response and ATS request with its clock was run
on the mutated netlist of the check. The first six mutants of the table gave
the same transfers in the same clocks as the unmutated netlist in all 11 runs.
The fill arbiter mutant changed only the ids of some requests and the clocks
of some responses, in the ``directed``, ``random +seed=2``, ``backpressure``
and ``resets`` runs.

==========================================  ======================================================================
Mutant                                      Reason
==========================================  ======================================================================
bit 5 of a stream's parked posted count     Every request that a stream's parked posted count holds is also held
less one stuck at 0 (``iotlb_port.sv``,     by the port's descriptor count, which never passes the quota of 32.
number 3)                                   The count is at least 1 whenever a posted replay of its stream
                                            arrives, so the value less one lies between 0 and 31.
read enable of the upper descriptor half    The register file also reads in clocks whose data nothing uses, which
stuck at 1 (``iotlb_rf_128x64.sv``,         costs only power. Both users of the data, the retry intake and the
number 19)                                  replay's R1 stage, take it in the clock after their own read.
configuration SRAM enabled in every clock   The SRAM reads a row in idle clocks. Every user takes the data one
after initialization                        clock after its own read, so only power changes.
(``iotlb_governor.sv``, number 98)
a held write always issued ahead of a       A new access is accepted only while none is active, so a read waits
held read (``iotlb_axi_regs.sv``,           for one write at most. AXI4-Lite sets no order between its read and
number 103)                                 write channels, and the microarchitecture document sets none either.
bit 4 of the reset value of the replay      The first choice after reset among the groups of 16 descriptors starts
choice's group mask inverted                from another group. The order in which list heads of different streams
(``iotlb_round_robin.sv``, number 10)       are replayed is free. A check would need the numbering of descriptors
                                            and the start of the round robin, which no document fixes.
the background sweep of the token           A bucket is pulled up to the present time only to keep its 18-bit
buckets never writes                        difference from wrapping. Without it, a function that has sent nothing
(``iotlb_governor.sv``, number 93)          for 2^17 clocks finds its bucket in the future and sends nothing for up
                                            to 2^17 clocks more. ``token_sweep``, run by hand from the long
                                            list, fails on the mutant with no transfer for 20000 clocks. Its
                                            131,692 clocks take 7.8 s in the bench build of the sign-off tool,
                                            where the 11 runs of ``bench_h1`` take 20.3 s together, and about
                                            110 s in each of the eight gate-level simulations of a run (1.1 us
                                            of simulated time a second in the gatesim check of signoff-01). No
                                            sign-off run takes it.
the tracker's fill arbiter updates its      The mask clears and fills are granted by fixed priority. The order of
mask only when idle                         fills is not specified. A fill that waits keeps its page uncached for
(``iotlb_round_robin.sv``, number 100)      longer, and lookups of the page merge onto the entry and take its
                                            translation, so only hit counts and the ids of later requests change.
                                            The microarchitecture document (section 7) picks fills by round robin,
                                            but a check of that order would need the entry that the tracker gives
                                            each page, which no document fixes.
==========================================  ======================================================================

The tool replaces a mutant that it proves to change no output. Two mutants of
the draw over all modules were replaced so, and the reasons are given below.

==========================================  ======================================================================
Mutant                                      Reason
==========================================  ======================================================================
``reg_req_write`` loaded in every clock     The governor reads ``reg_req_write`` only in a clock in which
instead of on ``request_accept``            ``reg_req_valid`` is high, and that clock follows the edge at which
(``iotlb_axi_regs.sv``, number 4)           both forms load it from ``request_write``.
arm ``2'd3`` of the slot phase never        The default arm then advances the two-bit phase from 3, which gives 0,
taken (``iotlb_req_xbar.sv``, number 5)     the value of the arm. The slot outputs of that arm are not changed.
==========================================  ======================================================================

The check was repeated with the new cases after each change of the RTL. Its
draw follows the RTL, so the survivors of successive checks overlap but are
not the same. On the RTL with 16 entries it was run as ``mutants_e16`` with
the command below, first with the cases sized for 16 entries and then with
``disable_waiting`` and ``deferred_stream`` added.

.. code-block:: sh

   signoff run signoff/johnstone_iotlb.toml -j 4 --only mutants \
       --out build/signoff/mutants_e16

The timing cuts of place-03 and place-04 changed the RTL and so the draw.
On commit 571870d the check (run as ``mutants_me3``) caught 25 of the 30
mutants over all modules, one short of the requirement, and 16 of 20 in
control logic. The release run on the frozen RTL (``runs/signoff-01.rst``)
drew the same mutants and left the same survivors. The bank 7 mutant had been expected to fall to
``class_mask_noway``, but the tracker leaves a page of a class without ways
uncached before it reaches the bank, which led to ``fill_present``. With
``fill_present``, the fourth round of ``issue_rotation`` and the bench of this
section, the check was run as ``mutants_h1`` on the frozen RTL. It drew the
same mutants and caught 27 of the 30 over all modules and 16 of 20 in control
logic. Its survivors are the seven of the table above. The bench check with
the same bench and cases (run as ``bench_h1``, ``--only lock,design,bench``)
passed all 11 runs on the RTL, in 20.3 s of wall time together.

The results are given below.

=============  ============  ============  ============  ============  ============  ============  ==========
Draw           32, before    32, after     16, resized   16, added     571870d       mutants_h1    Required
=============  ============  ============  ============  ============  ============  ============  ==========
all modules    23 of 30      26 of 30      27 of 30      27 of 30      25 of 30      27 of 30      26 of 30
control logic  17 of 20      17 of 20      15 of 20      17 of 20      16 of 20      16 of 20      14 of 20
=============  ============  ============  ============  ============  ============  ============  ==========

7.1 Survivors on the mended RTL
-------------------------------

On the RTL that mends R34 to R42 (122b910) the check draws new mutants in the
changed logic. Run mutcov4 (section 6) caught 21 of the 30 drawn over all
modules and 10 of the 20 drawn in control logic, below the 26 and 14 that
it needs. The shortfall stands in ``signoff/pending``. Run mutcov5, on the
RTL of c657ef0, caught 23 of 30 and 11 of 20. Cases were then added to the
``faults`` run for survivors of both draws, and each was seen to fail on its
mutated netlist (``+signoff_mutant=N``) and to pass on the unmutated netlist
and on the RTL at 16 and 48 tracker entries. The first three rows below come
from mutcov4 and the others from mutcov5, and each gives the mutant's number
in its run. A row that names a later run comes from that run. Several
mutants act on one descriptor, entry or function of the netlist, which the
table names, and each case drives that one into the rule. With these cases,
run mutcov6 (``signoff run --only design,bench,coverage,mutants`` at
bfec42f) caught 27 of 30 over all modules and 17 of 20 in control logic,
which meets the check. Its survivors are 3, 10, 19, 102, 104 and 108, each
explained below. On the RTL of R44 the same draw left two more. Run mutcov7
(at 9e83a36) caught 26 of 30 and 16 of 20, with 32 alive, which
``freed_to_starved`` now catches. Run mutcov8 (at 7461871) caught 27 of 30
and 16 of 20, with 105 alive, which ``paced_entries`` now catches for every
function. Run mutcov9 (at cb305ce) caught 27 of 30 and 17 of 20, and its
survivors are those of mutcov6.

==========================================  ================================================  ==========================  ================
Mutant                                      Behaviour at the ports                            Case                        Section
==========================================  ================================================  ==========================  ================
the token floor of function 1 never raised  with burst 2 and interval 8 the function waits    ``rate_every_function``     5.1
(number 25)                                 for a full bucket after each burst, so ten        (faults run)
                                            requests take 117 clocks, not about 70
the token floor of function 50 never        the same for function 50 (114 clocks)             ``rate_every_function``     5.1
raised (number 101)                                                                           (faults run)
bit 5 of port 2's used count inverted in    port 2, holding no entry with 2 misses waiting    ``freed_to_starved``        specification
the reserve compare (number 32)             for one, is not starved, so port 3 takes one of   (faults run)                4.4
                                            the 2 entries it frees although it holds 6
the drop compare of descriptor 31 inverted  the waiter on descriptor 31 stays on its          ``withdrawn_waiters``       specification
(number 90)                                 withdrawn entry, and when another page takes the  (faults run)                4.3, 4.4
                                            entry it is answered with that page's address
                                            while its function still has burst 0
the kind compare of descriptor 63 in the    the same for the waiter on descriptor 63          ``withdrawn_waiters``       specification
drop made against RESPONSE (number 95)                                                        (faults run)                4.3, 4.4
the disabled flag of entry 12 cleared in    misses waiting on entry 12, whose request was     ``disabled_every_entry``    3.3,
every clock in DONE (number 92)             never committed, are answered OK with a stale     (faults run)                microarchitecture
                                            address instead of DISABLED after the enable                                  14
                                            bit is cleared
the deferred check of descriptor 46 stuck   misses behind a deferred miss on descriptor 46    ``deferred_blocks_stream``  specification
at 0 (number 103)                           allocate and send 3 requests while the deferred   (faults run)                4.3
                                            miss waits for a token
the token floor of function 18 loaded in    after its one request with burst 1 and interval   ``paced_entries``           5.1
every clock (mutcov5, number 105)           4095, function 18 takes an entry for a second     (faults run)
                                            miss and withdraws it at the commit, over and
                                            over, so ``FUNC_STAT`` shows an entry waiting
``raise`` of function 20's token floor      function 20's floor takes the floor stage's       ``paced_entries``           5.1,
stuck at 1 (mutcov8, number 105)            value in every clock, whichever function it       (faults run)                specification
                                            belongs to, so after its one request with burst                               4.4
                                            1 and interval 4095 it takes an entry for a
                                            second miss, and 2 of 4 ``FUNC_STAT`` reads
                                            show it waiting
a held write always issued ahead of a       a read of ``ID`` taken with a ``FUNC_CFG`` write  ``read_beside_held_write``  5.4
held read (number 109)                      that waits for ``ats_req_ready``, after a write,  (faults run)
                                            is answered only once the host takes the request
                                            (170 clocks in the case)
the age tick always taken for               a held DONE entry is dropped at the first age     ``held_period``             specification
``preempt_want`` (number 29)                tick after its hold under pressure, so a page of  (faults run)                4.4
                                            stalled port 0 is requested again 90 clocks
                                            after its completion
``next_candidate_valid`` stuck at 1         with one entry left the offer alternates with     ``last_entry``              microarchitecture
(number 2)                                  entry 0, so one of four misses is deferred and    (faults run)                6.3
                                            sends its request 23 clocks after the miss
                                            instead of 16
bit 13 of the refresh limit product         a refusal raises the floor of function 44 (burst  ``refused_token``           5.1
inverted (number 27)                        1, interval 1000), so it holds an entry 58        (faults run)
                                            clocks after its request with no token due
bit 4 of the commit limit product stuck at  the floor after an issue counts a token due in    ``token_lookahead``         5.1,
1 outside a row commit (number 23)          32 clocks, so function 45 (interval 30) takes     (faults run)                specification
                                            the last entry and a miss of port 3 waits 23                                  4.4
                                            to 58 clocks instead of 16
configuration SRAM enabled in every clock   none. The SRAM reads a row in idle clocks, and    none                        microarchitecture
after initialization (number 102)           every user takes the data one clock after its                                 9
                                            own read, so only power changes.
the tracker's fill arbiter updates its      none that a rule fixes. Fills are granted by      none                        specification
mask only when idle (number 104)            fixed priority, and a fill that waits keeps its                               4.7
                                            page uncached for longer, so only hit counts
                                            and latencies change.
the raise compare of function 62's token    none that a rule fixes. The floor can also fall   none                        specification
floor stuck at 1 (number 108)               to a lower bound that the bucket shows, so a                                  4.4
                                            miss can be deferred while a token is due and
                                            allocates when it retries.
==========================================  ================================================  ==========================  ================

Entries and descriptors are numbered in the order in which they are taken
after a core reset, which no document fixes, so each case fills the tracker
or the miss queue far enough that the mutated one must be used.
``withdrawn_waiters`` parks 64 waiters of one page on descriptors 2 to 65
while the request queue holds two requests of other functions and
``ats_req_ready`` is low, and a burst 0 row write then withdraws the entry.
Mutants 90 and 95 act on descriptors 31 and 63 alone. A waiter left on a
freed entry is answered correctly when the entry is taken again for the same
page, which the first deferred miss to retry can do, so misses of two other
functions take every free entry before the host answers.
``disabled_every_entry`` clears the enable bit of a function that holds 14
entries, all waiting to commit with 16 entries in all.
``deferred_blocks_stream`` parks 46 waiters of a held page before the
deferred miss.

Mutant 32 acts on one port's count, and a draw can take the same bit of any
port, so ``freed_to_starved`` makes each port starved in turn. Two other
ports fill the tracker, the one that frees entries keeps 8 misses of its own
waiting, and the starved port must take every freed entry. The same mutant
drawn by run mutcov7 passes ``reserve_beside_starved``, where port 2 is
answered in 50 clocks.

A token floor mutant acts on one function, and a draw can take any of them,
so ``paced_entries`` takes every function in turn, eight at a time. Each
sends its one request with burst 1 and interval 4095 and then misses again,
and four ``FUNC_STAT`` reads must show no entry waiting. The function 32
numbers away misses on port 2 every 8 clocks with a full bucket, so the
floor stage carries a floor of 3 from another function around each read.
The case takes about 9,500 clocks. It was run on the mutated netlist of
mutcov8 but not again on that of mutcov5, which read function 18 alone 12
times.

The case for 109 needs the read and the write to arrive together after a
write. A read that arrives after a held ``FUNC_CFG`` write has been taken
is the case of R44 (``read_behind_held_write``). 102 and 108 change no
transfer at any port. The same fill arbiter mutant of an earlier draw is
explained in section 7.

Mutant 29 sets ``preempt_want`` one clock after the first age tick that
follows the hold, so it drops a held entry 1 to 129 clocks into its hold.
A case whose hold begins just after a tick sees the drop about as late as
on the RTL, so ``held_period`` is run twice, 64 clocks apart.

The three survivors below change no behaviour that the specifications fix.
Each was examined on the mutated netlist of mutcov5, with a bench that
leaves out the RTL top. For 3 this rests on the argument and the random runs
given, not on a proof.

==========================================  ======================================================================
Mutant                                      Reason
==========================================  ======================================================================
the posted entries ahead of a result        Results reach the result queue in issue order, so an entry older than
ignored when port 3 picks after a resolve   one with a result has its own. A held entry stays the candidate until
(``iotlb_port.sv``, number 3)               it resolves, because every other entry then waiting is a posted entry
                                            of its stream behind it. Any later entry comes with a lookup, which
                                            clears the held mark. Every posted entry ahead of a ready entry is
                                            therefore eligible and older, and the pick of the oldest eligible
                                            entry is unchanged. Random posted traffic on port 3 alone, with
                                            response backpressure, gave no order error on the mutant in 25 runs
                                            of 3,000 to 5,000 clocks.
bit 4 of the reset value of the replay      The first grant after reset loads the mask, so only that grant can
choice's group mask inverted                differ, and only when group 4 and a higher group have a ready list
(``iotlb_round_robin.sv``, number 10)       head and no lower group has one. Two ready heads belong to two lists,
                                            and the order in which different lists are replayed is free.
read enable of the upper descriptor half    The retry intake and R1 take the read data only in the clock after a
stuck at 1 (``iotlb_rf_128x64.sv``,         read of their own. The mutant adds reads only in clocks without one,
number 19)                                  so only power changes.
==========================================  ======================================================================

8 Not covered
=============

The following are not checked by the bench.

* Gate-level simulation and the four-state check after reset. The sign-off
  tool runs the bench on the netlists.
* Scan shift, and the timing findings R10 and R11.
* The way that a fill replaces in a full set, which the interface
  specification leaves free.
* The bound of 3 clocks for a request waiting for its bank, and any response
  time other than the hit latency without contention.
* ``STATUS`` bits 13:8 beyond their range, and exact ``HIT_COUNT`` and
  ``MISS_COUNT`` values outside the directed cases.
* The one-request-per-page check for 4096 clocks after an invalidation of the
  page, and token windows longer than the last 64 requests of a function.
* Unaligned AXI addresses, whose answer the interface specification does not
  state, and more than one read and one write in flight on the AXI port.
* A core reset while a ``FUNC_CFG`` write response is held for a queued
  request, which the AXI slave answers with SLVERR. Run mutcov7 lists that
  branch of ``iotlb_axi_regs`` as not reached.
* ``TRACKER_ENTRIES`` other than 16. The bench takes the size from ``ID``, but
  the directed cases are generated for 16 entries.

9 RTL freeze
============

The RTL is frozen at commit 5be6880, the RTL of place-05, of every clock
tree and routing run since, and of the release run (``runs/signoff-01.rst``).
At that commit the bench passes all 15 runs, coverage is 98.1% of lines and
98.1% of branches (CI rehearsal on a clean clone of 106e6fc, whose RTL is
that of 5be6880), and the coverage step is part of ``make ci``. A later
change to ``rtl/`` needs a reason from a report, a review row or a failing
test, named in its commit message and in this section. The changes made
since the freeze are listed below.

====================  =====================================================  =======================
Unit                  Change                                                 Reason
====================  =====================================================  =======================
``iotlb_req_xbar``    While a sweep holds a bank, ``rmw_idle`` is raised in  ``fill_sweep_same_bank``
                      phase 2 when the turn is the fill's, so that the       fails on the frozen RTL
                      offer arrives in phase 0, and ``sweep_turn`` passes    (section 3.1)
                      to the fill after every sweep slot. Without a sweep
                      the bank behaves as before.
``iotlb_miss_queue``  The readiness of each registered pick and of the       Setup at
                      choice is taken from fields selected by its one-hot    ``chosen_ready_seen``
                      vector, and the credit and ``entry_done`` are looked   in run signoff-03
                      up after that select. The outputs are unchanged in     (section 9.1)
                      every clock.
====================  =====================================================  =======================

After the ``iotlb_req_xbar`` change the bench passes all 15 runs, coverage
passes, and the four cases of section 3.1 pass (``signoff run --only lock,design,bench,coverage``
on the changed RTL). Equivalence and the gate-level bench need a new
synthesis and are judged by the next run from synthesis. The mutant check
(``signoff run --only mutants``) on the changed RTL kills 27 of 30 mutants
over all modules and 16 of 20 in control logic, as on the frozen RTL.

9.1 Readiness of the replay choice
----------------------------------

In run signoff-03 the extracted timing at the finish stage (SS corner,
889 ps clock) missed setup at one endpoint, ``miss_queue.chosen_ready_seen``,
by 71.5 ps from ``tracker.state[31]``. After the ECO repair, timed with the
ECO's estimate for changed nets, every other endpoint had zero slack or
better and this one had -52.6 ps. At global-route parasitics the same
endpoint read -51.0 ps from ``miss_queue.chosen_port[1]`` through 25 cells.
The lines below are taken from the finish path report and the ECO summary
of that run.

.. code-block:: text

   Startpoint: tracker.state[31]$_SDFFE_PP0P_
   Endpoint: miss_queue.chosen_ready_seen$_SDFF_PP0_
                                -71.5   slack (VIOLATED)
   repaired  slow setup   -52.6 ps hold    23.3 ps  ...  tns     -52.6 ps

The flop holds the readiness that ``ready_seen`` of the chosen descriptor
will have in the next clock, so that the replay decision does not carry a
128-wide reduction. Its input did, and both paths ran through it. The
tracker state was selected for every descriptor by its ``entry``, masked
by the one-hot choice and reduced over 128 descriptors. The credit check
reached the same reduction through ``pick_ok`` and the group arbiter.

The readiness of a list head is now split into a part that needs no tracker
entry (a RESPONSE or DISABLED head) and a WAITER part. Every group of 16
selects, with the one-hot vector of its registered pick, these two bits,
the port of the pick's list and its entry number, all from registers. The
credit of that port and ``entry_done`` of that entry are then looked up by
a 4:1 and a 16:1 select, and ``chosen_ready_seen`` takes the readiness of
the granted group through an 8-wide reduction. A choice that is kept uses
``chosen_entry`` in the same way. A pick and the choice have one bit set or
none, so every new term equals the reduction that it replaces. No register
was added, and ``do_replay`` and the register file read are as before.

The change was checked by the runs below. The run folders are named after
the build folder of the change (``h_rtl``).

=========================================  ===============================================  ============
Check                                      Result                                           Run
=========================================  ===============================================  ============
``make lint``                              passes                                           none
Bench (``--only lock,design,bench``)       15 of 15 pass, and the 11 run logs equal         h_rtl/bench
                                           signoff-03's but for paths and run times
Coverage (``--only coverage``)             98.1% of lines (1322 of 1347) and 98.1% of       h_rtl/cov
                                           branches (507 of 517), miss queue fully covered
Mutants (``--only mutants``)               27 of 30 over all modules and 16 of 20 in        h_rtl/mut
                                           control logic caught, as before
Outputs and next state, frozen against     equal, SAT proof without a counterexample        h_rtl/equiv
changed, under the one-hot facts
One-hot facts kept by every load           proved                                           h_rtl/equiv
Miter without the one-hot facts, and with  counterexample found, as expected                h_rtl/equiv
the choice left unmasked in ``pick_seen``
=========================================  ===============================================  ============

The equivalence was proved in Yosys on the module alone, with
``ENTRIES = 16``. Every flop of both versions is cut into a shared input
(its value) and an output (its next value), and the miter compares all
outputs and all next values for any state and input in which every
``pick_onehot`` group and ``chosen_onehot`` have at most one bit set. A
second proof shows that every grant that can be loaded into these registers
then has at most one bit set, and both are cleared by reset. Together the
two proofs give equal outputs in every clock after reset, with no bound on
depth. The clock gates of the data registers are modelled as enable flops,
and the register file by flops that capture its inputs and a free read
word, the same in both versions.

``make equiv-miss-queue`` repeats the proofs with the scripts, formal
stand-ins and runner kept in ``tests/cases/miss_queue_equiv``. The runner
takes the old module from commit b7fb303~1 and the new one from b7fb303
itself, since later changes to the retry search are not part of this
proof, and inserts the one-hot facts after the run-time assertion block of each. It
fails if that block is not found. The second proof is run on both versions.
Three controls must end in a counterexample: the miter without the facts,
the miter against ``iotlb_miss_queue_bad.sv`` (the choice left unmasked in
``pick_seen``), and the second proof without the fact on ``pick_onehot``.
Any other outcome fails the target, a missing tool or a time-out among them.
In run ``build/checks/miss_queue_equiv`` all six ended as required.

The depth of the ``chosen_ready_seen`` cone was estimated before and after
the change as below. Levels are counted on a two-input gate mapping of the
module alone. Cells and arrival times come from the whole block mapped by
``flow/synth.tcl`` to the slow ASAP7 LVT cells, timed with an ideal clock
and no wires.

=====================================================  ===========  ===========  ============
Estimate                                               Before       After        Run
=====================================================  ===========  ===========  ============
Two-input gate levels, worst start                     34           23           h_rtl/levels
Two-input gate levels from ``entry_done``              22           17           h_rtl/levels
Two-input gate levels from ``chosen_port``             34           22           h_rtl/levels
Mapped cells, worst path                               24           20           h_rtl/synth
Mapped cells from ``tracker.state``                    17           14           h_rtl/synth
Arrival at the flop, worst path                        892.0 ps     661.0 ps     h_rtl/synth
Arrival at the flop from ``tracker.state``             685.0 ps     396.4 ps     h_rtl/synth
Cells after synthesis, whole block                     114,776      116,696      h_rtl/synth
=====================================================  ===========  ===========  ============

The worst path starts at ``chosen_port`` before the change and at
``credits`` after it. The two-input depth of the cone fell by 32%, and by
23% from ``entry_done``. The mapped cell count on the worst path fell by
less (17%), because the remaining levels are the credit check and the group
arbiter, which the change keeps. Equivalence of the netlist,
the gate-level bench and the routed timing of the changed block need a run
from synthesis and are judged there.
