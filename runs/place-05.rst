.. ============================================================================
.. place-05.rst  Placement of the CI run on a clean clone
.. ============================================================================

=================================================
Run place-05: CI on a clean clone of 106e6fc
=================================================

1 Setup
=======

``.ci/run`` ran on a clean clone of commit 106e6fc with an empty home folder
and a new build folder, as CI does, with ``NUM_THREADS = 8``. The RTL is that
of the commit, with the reset fixes found by the four-state check and every
scan chain ending on a reset register. The flow settings are the defaults of
the commit (``SYNTH_VTS = L``, ``FLOW_VTS = "L R SL"``, ``REPAIR_TNS = 20``).
A back-end run on another database shared the machine for the whole time.

2 Results
=========

The figures below are read from ``build/flow/reports`` of the run.

==============================  ================================
Figure                          Value
==============================  ================================
cells after synthesis           115,152
flip-flops                      25,221
clock gates                     651
die                             547.6 x 136.9 um (4.000:1)
utilization, synthesis          46.8%
utilization, placed             51.0%
setup WNS before repair_design  -197.5 ps
setup WNS before repair_timing  -184.7 ps
setup WNS, func, SS             +0.2 ps
setup TNS, func, SS             0.0 ps
hold WNS, func, SS (ideal)      -2.4 ps
SLVT share                      0.7% (872 cells)
electrical violations           0
CI steps                        8 passed, 0 failed, 64 min
global placement                41 min
place stage                     6 min
==============================  ================================

The worst path after repair runs from the tracker's fill selection to the
register that offers a fill as uncached:

.. code-block:: text

    Startpoint: tracker.fill_entry[1]$_DFF_P_
    Endpoint: tracker.offer_uncached$_DFFE_PP_
         51.3   51.3 v tracker.fill_entry[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
         69.8  314.8 v _167168_/Y (AO21x2_ASAP7_75t_R)
         64.1  694.9 v _186365_/Y (AO32x2_ASAP7_75t_SL)
         65.7  837.7 v _186366_/Y (AO22x2_ASAP7_75t_SL)
               837.9   data required time
                 0.2   slack (MET)

3 Diagnosis
===========

Setup at the slow corner is met after placement with ideal clocks, derates
and uncertainty, so the placement target of the trial netlist holds on the
final RTL. It differs from place-04 (-0.4 ps, 115,079 cells) only by the RTL
reset fixes and the thread count. Hold is judged after the clock tree.
