.. ============================================================================
.. cts-07.rst  H-tree with one buffered level fewer
.. ============================================================================

==============================================================
Run cts-07: the H-tree of release 1.0 with its level 4 as wire
==============================================================

1 Setup
=======

The setup is that of cts-05 (``runs/cts-05.rst``), from branch ``cts07h``
(not on main) with four threads, and the tree stage ran to its end. Two
earlier starts of this variant were stopped within their first half hour
and are not figures of this record: one with 136 um trunk stages and one
level of flow-built clusters, whose slew cts-05 and cts-06 had shown to
fail, and one with 136 um stages and the builder's trees. The tree stage
of the closure run signoff-08 at 225868a, with eight threads, wrote a
``tree.odb`` of the same md5 (3891e537) as this run's four-thread one.

2 Change
========

The trunk and the H-tree are those of release 1.0, but the level-4 buffers
of the H-tree are wire junctions. Each buffer at an eighth point then
drives two 34 um arms that split into 17 um arms to its four taps, 136 um
of wire, as a buffer at a quarter point does. The path from the
pin through every tap has eight BUFx16f stages, the tap included, against
nine, and the ``clk_axi`` replica has eight stages. The builder's tap trees and the rest of the stage are those of
release 1.0.

3 Result
========

The taps stay balanced at both corners, as in release 1.0, since every
tap sees the same wire and cells from the pin:

.. code-block:: text

    balance_taps: stage delay slow 19.6 fast 12.7 ps
    balance_taps: clock_tap_0    3 stages, BUFx12     slow -3.0 fast -2.1
    balance_taps: clock_tap_10   1 stages, BUFx12f    slow +6.4 fast +4.1
    balance_taps: clock_tap_12   2 stages, BUFx12f    slow +5.9 fast +3.0
    balance_taps: clock_tap_15   2 stages, BUFx12     slow -1.8 fast -1.0

The figures of the tree stage, with the arrivals of
``scripts/clock_tree_stages.tcl`` (5% late clock derate included), are
given below against release 1.0's tree on the same database.

====================================  ==============  ==============
Figure, placement estimate            Release 1.0     cts-07
====================================  ==============  ==============
clk insertion, mean, SS / FF          460.6 / 312.5   445.7 / 302.0 ps
clk insertion, latest, SS / FF        477.4 / 325.1   470.2 / 323.1 ps
register spread, SS / FF              41.5 / 27.2 ps  64.3 / 46.8 ps
tap means, tap to tap, SS             7.5 ps          11.0 ps
worst leaf input spread in a tap, SS  41.5 ps         64.2 ps
clk_axi mean less clk mean, SS / FF   -4.4 / -3.6 ps  -5.2 / -3.5 ps
worst clock pin slew, SS / FF         48.2 / 43.2 ps  48.0 / 45.9 ps
tap delay stages                      17              18
leaf delay stages, port leaf stages   164, 15         168, 16
tree stage time                       about 48 min,   3,064 s at 4
                                      3 threads       threads
====================================  ==============  ==============

On the global route of the same database (``scripts/clock_tree_stages.tcl``
with the router settings of ``flow/route.tcl``, 2,673 s at three threads)
the figures are given below.

====================================  ==============  ==============
Figure, global route                  Release 1.0     cts-07
====================================  ==============  ==============
clk insertion, mean, SS / FF          477.7 / 328.5   458.8 / 314.3 ps
clk insertion, latest, SS / FF        514.1 / 364.7   491.8 / 344.9 ps
register spread, SS / FF              60.2 / 55.1 ps  73.9 / 56.5 ps
tap means, tap to tap, SS             21.0 ps         17.8 ps
clk_axi mean less clk mean, SS / FF   -6.7 / -6.8 ps  -5.0 / -4.6 ps
tree pins over 60 ps, SS / FF         34 / 12         9 / 7
worst tree pin slew, SS / FF          115.7 / 94.8    66.1 / 66.5 ps
====================================  ==============  ==============

4 Diagnosis
===========

The junctions took 15 ps off the mean and 7 ps off the latest register at
SS on the estimate, and 19 ps and 22 ps on the global route, with fewer and
smaller slew misses there. The spread grew, and both its ends lie in tap 10 below the builder's
tree, among the output registers of port 2:

.. code-block:: text

    earliest  clock_tap_10  clkbuf_slew_28  clkbuf_2_1_0_clock_tap_10_net  gate_split_1  406.0 ps
    latest    clock_tap_10  clkbuf_0_clock_tap_10_net  clkbuf_2_0_0_clock_tap_10_net
              clkbuf_leaf_48_clock_tap_10_net  gate          470.2 ps

``clkbuf_slew_28`` is a copy that the last slew sizing split from the
tap's first tree buffer, after the leaves had been trimmed, so the branch
below it is one level short and came 39.7 ps before the mean. The tree
stage of release 1.1 therefore trims the leaves once more after that
sizing (1bfe246), and the closure run signoff-08 carries this tree with
that change.
