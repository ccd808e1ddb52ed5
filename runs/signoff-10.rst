.. ============================================================================
.. signoff-10.rst  Layout of the RTL that mends R34 to R43
.. ============================================================================

=======================================================
Run signoff-10: layout of the RTL that mends R34 to R43
=======================================================

1 Setup
=======

``make signoff`` with ``NUM_THREADS = 8`` in the main checkout, whose
``build`` folder is a link to ``/var/cache/johnstone-iotlb/build`` on the
build machine, started at 06:53 on 2026-12-29 at commit c657ef0. Its RTL
adds the mend of design review R43 to that of signoff-09, so every stage
from synthesis on runs again, and none of signoff-09's databases is used.
Later commits change only the testbench and documents, which the flow
stages do not read.

The run is not finished. This record gives each stage as it ends.

2 Synthesis and placement
=========================

Synthesis gave 128,406 cells with the 19 macros, 1,866 more than for
signoff-09 (the descriptors' ``wants_entry`` flags and the per-port
summary of R43 among them), and a starting utilization of 49.6% against
the 47% target. The placement met setup at SS with ideal clocks:

.. code-block:: text

    timing (func, slow corner, placement parasitics)
      worst setup slack             0.1 ps
      total negative slack          0.0 ps
      worst hold slack             11.7 ps
    area
      utilization                  53.6 %
    threshold voltage (logic cells, taps aside)
      SLVT share                    0.3 %

The early sign-off check on this placement (``signoff run --early
build/flow/place.odb``, 5 minutes at two jobs) passed its lock, placement,
exceptions, constrained and sdc items, and the project's floorplan check
passed every item but the starting utilization, which stands in
``signoff/pending``.

3 Clock tree
============

The tree stage added 3,157 instances. On the placement estimate the leaves
lie within -22.4 to +51.2 ps of the clock's mean at SS, and 82 of 31,427
clock pins read over 60 ps at SS, the worst 107.5 ps at the input of a
tap tree buffer (``clkbuf_4_3__f_clock_tap_14_net``), for the ECO rounds'
driver sizing to mend on the extracted wires.

.. code-block:: text

    clock instances added                3001
    instances added by the stage         3157
    leaf delay stages                     205
    port leaf delay stages                 76
    leaf offsets, slow                  -22.4 ps to +51.2 ps over 2846 leaves
    worst clock pin slew, slow          107.5 ps  clkbuf_4_3__f_clock_tap_14_net/A
    clock pins over 60 ps, slow            82    of 31427

Before repair with propagated clocks, setup read -158.0 ps (2,327
endpoints) and hold -61.2 ps (2,730 endpoints).

4 Repair after the tree
=======================

``cts`` took 2,708 s. Setup repair took the worst setup slack at SS from
-158.0 to -21.7 ps (321 endpoints left), and hold repair put in 2,288 hold
buffers. On the placement estimate with propagated clocks the stage ended
at:

.. code-block:: text

    timing (func, placement parasitics, propagated clocks)
      worst setup slack, slow             -22.0 ps
      worst hold slack, slow               20.9 ps
      worst setup slack, fast             144.7 ps
      worst hold slack, fast               -0.8 ps
      total negative slack, setup       -2258.2 ps

The ten worst paths all start at the configuration SRAM and end on the
clock gates of tracker entries' key and row-copy registers (-22.0 to
-17.3 ps), which is the allocation path of the miss engine's M2 stage: the
row's cap and burst compares, the allocation verdict and the entry decode.
signoff-09 had the same kind of path at -17.9 ps after its tree, with a
total of -285.8 ps. The route stage repairs setup again on the global
route with a margin of 20 ps.
