.. ============================================================================
.. place-02.rst  Placement with 16 tracker entries and cut miss paths
.. ============================================================================

=========================================================
Run place-02: 16 tracker entries, first miss-path cuts
=========================================================

1 Setup
=======

The run took the RTL of commit db1f12a (``TRACKER_ENTRIES`` = 16) through
``make place`` with ``NUM_THREADS = 8`` on a clean checkout, as CI does. The
flow and constraints are those of commit f16ba1a.

2 Results
=========

The figures below are read from ``build/flow/reports/place_summary.txt`` and
``synth_stat.txt`` of the run.

==============================  ================================
Figure                          Value
==============================  ================================
cells after synthesis           102,778
flip-flops                      23,818
clock gates                     647
die                             535.7 x 133.9 um (4.000:1)
utilization, synthesis          46.9%
utilization, placed             51.7%
SLVT share                      0.0%
setup WNS, func, SS             -807 ps
setup TNS, func, SS             -1,824,839 ps
violating endpoints             8,218
hold WNS, func, SS (ideal)      -1.4 ps
floorplan check                 11 of 11 pass
==============================  ================================

Compared with place-01, the worst slack moved from -2,578 to -807 ps, and
the replay arbiter went from -2,578 to -492 ps.

3 Diagnosis
===========

The worst groups of endpoints were as follows.

.. code-block:: text

     -807.4      6 governor.m1_function[]
     -789.3     38 miss_queue.op1[]
     -606.5    768 g_port[].port.parked_posted[]
     -568.8      4 g_port[].port.issue_ok
     -524.0     64 governor.g_bucket[]
     -491.7    128 miss_queue.replay_arbiter
     -479.2     17 governor.divide_debt[]
     -437.9     16 ats_icpl_data[]

The worst path starts at a park slot of port 0 at the west end of the south
edge, crosses about 250 um to the miss engine at the centre, passes the park
arbitration and ends at the governor SRAM's request registers:

.. code-block:: text

    Startpoint: g_port[0].port.park_slot_valid[1]$_SDFFE_PP0P_
    Endpoint: governor.m1_function[4]$_DFF_P_
      133   133 ^ g_port[0].port.park_slot_valid[1]/QN (SDFHx2_ASAP7_75t_R)
      138   714 ^ _098786_/Y (NAND2x1_ASAP7_75t_R)     fanout 4, slew 304 ps
      171  1469 ^ _099353_/Y (AND3x1_ASAP7_75t_R)      slew 251 ps
           1647   data arrival time
            839   data required time
           -807   slack (VIOLATED)

The port groups ``parked_posted`` and ``issue_ok`` are the per-stream counts
and the issue decision, which depend on the one-cycle reset fan-out from a
single synchronizer flop and on the port-to-port grant loop. The governor
groups are the token refill over all 64 functions in one clock.

4 Next
======

The park request must be registered at the miss engine's input before
arbitration, the core reset needs a register stage per unit, the token
refill must work on one function a clock, and the 128-way replay arbiter
needs two registered levels. These are RTL changes. Clock tree, routing and
hold repair have not been run.
