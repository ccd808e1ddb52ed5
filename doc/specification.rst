.. ============================================================================
.. specification.rst  Design, floorplan and clocking of the IOTLB
.. ============================================================================

=============================
johnstone_iotlb specification
=============================

1 Design overview
=================

johnstone_iotlb is the NIC's IOTLB and per-tenant translation governor. It sits
between the host-interface controller to the north and the four DMA engines to
the south, and translates the I/O virtual address of every DMA request into a
physical address. Translations are cached in eight banks interleaved by page
number. A lookup that misses is parked in a miss queue, its translation is
fetched from the host with an ATS translation request, and the parked request
is replayed when the translation returns. A governor limits the outstanding
translation requests and the request rate of each of the 64 functions, and each
function's tenant class decides which bank-ways it may fill.

The block is one flat level, ``johnstone_iotlb``, in ASAP7. It contains 19
SRAM macros and about 115,000 standard cells after synthesis (section 10.4).
The ports, field layouts, registers, resets and ordering rules are specified
in the interface specification, which is binding. This document gives the design behind them.

1.1 Targets
-----------

The block is signed off against the targets below.

=========================  ====================================================
Item                       Target
=========================  ====================================================
Core clock ``clk``         1.125 GHz (889 ps)
AXI clock ``clk_axi``      562.5 MHz, ``clk`` / 2, synchronous to ``clk``
Scan shift                 100 MHz on both clocks
Setup corner               SS, 0.63 V, 100 C, 5% OCV
Hold corners               SS and FF
Clock uncertainty          setup 27 ps, hold 10 ps
Input and output delay     DMA ports 311 ps, ATS ports 445 ps, AXI 890 ps
Hit latency                at most 7 clocks to any bank without contention
Sustained hits             at least 3 a clock on random pages
Outline                    4:1, width to height
Starting utilization       47%
SLVT cells                 at most 25% of all cells
Routing layers             M1 to M7 for signals, M8 and M9 for the supply
Static IR drop             at most 3% of the supply on each rail
=========================  ====================================================

2 Units
=======

Each unit is one module, named ``iotlb_*``, in its own file. Every SRAM, clock
gate and reset synchronizer is instantiated through a wrapper. The units and
their functions are listed below.

=====================  =====  =================================================
Unit                   Count  Function
=====================  =====  =================================================
``iotlb_port``         4      input FIFO (4 entries), head register with
                              one-hot bank vector and preselected next entry,
                              grant logic, result queue, in-order stage with
                              per-stream counts, park buffer (2 entries),
                              output FIFO (8 entries and one replay entry)
``iotlb_req_xbar``     1      request and bank-vector broadcast from every
                              port to every bank and port, fill and sweep slot
                              broadcast
``iotlb_bank``         8      input register per port, winner select, tag and
                              data read, compare, way select, permission check,
                              fill and sweep read-modify-writes
``iotlb_rsp_xbar``     1      bank results to ports, one-hot by port number
``iotlb_tracker``      1      pending-translation tracker of
                              ``TRACKER_ENTRIES`` entries, merge compare, ATS
                              request issue, completion intake, stale marking
``iotlb_miss_queue``   1      128 parked descriptors, per-stream linked lists,
                              free list, replay engine
``iotlb_governor``     1      configuration SRAM, per-function counts, token
                              buckets with timestamps, class masks, register
                              decode
``iotlb_inval``        1      invalidation intake, bank sweep, stale marking
                              request, invalidation completion
``iotlb_axi_regs``     1      AXI4-Lite slave on ``clk_axi`` and the register
                              transfer into the ``clk`` domain
``iotlb_reset_sync``   2      two-flop reset synchronizer, one per clock
=====================  =====  =================================================

Pages are interleaved over the banks and tagged as given in the interface
specification, section 3.4. Each set of a bank holds two ways in one 64-bit
tag row and one 128-bit data row. A data way holds ppn[39:0], the read and
write permissions and 22 spare bits. A page larger than 4 KB is cached as 4 KB
fragments, one for each page that misses.

3 Hit pipeline
==============

3.1 Arbitration
---------------

Arbitration is replicated so that no grant crosses the block. Each port keeps
its head request in a register together with a one-hot bank vector, and its
next entry is already selected. It drives the head to every bank and the bank
vector to every other port, both from registers. Every port computes the
winner for every bank in the same cycle, from a rotating priority that is a
free-running two-bit count reset together in all ports. A pending fill or sweep
slot takes the bank ahead of every port. A port that wins pops its head in that
cycle. Each bank registers every port's request at its input, so the long
wires end in flops, and selects the same winner one clock later from the
registered copies. Every lookup therefore returns a fixed number of cycles
after it won.

The port-to-port broadcast is the one long single-cycle loop in the block. It
is routed on upper metal with large repeaters, and the four head registers
hang on one balanced clock branch.

3.2 Pipeline
------------

The stages of a hit are given below. Cycle 0 is the cycle in which
``dmaP_req_valid`` and ``dmaP_req_ready`` are both high.

=====  ==========================================================  ============
Cycle  Stage                                                       Place
=====  ==========================================================  ============
0      request captured in the port input FIFO                     south band
1      head broadcast, grant and pop, request registered at the    south band,
       target bank's input                                         bank channel
2      bank selects the winner, SRAM address captured              bank channel
3      tag and data SRAM read, outputs registered beside the       bank channel
       macros
4      compare, way select, permission check, result registered    bank channel
       in the bank
5      result crosses the return crossbar into the port result     south band
       queue
6      in-order stage decides respond, hold or park, response      south band
       enters the output register
7      ``dmaP_rsp_valid`` is high                                  south band
=====  ==========================================================  ============

The hit latency is 7 clocks for every bank, which is the limit, so no stage can
be added. Contention for a bank adds the clocks given in the interface
specification, section 3.5.

3.3 Slot reservation
--------------------

A port issues a lookup only with one result queue slot and one output FIFO slot
reserved, so the fixed-latency return can never overflow. A lookup that parks
gives its output slot back. The output FIFO has 8 entries that lookups reserve
at issue and a ninth that only replays can use. A bank result and a replay can
both enter it in the same clock.

4 Miss path
===========

4.1 Park path and merge
-----------------------

A lookup result reaches its port's in-order stage in cycle 6. A miss, and any
result that must wait for order (section 4.6), is parked. It passes through
the port's two-entry park buffer, which is credit based, to the miss engine at
the centre of the block. The miss engine takes one park a clock from the four
ports.

For a miss, the tracker compares {function, vpn} against every entry. When an
entry that is not stale matches, the miss merges onto it as one more waiter,
and no ATS request is made. A merge onto an entry whose translation has already
arrived is ready at once. When no entry matches, a new entry is allocated under
the rules of section 4.4, or the miss is deferred (section 4.3). The
descriptor is then written into the miss queue and appended to the list of its
{port, stream}.

4.2 Tracker entries
-------------------

Each tracker entry holds one {function, page} and its translation once it has
arrived, together with copies of the function's cap, burst, interval and class.
The entry number is the id of its ATS request. The states of an entry are
given below.

============  ====================================  ============================
State         Meaning                               Next state
============  ====================================  ============================
FREE          not in use                            WAIT_ISSUE on allocation
WAIT_ISSUE    allocated, waiting for a token, or    WAIT_CPL when its ATS
              committed and waiting in the          request is transferred on
              request queue                         ``ats_req``, FREE when
                                                    dropped
WAIT_CPL      ATS request transferred, completion   DONE when the completion
              awaited                               arrives
DONE          translation arrived, waiters ready    RETAINED when the last
              for replay                            waiter has been replayed,
                                                    FREE when dropped
RETAINED      translation kept, no waiter left      WAIT_ISSUE when reclaimed
                                                    by an allocation
============  ====================================  ============================

A RETAINED entry still matches in the merge compare, and a merge onto it is
ready at once. This covers a lookup that read the bank just before the fill
wrote the page, which then misses and reaches the tracker after the other
waiters were replayed. The late miss is answered from the kept translation
without a second ATS request. A RETAINED entry also counts as free for
allocation. Allocation takes a FREE entry first and otherwise reclaims a
RETAINED one. An entry therefore never waits for earlier lookups to reach the
miss engine, which removes the deadlock in which a held lookup waits for a
descriptor while every descriptor waits for an entry. When a RETAINED entry is
reclaimed while a late lookup of its page is still in the pipeline, that
lookup costs a second ATS request, and its fill finds the page already present
and writes nothing.

A completion for an entry in WAIT_CPL lowers the function's issued count,
starts the fill of section 4.7 and makes every waiter ready. An error
completion makes the waiters ready with status ATS_FAULT, fills nothing, and
frees the entry once its last waiter has been replayed. Such an entry is never
retained. A completion whose entry is not in WAIT_CPL, or that is transferred
in the clock of its request's transfer, is accepted and dropped and changes no
count.

4.3 Miss queue and replay
-------------------------

The miss queue holds 128 descriptors of 128 bits, split over the two
``iotlb_rf_128x64`` register files. The next pointers, the head and tail
pointer of each {port, stream} list, and the free list are flip-flops. Every
parked descriptor of a {port, stream} is appended to that stream's list,
whether it is posted or not.

The replay engine reads one ready list head a clock. It builds the response
from the entry's translation, with the same permission check as a hit, or
takes the response that the descriptor carries. The response goes to the
port's output FIFO, the descriptor returns to the free list, and the list
advances. Lists replay strictly in order from the head, so a ready descriptor
waits behind a head that is not ready. The replay engine skips a head whose
port has no free replay slot in its output FIFO.

A miss that can neither merge nor allocate parks without an entry and is
deferred. When a tracker entry is dropped (section 4.4), every descriptor
waiting on it becomes deferred in place. A miss whose stream already has a deferred miss parked ahead of it is
deferred as well, because a waiter stuck behind a deferred miss would otherwise
hold its entry while the deferred miss waits for one. A deferred descriptor
retries its merge or allocation when it reaches the head of its list.

Deferred list heads are retried in turn, by round robin over the descriptors,
so every deferred head is retried at least once in every 650 clocks whatever
the other heads and ports do. Retries can follow each other every clock, and a
park and a retry share the miss engine evenly when both wait.

4.4 Caps and quotas
-------------------

A new entry is allocated only when all conditions below hold:

* the function has fewer entries in WAIT_ISSUE or WAIT_CPL than its cap,
* the function holds, or gains within the next 16 clocks, a token for each of
  its entries in WAIT_ISSUE that has not committed its request, the new one
  included, and
* the port holds fewer than ``TRACKER_ENTRIES`` / 2 entries in use, and fewer
  than ``TRACKER_ENTRIES`` / 8 while another port is starved.

An entry in use counts against the port that allocated it, except a DONE
entry whose waiters are all of other ports, which counts against none. A
RETAINED entry counts toward none of these limits. A miss waits for an entry
while it is a deferred descriptor at the head of its list whose last merge or
allocation attempt found no FREE or RETAINED entry, every other condition
above holding. A port is starved while it holds fewer than
``TRACKER_ENTRIES`` / 8 entries in use and has a miss that waits for an
entry. The mark starts in the clock after the refusal and ends within four
clocks of the end of the wait, whatever ends it: an allocation, a merge, a
``DISABLED`` answer or a refusal for another reason. The token condition is judged on a lower bound of the tokens,
so a miss can be deferred while a token is due, and it allocates when it
retries.

An entry in WAIT_ISSUE commits its ATS request to the request queue when its
function has fewer requests transferred or committed than its cap, holds a
token and has no request in the queue, and the request takes its token at the
commit. An entry that has not committed is checked in every clock, so its
request is committed in the clock in which its token is due. The issued count
rises when the request is transferred and falls when the completion arrives,
and no count wraps.

An entry is dropped in two cases. An entry in WAIT_ISSUE that has not
committed is dropped when its function gains no token within the next 16
clocks, or has as many requests transferred or committed as its cap, which
happens after a row write or when the entry must request again after an
invalidation (section 4.8). A DONE entry is dropped when its waiters have held
it through a whole period of 128 clocks without a replay while a miss of
any port waits for an entry.
A dropped entry takes no more merges, is freed two clocks later and keeps no
translation. Every descriptor waiting on it becomes deferred (section 4.3), so
its miss allocates again and requests the translation again when it retries.

Each port may hold at most 32 of the 128 descriptors. At that quota the port's
in-order stage holds any result that needs a descriptor. The quotas of the
four ports add up to the size of the miss queue. A port that stops draining
its responses holds at most ``TRACKER_ENTRIES`` / 2 entries of its own, and
the entries that its waiters keep in DONE are dropped once other misses need
them. A function that is paused or slow holds no entry for longer than 16
clocks without a token. Two ports can therefore use every entry, while no
port and no function can starve the other ports.

4.5 Governor
------------

The governor keeps each function's row (enable, class, cap, burst, interval) in
the 64x28 configuration SRAM, laid out as ``FUNC_CFG`` in the interface
specification, section 5.1. The live counts, the token count and a timestamp of
each function are flip-flops. Tokens are refilled from the clocks elapsed since
the timestamp, so no refill scan needs the SRAM port. The token rule itself is
given in the interface specification, section 5.1.

The SRAM port serves tracker allocation in every clock that needs it, and the
row read in that clock is copied into the new entry. AXI accesses use the
other clocks. An AXI access that waits for the port keeps parks and retries
out of the miss engine, so the port is free for it within three clocks. A row write updates the cap, burst, interval and class copies in
every tracker entry of that function and refills its tokens to burst, all
before the AXI write response is sent. The write response also waits until the
request queue holds no request of the function. Entries that were already
waiting then obey the new cap and rate. For allocation the governor also keeps
per function a flag for a full bucket and a lower bound of the tokens, which
the tracker reads with the row.

4.6 In-order stage and park rules
---------------------------------

Posted responses of one {port, stream} leave in acceptance order (interface
specification, section 3.6). The in-order stage keeps two counts for every
{port, stream}:

* posted requests parked and not yet replayed, of any kind, and
* posted misses parked and not yet replayed.

A posted result that is a hit or a CROSS or PERM fault is parked behind the
stream's posted misses while the second count is nonzero, and it carries its
response. When the second count is zero but the first is not, the result is
held in the in-order stage while only posted requests of its stream wait at
the port, so the list drains and the stream returns to the direct path. As
soon as a request of another stream, or a non-posted request, waits at the
port, the held result parks instead. A posted miss always parks. Both counts
rise when a result parks and fall when its replay enters the port's response
queue, so a posted result is answered directly only when every earlier
response of its stream is already in that queue.

Results behind a held posted result pass it, unless they are posted results
of its stream. Non-posted results are never held or parked for order,
although a non-posted miss still parks. The descriptor quota of section 4.4
can also hold a result.

4.7 Fill
--------

The macros write whole words and have no write mask, so a fill is a
read-modify-write over two bank slots, both announced on the slot broadcast.
The read slot reads the tag and data rows of the set. When the page is already
present the write is skipped. Otherwise the new way is one of the ways that
the function's class mask allows in that bank: an empty allowed way first, and
otherwise the way named by the bank's round-robin bit. The write slot writes
both rows with the other way unchanged. When the
class allows no way in the bank, nothing is written and the translation only
serves the waiting requests.

Each bank runs one read-modify-write at a time, fill or sweep. Neither issues
its read slot until the other's write slot is done. A fill that read a row
before a sweep could otherwise write an invalidated translation back.

4.8 Invalidation
----------------

An invalidation names a function and an aligned range of ``2^size`` pages. One
invalidation is handled at a time. On acceptance, the fill in progress
completes, and every allocated tracker entry of the function whose page lies in
the range and whose request was outstanding at acceptance is marked stale,
whether it is in WAIT_CPL, DONE or RETAINED. A request transferred in the
clock of acceptance counts as outstanding then. An entry in WAIT_ISSUE,
including one whose request waits in the request queue, has sent nothing and
is not marked.

The banks then sweep the sets in range. A way matches when it is valid, of the
function, and its page agrees with the range above bit ``size``. For a size of
11 or more every set of every bank is swept. Smaller ranges sweep
``2^(size-3)`` sets of every bank or, below a size of 3, one set in each of
``2^size`` banks. Each set is a read-modify-write under the rule of section
4.7, and the fill that was in progress at acceptance is swept with the rest.

A stale entry takes no new merges until it is freed, also after it has sent
its new request, so a later miss of the same page allocates an entry of its
own. A stale entry in WAIT_CPL discards its old completion when it arrives and
then requests the translation again if it still has waiters, or is freed. A
stale entry in DONE withdraws the ready state of its waiters and returns to
WAIT_ISSUE, or is freed when it has none. A stale RETAINED entry is freed. A
new request takes a token of its own, and an entry whose function has none
due within 16 clocks is dropped (section 4.4).

The invalidation completion is sent when all of the conditions below hold:

* the sweep is done in all banks,
* the old completion of every stale entry has arrived, and
* every response computed before the sweep ended has left the block. These
  are the lookups in the pipeline, the results held in the in-order stage, the
  output FIFO entries present when the sweep ends, and the parked descriptors
  that carry a response computed before the sweep ended.

4.9 Disabled functions and faults
---------------------------------

A miss of a function whose enable bit is clear is parked and answered DISABLED
by replay, and no ATS request is made. A hit is answered whatever the enable
bit. A request that crosses a 4 KB boundary is answered CROSS and passes the
in-order stage like a hit, so it keeps its place among the posted responses of
its stream. The status codes are those of the interface specification,
section 3.3.

4.10 Model checking
-------------------

The message and replay rules of this section are checked by two Murphi models
(``make model``), one of the messages and one of the tracker, miss queue and
port pipeline cycle by cycle. The protocol models document gives their sizes,
what they leave out, their runs, and each counterexample with the rule that
was decided from it.

5 Memories
==========

The 19 macros are the kit's own, each behind a wrapper, as listed below.

======================  ==================  ============  =====  ========================
Role                    Macro               Size (um)     Count  Wrapper
======================  ==================  ============  =====  ========================
bank tags               fakeram_256x64      16.72 x 42.0  8      ``iotlb_sram_256x64``
bank translations       fakeram_256x128     16.72 x 84.0  8      ``iotlb_sram_256x128``
miss queue descriptors  fakeregfile_128x64  8.36 x 33.6   2      ``iotlb_rf_128x64``
governor configuration  fakeram7_64x28      14.63 x 6.0   1      ``iotlb_sram_64x28``
======================  ==================  ============  =====  ========================

The SRAMs are single port and write the whole word. The register files are one
read and one write port, both clocked by ``clk``, and a read and a write of one
address in the same clock return the old data. Every wrapper holds the macro's
chip enables off while ``scan_en`` is high.

The macros have typical timing views only (0.7 V, 25 C), with 218 ps from
clock to output and 50 ps of setup and hold. The constraints derate them by
10%. Every figure in this document or in the runs that rests on these views is
an estimate.

All macro pins are on one side edge in M4, with the read data at one end and
the address and controls at the other. The supply pins are also in M4.

6 Clocks and resets
===================

6.1 Clocks
----------

``clk`` is defined on its port and enters at the west end. A trunk carries it
to the centre of the length, and the tree is balanced from there, so that the
registers of the four ports and of the far banks see about the same insertion
delay. The timing budget allows about 30 ps of skew between any launch and
capture register (section 10.1).

``clk_axi`` is supplied by the chip's clock generator as ``clk`` / 2 with its
rising edges aligned to ``clk``, and is defined as a generated clock on its own
port. It feeds only the AXI slave, so its own tree would be far shorter than
that of ``clk`` (about 90 ps against about 300 ps at SS). It is therefore built
to the insertion delay of ``clk``, and both trees are reported at the slow and
fast corners. Every port is timed against its own clock at the boundary.

Clock gates are the kit's ICG cell behind ``iotlb_clock_gate``, with the test
enable on ``scan_en``. They gate wide registers that hold their value for long
periods.

6.2 Register transfer between the clocks
----------------------------------------

The two clocks are timed together, and the transfers between the AXI slave and
the core registers are ordinary synchronous paths with no synchronizer and no
timing exception. A toggle flop on ``clk_axi`` is sampled in the ``clk``
domain to form a phase enable, which marks the ``clk`` edge that coincides
with a ``clk_axi`` rising edge. The ``clk`` side takes each strobe from the
AXI slave exactly once on that edge, and holds each reply for a whole
``clk_axi`` period. One register access is in progress at a time.

6.3 Resets and initialization
-----------------------------

``rst_n`` and ``rst_axi_n`` are asynchronous at the pins. Each passes a
two-flop ``iotlb_reset_sync`` of its own domain, and every other flop resets
synchronously, because the kit's scan flops have no asynchronous reset. The
synchronizer asserts its output at most 2 clocks after the pin falls and
releases it 2 clocks after the pin rises.

After the core leaves reset, an initialization sweep of 256 clocks clears the
tag rows of all banks, one set a clock in every bank, and writes the reset
value of every ``FUNC_CFG`` row in the same window. It also zeroes the tracker,
queue, list and governor state. No port accepts a transfer while the logic
behind it is in reset or initializing.

What each reset does alone, the behaviour at the ports, and the minimum lengths
are specified in the interface specification, section 6. The minimum of 8
``clk`` cycles (4 ``clk_axi`` cycles) covers the 2-cycle synchronizer and one
whole ``clk_axi`` period, the longest time for which a strobe or reply is held
between the clocks, with one ``clk_axi`` cycle to spare. Every control flop
clears on the first active edge of its synchronized reset. The AXI responses
around a core reset are given in the interface specification, section 6. An
AXI reset alone cancels a register access pending on the core side, and the
slave keeps its ready outputs low until the core side is idle.

7 Scan and modes
================

The block has full scan. Every flop is a scan flop of the kit, and the chains
are stitched by placement after global placement. There are 16 chains: chains 0
to 14 on ``clk`` and chain 15 on ``clk_axi``. Synthesis gives 25,221 flops
(section 10.4), 97 of them on ``clk_axi``, so a ``clk`` chain holds about
1,675 flops and one load takes about 16.8 us at 100 MHz. The chain lengths of
each layout are recorded by the scan stage of the flow.

The sign-off modes are given below.

=====  ===========  =======  ===========  ================
Mode   ``scan_en``  ``clk``  ``clk_axi``  Use
=====  ===========  =======  ===========  ================
func   0            889 ps   1778 ps      normal operation
shift  1            10 ns    10 ns        scan shift
=====  ===========  =======  ===========  ================

The clock gates pass the clock while ``scan_en`` is high, and the macros are
disabled, so a shift never writes an SRAM. The macros are not covered by scan.

8 Floorplan
===========

8.1 Outline
-----------

The outline is the channel that the chip floorplan leaves between the
host-interface controller and the DMA engines. Its size follows from the
macro area and the cell area after synthesis (run signoff-01), at 4:1 and 47%
starting utilization, as derived below. The core lies 2.16 um (m) inside the
die on every side, and the die is four times as wide as it is high. The
outline was fixed at these figures at RTL freeze.

===============================  ==============  ==============================
Quantity                         Value           Derivation
===============================  ==============  ==============================
tag macros                       5,618 um2       8 x 16.72 x 42.0
data macros                      11,236 um2      8 x 16.72 x 84.0
register files                   562 um2         2 x 8.36 x 33.6
configuration SRAM               88 um2          14.63 x 6.0
macros                           17,503 um2      sum of the above
standard cells                   16,219 um2      115,133 cells after synthesis
                                                 (section 10.4)
core area needed                 71,749 um2      (17,503 + 16,219) / 0.47
core height                      132.57 um       (4 (H + 2m) - 2m) H = area,
                                                 H = 132.32 um, rounded up to
                                                 491 rows of 0.27 um
die                              547.56 x        height H + 2m, width 4 x
                                 136.89 um       height
core                             543.24 x        die less 2m on every side,
                                 132.57 um       72,017 um2
===============================  ==============  ==============================

The rows left outside the macros hold about 54,500 um2. The synthesized cells
fill about 30% of them before halos, and the placed cells of run signoff-01
(20,638 um2 after scan, tree and repair) about 38%.

8.2 Bank slices
---------------

The 16 bank macros sit flush with the north core edge in eight bank slices,
banks 0 to 3 west of the centre and banks 4 to 7 east of it. In each slice the
tag macro is on the west and the data macro on the east, with their pin edges
facing each other across a channel of 22.5 um that holds the bank
pipeline. The tag macro is rotated by 180 degrees (R180) and the data macro is
mirrored about the horizontal axis (MX), so both have their pins on the
channel side and their address ends toward the south. The eight bank slices
and the miss-engine slice share the core length east of the 21.6 um west end
equally, 57.94 um each. A slice holds the two macros, the channel and a 2 um
gap to its neighbour (16.72 + 22.5 + 16.72 + 2).

The data macro (84 um) leaves a south band of 48.6 um under it. The tag macro
(42 um) leaves 90.6 um of rows under it, which hold the rest of the bank
logic.

8.3 South band
--------------

The south band runs the whole length under the data macros. It holds the four
ports, each under its own pins, and the two crossbars. The crossbar wiring also
uses M6 over the macros.

8.4 Miss-engine slice and west end
----------------------------------

The miss engine takes a slice at the centre of the length, between banks 3 and
4 and below the ATS pins. It holds the tracker, the miss queue with both
register files, the governor with its SRAM, and the invalidation unit, so the
misses and completions of every port converge there over equal distances. The
AXI slave, the clock entry, the reset synchronizers and the scan ports sit at
the west end. The miss-engine slice is as wide as a bank slice, and the west
end takes 21.6 um of the length.

8.5 Pins
--------

The pins are placed by interface and edge as below. The pin counts follow from
the port list of the interface specification, section 2. The track share is the
pin count over the number of tracks along the edge, on M5 (north and south)
and M4 (west), both at a pitch of 48 nm.

======  =========================================  =====  ===========
Edge    Pins                                       Count  Track share
======  =========================================  =====  ===========
south   ``dma0`` to ``dma3`` request and response  720    6.3%
north   ``ats_req``, ``ats_cpl``, ``ats_inv``,     248    2.2%
        ``ats_icpl``
west    ``axi_*``, clocks, resets, ``scan_*``      143    5.0%
east    none                                       0      0%
======  =========================================  =====  ===========

The DMA ports follow the DMA engines' pin order, port 0 westmost. The 180 pins
of each port (request and response) form one group centred on its quarter of
the south edge, at 68.4, 205.3, 342.2 and 479.1 um from the west corner, with
bits ascending from west to east. The ATS pins are centred over the
miss-engine slice.

9 Power grid
============

The supply grid is built from the layers below. Signals use M1 to M7.

======  ===========  ==========================================================
Layer   Direction    Use
======  ===========  ==========================================================
M1, M2  horizontal   standard-cell rails along the rows
M5      vertical     straps, also down to the macros' M4 supply pins
M6      horizontal   straps, also down to the macros' M4 supply pins
M7      vertical     straps every 2.7 um
M8      horizontal   wide supply straps
M9      vertical     wide supply straps, block supply pins
======  ===========  ==========================================================

The static drop must stay within 3% of the supply on each of VDD and VSS. It is
computed with the macro powers below, which are estimates, and with the cell
activity of the workload run (``+test=workload``).

====================  =====  ===============  ==============
Macro                 Count  Power each (mW)  Total (mW)
====================  =====  ===============  ==============
fakeram_256x128       8      4.0              32.0
fakeram_256x64        8      2.5              20.0
fakeregfile_128x64    2      2.5              5.0
fakeram7_64x28        1      1.0              1.0
====================  =====  ===============  ==============

The macros draw 58 mW in all. Most of it is in the north half of the block,
where the bank macros stand. The strap pitches and widths, and the measured
drop, are given in the implementation document.

10 Budgets
==========

10.1 Single-cycle paths
-----------------------

The usable time for a single-cycle path on ``clk`` at the slow corner is
derived below. The derate term is the 5% OCV derate acting on the launch and
capture clock branches below their common point, about 250 ps each of the
expected 300 ps insertion, late on one and early on the other.

=============================================  ========
Term                                           ps
=============================================  ========
clock period                                   889
setup uncertainty                              -27
skew between launch and capture registers      -30
clock derate, 5% of 2 x 250 ps                 -25
usable                                         807
=============================================  ========

The estimates below were made before synthesis from the kit's Liberty and wire
RC at SS (scan flop clock to output 103 ps, repeated wire 0.5 to 0.86 ps/um).
They carry no derate of their own. With the 5% late derate on the data path, a
path fits when its estimate is at most 807 / 1.05, about 769 ps. The margin
column is taken against that figure and the upper estimate.

=========================================================  ==========  ======
Path                                                       Estimate    Margin
                                                           (ps)        (ps)
=========================================================  ==========  ======
port head broadcast to the farthest port (370 um), grant   630 to 660  109
port head to the far bank's input register (465 um)        550 to 650  119
bank input register to SRAM address, 10% macro derate      350         419
SRAM read to the registers beside the macro                280         489
tag compare, way select, permission check                  630         139
bank result to the farthest port (465 um)                  550 to 650  119
tracker merge compare, 32 entries                          700         69
tracker merge compare, 48 entries                          745         24
=========================================================  ==========  ======

The head broadcast and the tracker compare have the least margin. Placement
timing at the slow corner replaces these estimates, and the implementation
document and runs/ hold its figures.

10.2 Port boundaries
--------------------

Every port is registered at the boundary. The time left inside the block for
the path between the pin and its register is the period less the outside delay
and the setup uncertainty, as below. Port delays count from the mean clock
arrival at the block's registers.

=====  ===========  ============  ===========
Ports  Clock        Outside (ps)  Inside (ps)
=====  ===========  ============  ===========
DMA    ``clk``      311           551
ATS    ``clk``      445           417
AXI    ``clk_axi``  890           861
=====  ===========  ============  ===========

10.3 Latency and throughput
---------------------------

The hit latency is 7 clocks on every bank, equal to the limit, so the pipeline
has no spare stage. The latency run (``+test=latency``) measures it per bank on
RTL and netlist.

Sustained hits on random pages are limited by head-of-line blocking at the
ports. An estimate made before design, from a model of four ports, eight banks
and the rotating priority, gives 3.27 hits a clock with no bank slot taken by
fills or sweeps, 3.05 with 6% taken and 2.97 with 8%. The target of 3 hits a
clock therefore holds only on a warm cache and with little to spare. The
workload run (``+test=workload``) measures the figure, and runs/ holds it.

10.4 Cell count and tracker size
--------------------------------

The block holds about 115,000 standard cells. Synthesis of the frozen RTL in
run signoff-01 gives 25,221 flops and 115,133 cells, with the 19 macros
counted apart. The plan had estimated about 19,000 flops and 50,000 cells, or
2.63 cells a flop. The cells after synthesis are given below, per flop.

=======================================  =======  ========
Cells                                    Count    Per flop
=======================================  =======  ========
flip-flops (DFFHQNx1)                    25,221   1.00
logic gates                              69,227   2.74
inverters                                8,500    0.34
buffers                                  11,532   0.46
clock gates (ICGx1)                      651      0.03
tie cells                                2        0.00
total                                    115,133  4.57
=======================================  =======  ========

The macro wrappers add only the gating of each macro enable with
``scan_en``, which is mapped with the logic gates. The reset synchronizers
are counted with the flops.

The count is higher than the plan for two reasons. First, the mapping gives
3.6 cells besides each flop, against the 1.6 that the estimate allowed. The
kit's DFFHQN flop has neither an enable nor a reset, so every register bit
that holds its value or clears synchronously takes gates in front of its D
input, and ABC buffers the fanout under unit loads (implementation
document, section 2). Second, the RTL holds 33% more flops than the plan
assumed, 10,580 of them in the four ports. The timing cuts that followed the
first placements (runs place-02 to place-04) kept each port's in-order head
in registers, split the replay choice into two levels with a registered
pick, registered the park slots at the miss engine and gave each unit its
own reset register. Between run place-02 and the frozen RTL they added 1,403
flops and about 12,000 cells. The size of the block follows from these
figures as below.

=======================================  =======  ===================================
Step                                     Cells    Derivation
=======================================  =======  ===================================
plan                                     50,000   19,000 flops x 2.63
measured flops at the plan's ratio       66,371   25,221 flops x 2.63
measured mapping                         115,133  25,221 flops x 4.57
=======================================  =======  ===================================

``TRACKER_ENTRIES`` is a parameter of ``johnstone_iotlb``, passed to
``iotlb_tracker`` as ``ENTRIES``, with an accepted range of 16 to 48. It was
set to 16, the value that brings the cell count nearest the plan, after the
first synthesis (run place-01, 32 entries, 117,805 cells), and is fixed. The
size check of sign-off holds the synthesized count to 1.5 times the 100,000
cells of the limits. At most 25% of the cells may be SLVT.

11 Sizes and margins
====================

The main sizes of the design and the reasons for them are summarized below.

===========================  ============  ====================================
Quantity                     Value         Derivation
===========================  ============  ====================================
standard cells               115,133       25,221 flops x 4.57 cells a flop
                                           after synthesis (section 10.4)
cached pages                 4,096         8 banks x 256 sets x 2 ways, 16 MB
                                           of 4 KB pages
tag entry                    32 bits       valid, function[5:0], vpn[35:11],
                                           two in a 64-bit row
data way                     64 bits       ppn[39:0], two permissions, 22
                                           spare, two in a 128-bit row
descriptor                   128 bits      one 64-bit half in each register
                                           file
miss queue                   128           4 ports x quota of 32
tracker entries per port     8             ``TRACKER_ENTRIES`` / 2 at the
                                           fixed value of 16
ATS request id               6 bits        holds every entry up to 48
output FIFO                  8 + 1         a slot is held from issue in cycle
                                           1 to cycle 7, so 7 sustain one
                                           lookup a clock, and the ninth is
                                           kept for replays
initialization               256 clocks    256 sets, one tag row a clock in
                                           every bank, 64 ``FUNC_CFG`` rows in
                                           the same window
minimum reset                8 ``clk``     2-cycle synchronizer, one held
                                           ``clk_axi`` period, one spare
                                           ``clk_axi`` cycle
hit latency                  7 clocks      equal to the limit, no spare stage
hits a clock                 3.27          against 3.0, estimate with no fill
                                           or sweep slots
tracker compare margin       69 ps         32 entries, 24 ps at 48
utilization                  47%           starting value of the outline
===========================  ============  ====================================
