.. ============================================================================
.. cts-06.rst  Spine with one level of flow-built cluster buffers
.. ============================================================================

================================================================
Run cts-06: the spine of cts-05 with tap trees built by the flow
================================================================

1 Setup
=======

The setup is that of cts-05 (``runs/cts-05.rst``), in a build folder of its
own, from branch ``cts06`` (not on main), three threads, beside cts-05. The
run was stopped after the tree stage for the same reason.

2 Change
========

The builder's tap trees of one to four levels were replaced by one level of
cluster buffers built in ``flow/tree.tcl``: the leaf drivers on each tap
were split into groups of at most 12 within 40 um (``split_groups``), and
each group got a BUFx12 at its centre, driven by the tap. Every register
was then exactly three cells below its tap. The late-leaf trim and the ECO's
port-leaf step learnt to move a leaf onto the net of a cluster buffer as
they do onto a tap-tree buffer.

3 Result
========

A column holds about 183 leaf drivers (2,923 over 16 taps), so each tap
drove about 22 cluster buffers spread over the whole column height of
132 um, a load that no tap size meets at 48 ps:

.. code-block:: text

    tree: 352 cluster buffers below the taps and the replica
    balance_taps: 2 tap buffers resized
    worst clock pin slew, slow          248.9 ps  clock_cluster_171/A
    clock pins over 60 ps, slow           401    of 30433

The taps are kept out of the slew sizing, since their sizes set the
balance, so 22 drivers stayed over the target. The corner mismatch of
cts-05 remained (tap 1 at +59.3 ps at SS and +10.1 ps at FF), and the
trims then put 1,699 BUFx2 stages ahead of early leaves, against 164 in
release 1.0's tree. The figures of the tree stage are given below, with
the arrivals of ``scripts/clock_tree_stages.tcl`` (5% late clock derate
included).

====================================  ===================
Figure                                cts-06, SS
====================================  ===================
clk insertion, mean                   409.5 ps
clk insertion, latest register        495.1 ps
register spread, min to max           130.7 ps
tap means, tap to tap                 86.4 ps
cluster buffers                       356
tap delay stages                      93
leaf delay stages, port leaf stages   1,699, 81
leaf offsets from the mean, SS / FF   -44.6 to +84.2 / -23.7 to +63.5 ps
worst clock pin slew, SS / FF         248.9 / 249.7 ps
clock pins over 60 ps, SS / FF        401 / 329 of 30,433
drivers over the 48 ps target         22
tree stage time                       2,878 s at 3 threads
====================================  ===================

4 Diagnosis
===========

One level between a tap and 183 leaf drivers is too few: either the tap
drives many clusters over the column, or each cluster drives many leaves,
and both exceed the slew target. The builder's trees, with their one to
four levels, meet the slew at the cost of depth and spread within a tap,
so release 1.1 keeps them (run cts-07). A flow-built tree of two balanced
levels below each tap is the next step for the spread within a tap and is
not part of this release.
