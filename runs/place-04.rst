.. ============================================================================
.. place-04.rst  Placement with LVT mapping and SLVT repair
.. ============================================================================

==================================================
Run place-04: LVT mapping, SLVT allowed in repair
==================================================

1 Setup
=======

The run took the RTL of commit 571870d through ``make -f flow/Makefile
place`` with ``NUM_THREADS = 6``, ``SYNTH_VTS = L`` and
``FLOW_VTS = "L R SL"``, in the working checkout (build folder
``build/flow_vt``). Against place-03 the RTL has the two-level replay choice,
the registered busy copies and the late entry of the bank result into the
port head. ABC mapped every logic cell to LVT, and the setup repair of the
place stage could swap cells to SLVT. The flow is otherwise that of
place-03.

2 Results
=========

The figures below are read from ``build/flow_vt/reports`` of the run.

==============================  ================================
Figure                          Value
==============================  ================================
cells after synthesis           115,079
flip-flops                      25,221
clock gates                     651
die                             547.6 x 136.9 um (4.000:1)
utilization, synthesis          46.8%
utilization, placed             51.0%
setup WNS before repair_design  -156.7 ps
setup WNS before repair_timing  -155.6 ps
setup WNS, func, SS             -0.4 ps
setup TNS, func, SS             -0.4 ps
hold WNS, func, SS (ideal)      -2.4 ps
SLVT share                      0.4% (472 cells)
RVT cells                       2,908
slew violations                 22, at most 9.6 ps over 320 ps
global placement                38 min
place stage                     5 min
==============================  ================================

3 Diagnosis
===========

Mapped to LVT alone, the design started placement repair at -157 ps where
place-03 started at -406 ps, and repair closed it, swapping 472 cells to
SLVT. The repair ended at +0.07 ps with ``governor.token_burst[0]`` as its
worst endpoint, and the legalization after it left one endpoint at -0.4 ps. The slew violations are on the inputs of gates driven by long nets
that the setup repair resized after ``repair_design``. The clock tree and
routing follow in the back-end run of the same database.

4 Next
======

``SYNTH_VTS = L`` and ``FLOW_VTS = "L R SL"`` became the defaults of the flow.
