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

5 Global route and repair
=========================

Global routing ended with no overflow on any layer (1,997,048 um, M2 at
44.9% and M3 at 46.1% of their tracks). Setup repair on the routed
estimate went from -149.5 ps to -25.3 ps at SS and hold repair from
-12.1 ps to the margin with 34 buffers, in 4,726 s:

.. code-block:: text

    setup slack, global route -26.7
    hold slack, global route 7.7

Every failing path of the report is of the family of section 4: the
configuration SRAM, clocked at 493.5 ps at SS on the routed estimate, to
the enables of the clock gates of tracker entries 0, 2, 4 and 5, clocked
at 372.5 ps (-22.2 to -26.7 ps). Setup at this stage read -7.9 ps in
signoff-09 and +17.6 ps in signoff-10, whose repair ended on the same
paths.

6 Where the run stopped
=======================

Detailed routing started at 03:46 and was stopped at 03:50, because it
takes about 2 hours 10 minutes on this design and the session had to land
before it could end. The content stamps of every stage through ``route``
(``build/flow/stamps``) let ``make signoff`` at a later commit with the
same flow inputs go on from ``groute.odb``. Not run: detailed routing, the
ECO rounds, finish, GDS, sign-off, the project's netlist checks (the hit
latency on the routed netlist among them) and the views.

The ECO rounds repair on extracted wires, where setup read 20 to 45 ps
better than at global route in earlier runs. Should the clock gate paths
stay short there, their cause is the 121 ps by which the gates' clock leads
the SRAM's: the SRAM's clock pin can move to an earlier leaf, or the copy
registers can load a free entry's row without the allocation verdict in
their enable. The first was probed on ``groute.odb`` with placement
parasitics (``flow/probe_sram_clock.tcl``, not a flow stage), which read
these paths about 36 ps worse than the global route estimate:

.. code-block:: text

    SRAM clock on                     to copy gates   into SRAM, setup SS   into SRAM, hold FF
    clock_leaf_660 (as built)            -62.6 ps          +81.9 ps             +35.3 ps
    clkbuf_leaf_19_clock_tap_8           -39.6 ps          +61.7 ps             +46.8 ps
    clkbuf_2_3_0_clock_tap_8             -22.8 ps          +49.5 ps             +49.5 ps

Hanging the SRAM two levels higher in its tap tree gains about 40 ps on the
failing paths and leaves the SRAM's own inputs over 49 ps at SS and FF. It
changes the tree stage, so every stage from the tree on would run again.
