.. ============================================================================
.. place-01.rst  First synthesis and placement at 889 ps
.. ============================================================================

===============================================
Run place-01: first synthesis and placement
===============================================

1 Setup
=======

The run took the RTL of commit 771dbe9 (``TRACKER_ENTRIES`` = 32) through
``make place`` with ``NUM_THREADS = 8``: synthesis at 889 ps with LVT and RVT
cells, floorplan at 47% utilization, scan swap, power grid, timing-driven
global placement, scan stitching, ``repair_design`` and detailed placement.

2 Results
=========

The figures below are read from ``build/flow/reports`` of the run.

==============================  ================================
Figure                          Value
==============================  ================================
cells after synthesis           117,805
flip-flops                      24,831
cell area after synthesis       16,504 um2
die                             549.7 x 137.4 um
utilization after placement     52.1%
SLVT share                      0.0%
setup WNS, func, SS             -2,578 ps
setup TNS, func, SS             -4,531,353 ps
violating endpoints             8,430
hold WNS, func, SS (ideal)      -1.3 ps
==============================  ================================

3 Diagnosis
===========

The worst endpoints were grouped by register. The worst groups lie in the miss
engine, with single-cycle paths that cross several units:

.. code-block:: text

     -2578.1    128 miss_queue.replay_arbiter.upper_mask[]
     -1450.8     64 tracker.state[]
     -1391.7     32 tracker.fill_arbiter.upper_mask[]
     -1254.3    256 tracker.waiters[]
     -1035.5     75 g_bank[].bank.fill_register
      -956.1   1152 governor.bucket[]
      -774.0      4 g_port[].port.credit_return

The worst path starts at a tracker entry state, selects the ready list heads
of all 128 stream lists through each head's entry, and ends in the 128-way
replay arbiter in the same clock. The fill path runs from the tracker's fill
arbiter through the bank slot broadcast into every bank, and the park credit
path from the tracker state into the port. In the ports and banks the hit
path itself is near the period, and the failing port endpoints are the
in-order stage's control registers that depend on miss-engine state.

The cell count is more than twice the plan's estimate of about 50,000. The
plan assumed 19,000 flip-flops; the RTL has 24,831, and the ASAP7 mapping of
enabled registers with a synchronous reset adds a gate for every bit. A trial
synthesis with Yosys ``clockgate`` (702 clock gates) removed only 1% of the
cells, so clock gating does not explain the count.

4 Follow-up
===========

The miss-engine paths were cut in the RTL before the next run: two-level
priority encoders, replay from registered readiness, a registered list
compare stage in the miss queue, a four-stage ATS issue pipeline, registered
fill offers and a split governor token check. ``TRACKER_ENTRIES`` was set to
16, the value nearest the 50,000-cell estimate. Run place-02 shows the result.
