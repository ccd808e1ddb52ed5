.. ============================================================================
.. interface.rst  Ports, field layouts, registers and ordering rules
.. ============================================================================

=======================================
johnstone_iotlb interface specification
=======================================

1 Overview
==========

johnstone_iotlb translates the 48-bit I/O virtual addresses (IOVA) of four DMA
engines into 52-bit physical addresses. Each DMA port accepts one request a
clock and returns one response for every request. Translations are cached in
eight banks of 4 KB pages. A request that misses is parked, the translation is
fetched from the host over ATS, and the request is answered when it arrives.
Software configures each of the 64 PCIe functions over an AXI4-Lite port.

The core clock ``clk`` runs at 1.125 GHz (889 ps). ``clk_axi`` is ``clk``
divided by two, with its rising edges aligned to rising edges of ``clk``.
Every port is sampled on the rising edge of its own clock.

All stream interfaces use a ``_valid``, ``_ready`` and ``_data`` triple. A
transfer takes place in a cycle where ``_valid`` and ``_ready`` are both high.
Once asserted, ``_valid`` and ``_data`` are held until the transfer, except
during a reset of the sending side. ``_ready`` may depend on nothing but the
block's own state, never on ``_valid`` in the same cycle.

2 Ports
=======

The port list of the top level ``johnstone_iotlb`` is given below. ``P`` is the
DMA port number 0 to 3.

=====================  =====  =====  ========  ====================================
Port                   Dir    Bits   Clock     Function
=====================  =====  =====  ========  ====================================
``clk``                in     1                core clock, 889 ps
``clk_axi``            in     1                AXI4-Lite clock, ``clk`` / 2
``rst_n``              in     1      async     core reset, active low
``rst_axi_n``          in     1      async     AXI reset, active low
``dmaP_req_valid``     in     1      clk       DMA request valid
``dmaP_req_ready``     out    1      clk       DMA request ready
``dmaP_req_data``      in     96     clk       DMA request (table 3.1)
``dmaP_rsp_valid``     out    1      clk       DMA response valid
``dmaP_rsp_ready``     in     1      clk       DMA response ready
``dmaP_rsp_data``      out    80     clk       DMA response (table 3.2)
``ats_req_valid``      out    1      clk       ATS translation request valid
``ats_req_ready``      in     1      clk       ATS translation request ready
``ats_req_data``       out    64     clk       ATS translation request (table 4.1)
``ats_cpl_valid``      in     1      clk       ATS translation completion valid
``ats_cpl_ready``      out    1      clk       ATS translation completion ready
``ats_cpl_data``       in     96     clk       ATS translation completion (table 4.2)
``ats_inv_valid``      in     1      clk       ATS invalidation valid
``ats_inv_ready``      out    1      clk       ATS invalidation ready
``ats_inv_data``       in     64     clk       ATS invalidation (table 4.3)
``ats_icpl_valid``     out    1      clk       invalidation completion valid
``ats_icpl_ready``     in     1      clk       invalidation completion ready
``ats_icpl_data``      out    16     clk       invalidation completion (table 4.4)
``axi_awvalid``        in     1      clk_axi   write address valid
``axi_awready``        out    1      clk_axi   write address ready
``axi_awaddr``         in     12     clk_axi   write byte address
``axi_wvalid``         in     1      clk_axi   write data valid
``axi_wready``         out    1      clk_axi   write data ready
``axi_wdata``          in     32     clk_axi   write data
``axi_wstrb``          in     4      clk_axi   write strobes (ignored, section 5)
``axi_bvalid``         out    1      clk_axi   write response valid
``axi_bready``         in     1      clk_axi   write response ready
``axi_bresp``          out    2      clk_axi   write response
``axi_arvalid``        in     1      clk_axi   read address valid
``axi_arready``        out    1      clk_axi   read address ready
``axi_araddr``         in     12     clk_axi   read byte address
``axi_rvalid``         out    1      clk_axi   read data valid
``axi_rready``         in     1      clk_axi   read data ready
``axi_rdata``          out    32     clk_axi   read data
``axi_rresp``          out    2      clk_axi   read response
``scan_en``            in     1                scan shift enable, low in operation
``scan_in``            in     16               scan chain inputs
``scan_out``           out    16               scan chain outputs
=====================  =====  =====  ========  ====================================

Chain 15 is clocked by ``clk_axi`` and chains 0 to 14 by ``clk``. In the RTL
``scan_out`` is tied low and ``scan_in`` is unused. The chains are stitched
during implementation.

3 DMA ports
===========

3.1 Request
-----------

The request word is laid out as follows.

=========  =========  ==========================================================
Bits       Field      Meaning
=========  =========  ==========================================================
47:0       iova       I/O virtual address of the first byte
53:48      function   PCIe function, 0 to 63
58:54      stream     DMA stream within the port, 0 to 31
74:59      length     bytes in the access, minus one
75         posted     1 for a posted request (write), 0 for non-posted (read)
91:76      tag        returned unchanged in the response
95:92      reserved   ignored
=========  =========  ==========================================================

The page number is ``vpn = iova[47:12]`` and the page offset is
``iova[11:0]``. The access covers bytes ``iova`` to ``iova + length``. It
crosses a 4 KB boundary when ``iova[11:0] + length > 4095``.

3.2 Response
------------

The response word is laid out as follows.

=========  =========  ==========================================================
Bits       Field      Meaning
=========  =========  ==========================================================
51:0       pa         ``{ppn, iova[11:0]}`` when status is OK, else zero
67:52      tag        the request's tag
71:68      status     table 3.3
79:72      reserved   zero
=========  =========  ==========================================================

3.3 Status codes
----------------

Every request receives exactly one response with one of the status codes
below.

======  ============  ==========================================================
Code    Name          Meaning
======  ============  ==========================================================
0       OK            translated, permission granted
1       CROSS         the access crosses a 4 KB boundary; no lookup result is
                      used and no ATS request is made
2       PERM          the translation lacks the permission: a posted request
                      needs write permission and a non-posted request read
                      permission
3       ATS_FAULT     the host answered the translation request with an error
4       DISABLED      the function's ``enable`` bit is clear and the request
                      missed; no ATS request is made
======  ============  ==========================================================

Codes 5 to 15 are never returned. A request that hits is answered from the
cached translation whatever the function's ``enable`` bit. A request that
waits on a translation request sent before its function was disabled is
answered from that request's completion, with OK, PERM or ATS_FAULT, and not
with DISABLED.

3.4 Lookup
----------

A lookup hits only an entry of its own function and page. Pages are
interleaved over the banks by ``vpn[2:0]``, and the set within a bank is
``vpn[10:3]``. Each set holds two ways. The tag entry is {valid,
function[5:0], vpn[35:11]}, so a function never sees another function's
translation.

3.5 Latency and throughput
--------------------------

A hit is answered exactly 7 clocks after the request is accepted when no other
port requests the same bank and the output is not stalled. Cycle 0 is the
cycle in which ``dmaP_req_valid`` and ``dmaP_req_ready`` are both high, and
``dmaP_rsp_valid`` is high in cycle 7. This holds for posted hits of a stream
with nothing parked too, while the port replays parked responses of other
streams. A replayed response enters the response queue only in a clock that
no direct answer uses, unless it has waited 7 clocks because the port
answered directly in each of them. It then enters behind that clock's answer,
and direct answers leave one clock late until a clock without one. Each port accepts one request a clock
while its input queue (4 entries) has room. When ports meet on one bank, a
rotating priority picks one a clock, so a request waits at most 3 clocks for
its bank. A fill or sweep slot takes the bank ahead of every port.

3.6 Response order
------------------

Responses of one port may leave in any order, with one exception: the
responses to posted requests of one {port, stream} leave in the order in which
the requests were accepted, also when some of them missed. Non-posted
responses may pass and be passed by any other response. There is no order
between ports.

The response queue of each port holds 8 lookup results and one further entry
that only parked requests can use. Replayed responses wait at the port in a
two-entry hold until they enter the response queue. ``dmaP_rsp_ready`` may be held low for any
time. While it is low, the port stops accepting requests once its queues are
full, and the other ports continue.

4 ATS ports
===========

4.1 Translation request
-----------------------

One translation request is sent for each {function, page} that misses and is
not already being fetched. The request word is laid out as follows.

=========  =========  ==========================================================
Bits       Field      Meaning
=========  =========  ==========================================================
35:0       vpn        page number to translate
41:36      function   requesting function
47:42      id         request id, returned in the completion
63:48      reserved   zero
=========  =========  ==========================================================

A request is outstanding from its transfer on ``ats_req`` until the transfer
of its completion. At most one request with a given id is outstanding at any
time. The id is less than ``TRACKER_ENTRIES``. Two requests for one {function,
page} can be outstanding together only when an invalidation accepted while
the older one was outstanding has made it stale (section 4.3). A request
transferred in the clock in which an invalidation is accepted counts as
outstanding at acceptance.

4.2 Translation completion
--------------------------

The completion word is laid out as follows.

=========  =========  ==========================================================
Bits       Field      Meaning
=========  =========  ==========================================================
39:0       ppn        physical page number
40         read       read permission
41         write      write permission
42         error      the translation is not available; ppn and permissions are
                       ignored
48:43      id         id of the request being answered
95:49      reserved   ignored
=========  =========  ==========================================================

``ats_cpl_ready`` is high whenever the block is out of reset and initialized.
A completion whose id has no outstanding request, including one transferred
in the same clock as the request with that id, is accepted and dropped, and
changes no count.

4.3 Invalidation
----------------

An invalidation removes every cached translation of one function within an
aligned range of ``2^size`` pages. The invalidation word is laid out as
follows.

=========  =========  ==========================================================
Bits       Field      Meaning
=========  =========  ==========================================================
35:0       vpn        first page of the range; bits below ``size`` are ignored
41:36      function   function whose translations are removed
47:42      size       the range holds ``2^size`` pages; values above 36 are
                       taken as 36
63:48      itag       returned in the invalidation completion
=========  =========  ==========================================================

One invalidation is handled at a time. ``ats_inv_ready`` is high whenever
the core is out of reset and initialized and no invalidation is in progress.
It is low from the acceptance of an invalidation and rises in the clock after
the transfer of its completion.

4.4 Invalidation completion
---------------------------

The completion word holds the invalidation's ``itag`` in bits 15:0. It is sent
when all of the following hold:

* every set of the range has been swept in every bank,
* every translation request of the function for a page in the range that was
  outstanding at acceptance has been answered by its completion,
* every DMA response computed before the sweep ended has left the block, of
  any function or page.

A port that holds ``dmaP_rsp_ready`` low therefore delays every invalidation
completion.

After the completion, no response uses a translation that was in the range at
acceptance. A request for a page in the range that arrives later misses and
fetches the translation again.

5 Registers
===========

The AXI4-Lite port reaches the registers below. Addresses are byte addresses
of 32-bit words. Address bits 1:0 select a byte within a word and are
ignored, so an access reaches the word that holds its address. Byte strobes
are ignored as well, and every write writes the whole register. Bits not
listed read as zero.

==============  ===================  ====  =====================================
Address         Name                 Type  Function
==============  ===================  ====  =====================================
0x000           ``ID``               RO    0x4A4F0000 + ``TRACKER_ENTRIES``
0x004           ``STATUS``           RO    bit 0 initializing, bit 1
                                           invalidation in progress, bits 13:8
                                           tracker entries in use
0x010           ``HIT_COUNT``        RO    lookups that hit, modulo 2^32
0x014           ``MISS_COUNT``       RO    lookups that missed, modulo 2^32
0x018           ``ATS_COUNT``        RO    translation requests sent, modulo
                                           2^32
0x040 + 4k      ``CLASS_MASK[k]``    RW    k = 0 to 15, table 5.2
0x100 + 4f      ``FUNC_CFG[f]``      RW    f = 0 to 63, table 5.1
0x200 + 4f      ``FUNC_STAT[f]``     RO    f = 0 to 63, table 5.3
==============  ===================  ====  =====================================

An access to any other address, and a write to a read-only register, is
answered with SLVERR. A read answered with SLVERR returns zero. The counters
are cleared by ``rst_n``. A CROSS request takes a bank slot but uses no lookup
result, and is counted in neither ``HIT_COUNT`` nor ``MISS_COUNT``. The
entries in use of ``STATUS`` leave out entries that only keep an arrived
translation with no request waiting on them, so the field reads 0 at rest.

5.1 Function configuration
--------------------------

``FUNC_CFG`` is held in the governor's configuration SRAM. Its fields are
given below.

=========  ==========  =======  ================================================
Bits       Field       Reset    Function
=========  ==========  =======  ================================================
0          enable      1        the function may send translation requests
4:1        class       0        tenant class, which selects ``CLASS_MASK``
10:5       cap         8        most translation requests outstanding at once
15:11      burst       8        most tokens held
27:16      interval    1        clocks per token; 0 adds no tokens
=========  ==========  =======  ================================================

Each translation request takes one token when the block commits it for
sending, and a function commits a request only while it holds a token and has
fewer than ``cap`` requests outstanding or committed. The block holds at most
one committed request of a function that has not been transferred. A request
is outstanding from its transfer on ``ats_req`` until the transfer of its
completion. A function's token count starts at ``burst`` after
initialization and after a write of its row, never exceeds ``burst``, and
gains one token for every ``interval`` clocks that it spends below ``burst``.
A clock in which the count equals ``burst`` adds nothing, so with ``burst`` 1
and ``interval`` 10 a function that always has a miss waiting sends one request
every 11 clocks. In
any window of W clocks a function sends at most ``burst + W / interval + 1``
requests on ``ats_req``, also after ``ats_req_ready`` has been low. A write
takes effect for every request sent after its write response, because the
response waits until no request of the function committed before the write
remains to be transferred (section 5.4). The block holds tracker entries of a
function only for requests that its cap allows and whose tokens it holds or
gains within the next 16 clocks. An entry that loses its token or its room
under the cap, after a row write or when it must request again after an
invalidation, is given up, and its misses wait without it. A function's rate
therefore delays only its own misses. With ``cap`` 0 or ``burst`` 0 the
function's misses wait, without tracker entries, until the row is written
again.

5.2 Class masks
---------------

Bit ``2b + w`` of ``CLASS_MASK[k]`` allows functions of class ``k`` to fill way
``w`` of bank ``b``. The reset value is 0xFFFF. When a function's class allows
no way in a bank, translations for that bank are returned to the waiting
requests and not cached, so later requests for the page miss again.

5.3 Function status
-------------------

``FUNC_STAT`` is read from live counters. Its fields are given below.

=========  ==========  =========================================================
Bits       Field       Function
=========  ==========  =========================================================
5:0        issued      translation requests transferred on ``ats_req`` and not
                       yet completed
13:8       waiting     tracker entries waiting to send, a committed request
                       waiting for ``ats_req_ready`` among them, or waiting for
                       completion
20:16      tokens      tokens held
=========  ==========  =========================================================

5.4 Register access timing
--------------------------

A register access is passed to the core clock domain and answered within a
bounded time, except for the ``FUNC_CFG`` write below. A ``FUNC_CFG`` or
``FUNC_STAT`` access holds back the misses that read the configuration SRAM,
so it takes the SRAM within three clocks whatever the DMA load. The write
response
of a ``FUNC_CFG`` or ``CLASS_MASK`` write is sent after the new value is in
force. A ``FUNC_CFG`` write response also waits until no request of the
function that was committed before the write waits on ``ats_req``, so it is
not sent while such a request is presented and ``ats_req_ready`` stays low.
While it waits, the write channel takes no further write, and reads are
taken and answered within the bounded time.

6 Resets and initialization
===========================

``rst_n`` resets the core clock domain and ``rst_axi_n`` the AXI domain. Both
are asynchronous at the pins and may be asserted at any time, alone or
together. Each reset must be held low for at least 8 cycles of ``clk`` (4
cycles of ``clk_axi``) with both clocks running.

While ``rst_n`` is low and until initialization ends, every ``_ready`` and
``_valid`` output of the DMA and ATS ports is low. After ``rst_n`` rises, the
core takes 3 clocks to leave reset and then clears all tag rows and writes the
reset value of every ``FUNC_CFG`` row, which takes 256 clocks. Counting the
first rising edge of ``clk`` after ``rst_n`` rises as clock 1, the first DMA
request can be accepted at clock 260. ``STATUS`` bit 0 falls when
initialization ends.

A core reset alone clears every cached translation, the tracker, the parked
requests, the counters and the governor state. Responses not yet sent are
lost, and so are ATS requests and invalidations in progress. The host
interface must reset its ATS request and invalidation state for this block
together with ``rst_n``, because completions for requests sent before the
reset would otherwise reach new requests. A completion that arrives for an id
with no outstanding request is dropped.

The core reset takes effect 3 ``clk`` cycles after ``rst_n`` falls. An AXI
access that the core answered before then keeps its response, which is
presented at most 10 ``clk`` cycles after the fall. Every other access
accepted before the AXI ready outputs fall is answered with SLVERR. The AXI
slave sees the core reset through the core's reset synchronizer, so
``axi_awready``, ``axi_wready`` and ``axi_arready`` fall at the third rising
edge of ``clk_axi`` after ``rst_n`` falls at the latest. A transfer can still
be taken at that edge, and is answered with SLVERR. From the fourth edge the
ready outputs are sampled low until initialization ends. A write whose
address is accepted before ``rst_n`` falls and whose data is accepted after
initialization is answered with SLVERR and has no effect.

An AXI reset alone clears the AXI slave and cancels any access that is waiting
on the core side, so its result is never returned. The slave is reset through
its own two-flop synchronizer, so every AXI output falls just after the
second rising edge of ``clk_axi`` after ``rst_axi_n`` falls, and is sampled
low from the third until the reset ends. After it rises the slave takes 2 ``clk_axi`` cycles
to leave reset, and its ready outputs stay low until the core side is idle.
The DMA and ATS ports are not disturbed by an AXI reset.

7 Meeting points
================

The table below gives the outcome wherever two requests can meet on one
resource. "Order is free" means that either outcome is correct and a test must
accept both.

==================================================  ============================================================
Meeting                                             Outcome
==================================================  ============================================================
two ports, one bank, one clock                      rotating priority, the others retry in later clocks; which
                                                    port goes first is free
fill or sweep and a lookup, one bank                the fill or sweep slot takes the bank first
lookup and fill, one set                            a lookup that reads before the fill's write misses and is
                                                    answered from the arrived translation without a second ATS
                                                    request while the tracker entry is held; after the write it
                                                    hits
fill and sweep, one bank                            one read-modify-write per bank at a time; neither issues its
                                                    read until the other's write is done
two misses, one {function, page}                    merged onto one tracker entry, one ATS request
miss and completion, one entry, one clock           the miss is merged and becomes ready with the completion
invalidation and completion, one entry              a completion for an entry marked stale is discarded and the
                                                    translation is fetched again
invalidation and fill                               the fill in progress at acceptance completes before the
                                                    sweep, and is then swept
two misses, one stream list                         kept in acceptance order and replayed in that order
append and replay, one list, one clock              both take place
lookup result and replay, one output queue          both are taken; only a replay can use the ninth entry
allocation and AXI access, one configuration row    allocation first; the AXI access uses the next free cycle
two ports, one function's cap                       allocation order is free; the cap is never exceeded
==================================================  ============================================================
