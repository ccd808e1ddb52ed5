.. ============================================================================
.. signoff-08.rst  Closure of release 1.1 with the new clock tree
.. ============================================================================

============================================================
Run signoff-08: the tree of release 1.1 closed at one commit
============================================================

1 Setup
=======

The run is ``make signoff`` with ``NUM_THREADS = 8`` in the main checkout
(``/work/main``), whose ``build`` folder is a link to
``/var/cache/johnstone-iotlb/build`` on the build machine, at commit
1bfe246. It started at 21:03 on 2026-12-27. The stages through ``place``
were kept by their content stamps from the rebuild of release 1.0's
placement earlier that day (``place.odb`` md5 5872a7d1, equal to that of
signoff-07), since their inputs are the same at both commits, and every
stage from ``tree`` on runs again. A first start at 225868a, at 20:07, was
stopped in its ``cts`` stage when run cts-07 showed the early branches
below split tap-tree buffers (``runs/cts-07.rst``); its tree stage wrote
the same ``tree.odb`` as cts-07.

The run is not finished. This record gives each stage as it ends; the
stages through ``route`` have ended.

2 Tree stage
============

The tree stage took 3,496 s at eight threads. Its second leaf trim, after
the last slew sizing, moved 38 leaves up and put 54 BUFx2 stages ahead of
early leaves:

.. code-block:: text

    trim_leaves clock_skew_delay: 57 late leaves moved up, 25 undone
    trim_leaves clock_skew_delay: 49 early leaves, stage delay slow 19.2 fast 11.2 ps
    trim_leaves clock_port_delay: 18 late leaves moved up, 12 undone
    tree: after the last sizing, 38 leaves moved up, 54 leaf delay stages

The figures on the placement estimate are given below against the same
stage of release 1.0's tree and of cts-07, read with
``scripts/clock_tree_stages.tcl`` (5% late clock derate included).

====================================  ==============  ==============  ==============
Figure, placement estimate            Release 1.0     cts-07          signoff-08
====================================  ==============  ==============  ==============
clk insertion, mean, SS / FF          460.6 / 312.5   445.7 / 302.0   445.7 / 302.1
clk insertion, latest, SS / FF        477.4 / 325.1   470.2 / 323.1   470.5 / 324.9
register spread, SS / FF              41.5 / 27.2     64.3 / 46.8     46.2 / 36.3
tap means, tap to tap, SS             7.5             11.0            9.8
worst leaf input spread in a tap, SS  41.5            64.2            44.3
clk_axi mean less clk mean, SS / FF   -4.4 / -3.6     -5.2 / -3.5     -5.2 / -3.6
worst clock pin slew, SS / FF         48.2 / 43.2     48.0 / 45.9     56.9 / 47.2
leaf delay stages, port leaf stages   164, 15         168, 16         219, 19
====================================  ==============  ==============  ==============

All figures are in ps. The second trim brought the spread at SS from 64.3
back to 46.2 ps. It also moved leaves onto drivers that the last sizing
had sized without them, as design review R32 expected: the worst clock pin
rose from 48.0 to 56.9 ps at SS, at the clock input of
``g_port[1].port.g_store[1].store_entry.clock_gate.gate_split_1``, still
under 60 ps on the estimate; the ECO sizes its driver if it reads over 55 ps
on the extracted wires.

3 Repair after the tree
=======================

``cts`` took 1,223 s. On the placement estimate with propagated clocks it
left setup at SS 9.3 ps short on a total of 77.9 ps, and hold at +16.4 ps
at SS and +4.2 ps at FF, with 2,244 hold buffers:

.. code-block:: text

    timing (func, placement parasitics, propagated clocks)
      worst setup slack, slow              -9.3 ps
      worst hold slack, slow               16.4 ps
      worst setup slack, fast             159.6 ps
      worst hold slack, fast                4.2 ps
      total negative slack, setup         -77.9 ps

The same stage of run cts-04 (variant E2, release 1.0's tree on
signoff-02's placement) left -59.0 ps and 2,489 hold buffers. The route
stage repairs setup again on the global route with a margin of 20 ps
(section 10.3 of the implementation document).

4 Global route
==============

Global routing ended with no overflow on any layer, 1,712,172 um of wire
over 126,515 nets, in 2 min 33 s after pin access. Before repair, setup at
SS read -96.6 ps and hold -6.7 ps on the global-route parasitics, and
repair_design left 1,636 endpoints under the route stage's 20 ps setup
margin, the worst -81.0 ps at ``g_bank[6].bank.modify_write``:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1217851        476841           39.15%             0 /  0 /  0
    M3             1978800        785270           39.68%             0 /  0 /  0
    M6             1802008        506927           28.13%             0 /  0 /  0
    Total          9180617       2475924           26.97%             0 /  0 /  0
    worst slack max -96.6
    worst slack min -6.7
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -81.009 |   -74133.2 |   -18385.2 |   1636

Setup repair took every endpoint to its margin in one pass (899 cells
resized, 727 of them to a faster threshold, 13 buffers), and hold repair
then put in 4 hold buffers for the 876 endpoints under the 8 ps margin.
The stage ended after 3,353 s at 6.0 GB with no antenna violation:

.. code-block:: text

        final |       2 |     899 |       13 |      3 |    17 |    +0.0% |   20.070 |   -70539.5 |        0.0 |      0
        final |       0 |       4 |            0 |    +0.1% |   8.007 |   0.000 | miss_queue.g_descriptor[22].list_register.q[4]$_DFF_P_/SI
    setup slack, global route 19.7
    hold slack, global route 8.0

signoff-04, the last run whose record gives it, read +19.4 ps of setup at
global route. ``droute`` started at 23:23 and was stopped when the session
ended.

5 End of the run
================

The run did not go on. Release 1.1's clock tree was deferred behind the
four RTL faults of specification section 4 found later (design review R34
to R37), and the mended RTL changes the netlist that this run placed, so
none of its databases can be reused. The run has no figure after the
route stage, and release 1.0 (signoff-07) remains the signed-off layout.
