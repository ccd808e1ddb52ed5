.. ============================================================================
.. cts-01.rst  First clock tree on the placed design
.. ============================================================================

=================================================
Run cts-01: first clock tree and hold repair
=================================================

1 Setup
=======

``flow/cts.tcl`` ran on the placed database of place-04 (RTL 571870d) with
``NUM_THREADS = 6``, ``FLOW_VTS = "L R SL"`` and ``HOLD_MARGIN = 5``. A first
attempt with full setup repair after the tree (``SETUP_REPAIR_PASSES``
empty) printed no progress row in 30 minutes on 3,322 failing endpoints and
was stopped. The run recorded here skipped setup repair
(``SETUP_REPAIR_PASSES = 0``) and repaired hold only.

The tree is built from a trunk of four stages from the west ``clk`` pin to a
root at the centre of the length, with the SRAM clock pins taken off the tree
before it is built and hung on register leaves after it. The DMA port
registers hang on one branch, and ``clk_axi`` gets delay stages until its
insertion matches that of ``clk``.

2 Results
=========

The figures below are read from ``build/flow_vt/reports/cts_summary.txt`` and
``cts_clocks.txt`` (placement parasitics, propagated clocks).

==============================  ==============  ==============
Figure                          Slow            Fast
==============================  ==============  ==============
clk insertion, mean             853.7 ps        532.9 ps
clk skew (max - min)            64.1 ps         65.9 ps
port register offset, worst     +39.3 ps        +29.6 ps
port limit                      44.5 ps         44.5 ps
clk_axi insertion, mean         892.3 ps        494.9 ps
worst setup slack               -231.0 ps       +126.6 ps
worst hold slack                -47.2 ps        -67.1 ps
==============================  ==============  ==============

The tree has 4,007 buffers and 457 delay buffers. Hold repair inserted 18,605
buffers (4.9% of area) and ended at -67.1 ps with
``g_bank[7].bank.tag_sram.ram/wd_in[63]`` as its worst endpoint. The stage
took 33 minutes and 4.0 GB.

3 Diagnosis
===========

Placement met setup with ideal clocks. With the tree in place the worst setup
endpoint is the enable of a token bucket's clock gate
(``governor.g_bucket[9].bucket_register.clock_gate``). The gate sits high in
the tree, so its clock arrives a large part of the 854 ps insertion before
the clocks of the registers that compute its enable, and the enable path
loses that time. Most hold buffers sit on scan paths from one flop's QN to
the next flop's SI, which have no logic and see the 64 ps of skew. The SRAM
data inputs keep the worst hold slack, since the macros need 50 ps of hold.

4 Next
======

Clock gates must be placed and clocked near their registers, or their enables
must be registered earlier. Scan stitching should order each chain by clock
leaf so that neighbouring flops share a leaf, which removes most of the hold
buffers.

5 Routing attempt
=================

``flow/route.tcl`` then ran on ``cts.odb`` with 6 threads. Pin access took 7
minutes. Global routing on M2 to M7 found overflow after its first pass and
ran its 50 extra iterations in about 60 minutes without removing it, then
began to drop the non-default rules of clock nets:

.. code-block:: text

    M2  Horizontal  2025320  966177  52.30%
    M3  Vertical    2664009 1648702  38.11%
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
        clknet_0_miss_queue.g_descriptor[107].next_register.clock_gate.gated_clk

The run was stopped there, 79 minutes after it started, without a congestion
report. No routed database, GDS or sign-off run exists. The 18,605 hold
buffers added 4.9% of cell area and their nets on top of a placement at 51%
utilization, and M2 keeps under half of its tracks. The next attempt must cut
the hold buffers (chain order by clock leaf, SRAM hold from the tree) and
read the congestion map at the first global-route pass, before any extra
iterations.
