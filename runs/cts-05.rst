.. ============================================================================
.. cts-05.rst  Spine from the west pin with delayed taps
.. ============================================================================

============================================================
Run cts-05: a spine of 130 um stages with delay-matched taps
============================================================

1 Setup
=======

The stage ``tree`` of ``flow/Makefile`` ran on the placed database of
release 1.0 (``place.odb`` rebuilt at c2f3c24, md5 5872a7d1, equal to that
of signoff-07), copied into a build folder of its own with the run-time
Liberty copies, as

.. code-block:: text

    make -f flow/Makefile BUILD=<folder> NUM_THREADS=3 -o place -o stitch \
        -o place_global -o pdn -o scan -o floorplan -o synth -o kit cts

The scripts are those of c2f3c24 with ``flow/tree.tcl`` and
``flow/clocks.tcl`` changed as below (branch ``cts05``, not on main). The run
was stopped after the tree stage, whose figures already missed the
targets by a wide margin, so it has no ``cts`` stage and no global route.
Figures come from ``tree.log``, ``tree_summary.txt`` and
``scripts/clock_tree_stages.tcl`` on its ``tree.odb`` (placement
parasitics, propagated clocks, ``func``).

2 Change
========

The trunk and the H-tree of release 1.0 were replaced by a spine: four
BUFx16f stages at x = 2.2, 132.2, 262.2 and 392.2 um on the spine row, at
the best spacing of implementation section 10.1.1, the last one driving the
137 um to the east end. The 16 taps stood on the spine row at the centre of
their columns, each fed from the spine net passing it, so tap 15 was four
stages from the pin. ``balance_taps`` brought the earlier taps to the
latest with BUFx12 stages, up to 16 of them. The tap trees, leaf drivers,
sizes, trims and the ``clk_axi`` replica (now five stages) were those of
release 1.0.

3 Result
========

The taps cannot be balanced at both corners. A BUFx12 stage measured
15.0 ps at SS and 7.1 ps at FF, while the spine that it stands in for is
largely wire, whose delay is the same at both corners. The count that
leaves each tap nearest the target at its worse corner left the west taps
far apart at SS and FF:

.. code-block:: text

    balance_taps: stage delay slow 15.0 fast 7.1 ps
    balance_taps: clock_tap_0    14 stages, BUFx12f    slow +36.2 fast -7.9
    balance_taps: clock_tap_2    11 stages, BUFx12f    slow +45.3 fast +1.5
    balance_taps: clock_tap_8    4 stages, BUFx12f    slow +15.1 fast -6.7
    balance_taps: clock_tap_15   2 stages, BUFx12f    slow +4.3 fast -0.2

The spine stages also read too much slew. A 130 um stage carries about
26 fF of wire and the tap inputs on it, and its far end is wire-limited,
with nearly the same slew at both corners:

.. code-block:: text

    clock_spine_1   BUFx16f  slew_in   81.6/  78.4  fanout   5  cap 33.65
    clock_spine_2   BUFx16f  slew_in   84.3/  80.7  fanout   4  cap 32.23
    clock_spine_3   BUFx16f  slew_in   79.7/  75.5  fanout   5  cap 33.75

The figures of the tree stage are given below, with the arrivals of
``scripts/clock_tree_stages.tcl``, which carry the constraints' 5% late
clock derate. Release 1.0's tree on the same database reads a mean of
460.6 ps and a latest register of 477.4 ps at SS, with 41.5 ps of spread
(implementation section 10.1.3).

====================================  ===================
Figure                                cts-05, SS / FF
====================================  ===================
clk insertion, mean                   419.8 / 289.0 ps
clk insertion, latest register        458.8 / 316.2 ps
register spread, min to max           73.1 / 45.5 ps
tap means, tap to tap                 38.7 / 22.5 ps
tap delay stages                      94
leaf delay stages, port leaf stages   460, 21
leaf offsets from the mean            -34.0 to +38.8 / -18.4 to +25.5 ps
worst clock pin slew                  84.3 / 80.7 ps (``clock_spine_2/A``)
clock pins over 60 ps                 19 / 16 of 29,452
drivers over the 48 ps target         8
tree stage time                       2,940 s at 3 threads
====================================  ===================

4 Diagnosis
===========

A tree whose taps sit at different wire distances from the pin must make
up the wire with cells, and cells scale by about 2.1 between SS and FF
where the spine scales by much less, so the balance leaves tens of ps at
one corner or the other. The 130 um spacing of section 10.1.1 is the
spacing of least delay and ignores the slew: on the placement estimate it
reads about 80 ps at SS. The spine took 41 ps off the mean insertion, but
the latest register gained only 18.6 ps, because the tap means stand
38.7 ps apart. Both results moved the tree of release 1.1 back to paths of
equal wire and equal stages from the pin (run cts-07).
