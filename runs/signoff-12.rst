.. ============================================================================
.. signoff-12.rst  Layout of the RTL that mends R34 to R44, macro clocks moved
.. ============================================================================

===================================================================
Run signoff-12: layout of the RTL of R44 with the macro clock stage
===================================================================

1 Setup
=======

The RTL is that of e7c7732, which mends design review R34 to R44, as in
signoff-11. The flow adds one stage after the tree, ``macro_clocks``
(``flow/macro_clocks.tcl``, implementation section 10.1): a macro whose
setup slack at SS from its outputs is below that into its inputs has its
clock pins moved up its leaf chain, while its inputs keep 40 ps at SS and
its clock pins the tree's 48 ps slew target, and its leaf buffer is
removed. It aims at the only failing paths of signoff-11 at global route,
from the configuration SRAM to the enables of the tracker copy registers'
clock gates.

A first attempt on 2026-12-30 ran the same step inside the tree stage
(commit bc282bc). The stage failed after 3,860 s, at the step's first
move, because the step called ``get1stSignalDriver``, which is not a
method of ``dbNet`` in this OpenROAD, and the session ended before another
tree run finished. The step became a stage of its own, so that it can run
again without the tree stage, and ``tree.tcl`` is that of dc7d4b4 again.

``make`` with ``NUM_THREADS = 8`` in the main checkout, whose ``build``
folder is a link to ``/var/cache/johnstone-iotlb/build`` on the build
machine, started at 06:34 on 2027-01-01. The first attempt's folder was
gone, so the folder began empty and every stage ran from the kit copy on.

The run is not finished. This record gives each stage as it ends.

2 Synthesis and placement
=========================

Synthesis, the floorplan, scan insertion, the grid and placement (about an
hour in all) gave the results of signoff-11 exactly: 128,049 cells with
the 19 macros, a starting utilization of 49.5% against the 47% target,
which stands in ``signoff/pending``, and at SS with ideal clocks:

.. code-block:: text

    timing (func, slow corner, placement parasitics)
      worst setup slack             0.0 ps
      total negative slack          0.0 ps
      worst hold slack             11.7 ps

The project's floorplan check (``make -f flow/Makefile -o place check``)
passed every item but the starting utilization, which it reports as open.
The early sign-off check on this placement (``signoff run --early``, run
early13, about 5 minutes at two jobs) passed its lock, placement,
exceptions, constrained and sdc items.

3 Clock tree
============

The tree stage (1,785 s) built the tree of signoff-11 again: 3,222
instances, leaves within -23.4 to +27.3 ps of the clock's mean at SS on the
placement estimate, and 11 of 31,476 clock pins over 60 ps at SS (worst
92.5 ps at the clock gate of miss-queue descriptor 25), for the ECO rounds'
driver sizing to mend on the extracted wires.

4 Macro clocks
==============

The ``macro_clocks`` stage (224 s) moved one macro, the configuration
SRAM, one net up its chain, from its leaf buffer ``clock_leaf_660`` to the
net of the tap-tree buffer ``clknet_leaf_19_clock_tap_8``, and removed the
leaf buffer. Slack at SS on the placement estimate with propagated clocks,
before any repair (``macro_clocks_summary.txt``):

.. code-block:: text

    configuration SRAM        into inputs   from outputs   clock pin slew
    on clock_leaf_660 (built)   +74.3 ps      -161.0 ps        38.4 ps
    one net up                  +53.2 ps      -136.8 ps        40.3 ps
    two nets up (rejected)                                   110.3 ps

The second net, that of the tap-tree buffer above, spans that buffer's
whole cluster, and the SRAM pin on it read 110.3 ps of slew against the
48 ps target, so the stage stopped there. The worst setup slack of the
block went from -161.0 to -136.2 ps. The other 18 macros stayed on their
leaves: the 16 bank macros and the high descriptor file have 322 ps or
more from their outputs, more than into their inputs, and the low
descriptor file (+127.0 ps from its outputs, +286.2 ps into its inputs)
would have read 64.5 ps of slew one net up.

The probe of signoff-11 (``flow/probe_sram_clock.tcl``) had read about
40 ps from two nets up on the global-route database; the slew at the pin
was not part of that probe.

5 Repair after the tree
=======================

The scan chains were restitched by leaf as before (16 chains, 1,833 or
1,834 flops on ``clk`` and 98 on ``clk_axi``). Before repair the tree's
propagated clocks gave -158.9 ps of setup and -56.9 ps of hold at SS. The
``cts`` stage (1,661 s) inserted 2,186 hold buffers:

.. code-block:: text

    timing (func, placement parasitics, propagated clocks)
      worst setup slack, slow             -35.9 ps
      worst hold slack, slow               17.7 ps
      worst setup slack, fast             160.1 ps
      worst hold slack, fast                3.9 ps
      total negative slack, setup       -1564.3 ps

Against signoff-11 at the same stage, setup is 24.8 ps better and the
total negative slack a fifth of its -7,206.7 ps. The failing paths are
still those from the configuration SRAM to the enables of the clock gates
of the tracker copy registers (entries 2, 5, 6 and 12, -26.2 to -35.9 ps).

6 Global route and repair
=========================

Global routing ended with no overflow on any layer (1,997,709 um, M2 at
45.0% and M3 at 46.2% of their tracks). The stage (3,939 s) read
-160.7 ps of setup on the routed estimate before repair
(``route_before_repair.rpt``); design repair inserted 364 buffers, setup
repair resized 2,010 instances and inserted 77 buffers, and hold repair
inserted 388 buffers (``route_global.txt``):

.. code-block:: text

    setup slack, global route -6.8
    hold slack, global route 7.8

Against signoff-11 at this stage (-26.7 ps, hold +7.7 ps) setup is
19.9 ps better. The failing paths of the report at SS on the routed
estimate (``route_global_paths.rpt``) are these four, none of them from
the configuration SRAM:

.. code-block:: text

    -6.8  inval.state[0]               -> tracker.joinable[13]
    -5.8  g_bank[0].bank.sweep[27]     -> g_bank[5].bank.modify_write
    -3.7  inval.state[0]               -> tracker.joinable[6]
    -0.1  dma0_req_data[12] (port)     -> g_port[0].port.head_bank[0]

With no overflow and setup within 7 ps, detailed routing was started on
``groute.odb`` at 09:56.

7 Detailed routing
==================

Detailed routing (``make -f flow/Makefile droute``, 12 router threads,
7,133 s, 37.9 GB at its peak) ended with every net routed and no violation
after 8 rounds (78,025 markers after round 0, 13,184 after round 1, 492
after round 3, 17 after round 4, 7 after rounds 5 and 6, none after round
7), and no antenna violation (``route_summary.txt``).

8 Extracted wires before the first ECO round
=============================================

The first ECO round (``make -f flow/Makefile eco``) was started on
``route.odb`` at 12:01. Its extraction of the routed database and its
reports before repair (``eco_paths_before.rpt``, ``eco_hold_before.rpt``,
``eco_electrical_before.rpt``) were written by 12:17; the repair itself
had not ended when the session had to land, and the stage was stopped.
On the extracted wires, before any ECO repair:

.. code-block:: text

    setup at SS   -58.9 ps  miss_queue.chosen_onehot[98] -> miss_queue.is_head[1]
                  -40.4 ps  epoch -> miss_queue.old_epoch_present
                  -39.2 ps  miss_queue.park_arbiter.upper_mask[0] -> m1_vpn[29]
                  -37.5 ps  inval.state[0] -> tracker.joinable[13]
    hold at FF     +1.3 ps  g_bank[7].bank.fill_new_way[33] -> g_bank[7].bank.data_sram.ram
    slew          837 pins over their limit with scan_en free, the worst
                  476.5 ps of 320 ps at the SE pins of the miss-queue
                  op2_register clock gate copies

Setup on the extraction is 52.1 ps worse than on the global-route
estimate, and the slew list is far longer than the 5 pins before
signoff-07's third round. Neither has been traced yet; both are for the ECO rounds, whose
repair of slew, setup and hold on the extraction has not run to an end on
this layout.

9 Where the run stands
======================

Not run to an end: the ECO
rounds, finish, GDS, sign-off, the project's netlist checks (the hit
latency on the routed netlist among them) and the views. The content
stamps of every stage through ``droute`` (``build/flow/stamps``) let
``make signoff`` at a later commit with the same flow inputs go on from
``route.odb``, if the build folder survives. From an empty folder the
stages through detailed routing took 5 hours 27 minutes here (06:34 to
12:01). In signoff-07 the third ECO round took 57 minutes and ``eco_fix``
with its routing 43, and the sign-off run 7,139 s, so a whole layout does
not fit in one session.
