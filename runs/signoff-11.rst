.. ============================================================================
.. signoff-11.rst  Layout of the RTL that mends R34 to R44
.. ============================================================================

=======================================================
Run signoff-11: layout of the RTL that mends R34 to R44
=======================================================

1 Setup
=======

``make signoff`` with ``NUM_THREADS = 8`` in the main checkout, whose
``build`` folder is a link to ``/var/cache/johnstone-iotlb/build`` on the
build machine, started at 00:20 on 2026-12-30 at commit e7c7732. The build
machine had been replaced since signoff-10, so the folder began empty and
every stage runs from the kit copy on. The RTL adds the mend of design
review R44 (register port) to that of signoff-10. Later commits change only
the testbench, the documents and the run records, which the flow stages do
not read.

The run is not finished. This record gives each stage as it ends.

2 Synthesis and placement
=========================

Synthesis gave 128,049 cells with the 19 macros, 357 fewer than for
signoff-10, and a starting utilization of 49.5% against the 47% target,
which stands in ``signoff/pending``. The placement met setup at SS with
ideal clocks:

.. code-block:: text

    timing (func, slow corner, placement parasitics)
      worst setup slack             0.0 ps
      total negative slack          0.0 ps
      worst hold slack             11.7 ps
    area
      cells                     21085.6 um2
      utilization                  53.6 %
    threshold voltage (logic cells, taps aside)
      SLVT share                    0.4 %

The project's floorplan check on this placement (``make -f flow/Makefile
-o place check``) passed every item but the starting utilization, which it
reports as open.

The early sign-off check on this placement (``signoff run --early
build/flow/place.odb``, 5 minutes at two jobs, run early11) passed its
lock, placement, exceptions, constrained and sdc items.

3 Clock tree
============

The tree stage (2,005 s) added 3,222 instances. On the placement estimate
the leaves lie within -23.4 to +27.3 ps of the clock's mean at SS, against
-22.4 to +51.2 ps in signoff-10, and 11 of 31,476 clock pins read over
60 ps at SS (82 in signoff-10), the worst 92.5 ps at the clock gate of
miss-queue descriptor 25, for the ECO rounds' driver sizing to mend on the
extracted wires.

.. code-block:: text

    clock    corner  sinks      min     mean      max     skew
    clk      slow    27498    423.1    446.5    473.9     50.8
    clk      fast    27498    289.6    302.2    330.1     40.5
    clk_axi  slow       98    440.2    446.4    454.8     14.6
    clk_axi  fast       98    297.9    302.0    307.3      9.4

4 Repair after the tree
=======================

Before repair the tree's propagated clocks gave -161.9 ps of setup and
-55.7 ps of hold. After repair (2,182 hold buffers):

.. code-block:: text

    timing (func, placement parasitics, propagated clocks)
      worst setup slack, slow             -60.7 ps
      worst hold slack, slow               17.7 ps
      worst setup slack, fast             148.9 ps
      worst hold slack, fast                3.9 ps
      total negative slack, setup       -7206.7 ps

The ten worst paths are those of signoff-10, 16 to 38 ps worse: they start
at the configuration SRAM, whose clock pin hangs on a late leaf (460 ps
at SS), and end at the clock gates of tracker entries 2, 5, 6 and 12, whose
clock arrives at 365 ps. The path is 575 ps of logic after the macro's
240 ps clock-to-output, so the 95 ps by which the gate's clock leads the
macro's decides it. Repair at global route, with wires routed, comes next.
