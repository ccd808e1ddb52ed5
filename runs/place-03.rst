.. ============================================================================
.. place-03.rst  Placement after the first timing cuts
.. ============================================================================

=================================================
Run place-03: timing cuts and placement repair
=================================================

1 Setup
=======

The run took the RTL of commit 286230c through ``make place`` with
``NUM_THREADS = 4`` in the working checkout (build folder ``build/flow_rtl``).
The flow is that of commit 8ecaf6d, which adds ``repair_timing`` on placement
parasitics to the place stage (``REPAIR_TNS`` = 20). Synthesis mapped to LVT
and RVT.

The RTL changes against place-02 were these: the miss engine registers each
port's park slot before arbitration, every unit takes its own register of the
synchronized reset, ``issue_ok`` no longer waits for the grant of the same
clock, the in-order head of each port is kept in registers, the governor's
bucket check, sweep, commit value and status read are spread over two clocks,
and the tracker counts issued entries in the verify clock.

2 Results
=========

The figures below are read from ``build/flow_rtl/reports`` of the run.

==============================  ================================
Figure                          Value
==============================  ================================
cells after synthesis           120,080
flip-flops                      25,022
clock gates                     651
die                             549.7 x 137.4 um (4.000:1)
utilization, synthesis          46.9%
utilization, placed             51.4%
SLVT share                      0.0%
setup WNS before repair_design  -600.3 ps
setup WNS before repair_timing  -405.5 ps
setup WNS, func, SS             -227.5 ps
setup TNS, func, SS             -343,879 ps
violating endpoints             5,983
hold WNS, func, SS (ideal)      -2.1 ps
==============================  ================================

Against place-02 the worst slack moved from -807 to -228 ps. The cell count
grew from 102,778 to 120,080, mostly in the registered port heads and their
selects. An earlier attempt of this run synthesized 93,748 cells: a second
driver of ``chosen_ready`` was read as a constant by Yosys, which removed the
replay logic. That netlist was discarded, and ``make lint`` now catches the
fault.

3 Diagnosis
===========

The worst groups after repair were as follows (``report_checks -format end``
grouped by register).

.. code-block:: text

     -227.5      2 miss_queue.chosen_port[]
     -217.4      1 miss_queue.chosen_ready_seen
     -173.9      5 governor.stat_issued[]
     -171.7     18 governor.verify_bucket[]
     -170.1    121 tracker.waiters[]
     -168.8    140 g_port[].port.current_outcome[]
     -163.8    128 miss_queue.is_head[]
     -160.9      1 dma3_req_ready
     -155.4      1 ats_cpl_ready

The replay choice is a 128-way round robin whose result and readiness feed
back into the next choice in one clock. ``dma3_req_ready`` and
``ats_cpl_ready`` follow an initialization flop that synthesis merged with
the banks' copies, about 400 um away:

.. code-block:: text

    g_bank[0].bank.init_active/QN   SDFHx1_L        70    70
    place10411/Y                    BUFx2_L        146   525
    _204400_/Y                      NOR2x1_L        98   677
    slack                                              -161

The bank result reaches the in-order head of port 0 through about 260 ps of
wire and then the six-way entry select (-168 ps).

4 Next
======

The replay choice became two levels with a registered pick per group of 16
(commit 2339e8c), every ready output reads a kept register of its own, and
the bank result enters the port head at the last multiplexer (commit
571870d). Synthesis maps to LVT only and placement repair may swap to SLVT,
within the 25% limit. Those changes are measured in place-04.
