.. ============================================================================
.. signoff-03.rst  Routed layout of the new tree, grid and RTL, and its sign-off
.. ============================================================================

==================================================================
Run signoff-03: new RTL, tree and grid, routed and signed off
==================================================================

1 Setup
=======

The run went through the stages of ``make signoff`` in a clean clone whose
``build/`` began empty, with ``NUM_THREADS = 8``. Each stage ran at the
commit named below, and the content stamps kept every stage whose inputs
had not changed when later commits were pulled into the clone.

==========================  ========  ===================================================
Stages                      Commit    Why the run went on from there
==========================  ========  ===================================================
synth to stitch             a7ecd7e   started 00:37 on an empty build
place, tree, restitch, cts  fa1fa23   scan chain ends at their pins (place-06)
route, droute               8c8254d   route-stage hold margin 8 ps; at 15 ps hold repair
                                      had not finished an iteration in 53 minutes
eco, eco_route              fc7573c   ECO wire estimate (R24) and router check calls
                                      (eco-03)
finish, gds, sign-off       fc7573c   two branches, section 3
==========================  ========  ===================================================

The droute stage took 141 minutes at 32.3 GB, against 92.5 minutes for
signoff-02, because it shared the machine with other runs.

2 Flow figures
==============

The figures below are read from the stage reports of the clone.

===============================================  ==================================
Figure                                           Value
===============================================  ==================================
cells after synthesis                            114,776
setup / hold after placement (ideal clocks)      -10.9 / -9.5 ps
setup after the tree, SS / FF                    -41.0 / +159.6 ps
hold after the tree, SS / FF                     +21.9 / +4.8 ps
clk insertion mean and skew after the tree, SS   460.2 ps, 47.5 ps (placement estimates)
links between clock leaves, restitched           2,687 (18,528 in placed order)
global routing overflow                          0 on M2 to M7
setup / hold at global-route parasitics          -51.0 / +8.0 ps
detailed routing                                 6 rounds, 0 violations, 141 min,
                                                 32.3 GB peak, 8 threads
wire length, vias                                1,416,629 um, 1,552,513
===============================================  ==================================

3 Two branches after detailed routing
=====================================

From ``route.odb`` the run went on in two branches at fc7573c, so that a
sign-off verdict would exist if the ECO's router did not converge:

* with the ECO stage, as ``make signoff`` runs it: ``eco``,
  ``eco_route``, ``finish``, ``gds``, then ``signoff run ... -j 8
  --record``, ``make checks-netlist`` and ``make -f flow/Makefile views``
  in the clone (this is signoff-03);
* without it: ``flow/finish.tcl`` and ``flow/gds.py`` run by hand on a
  copy of ``route.odb`` in a second clone, then ``signoff run ... -j 6
  --record``
  (called signoff-03 without ECO below).

``make checks-rtl`` ran once, in the second clone, on the same RTL. The
figures of both branches at ``finish`` are given below.

===============================================  ===================  ===================
Figure (extracted, 5% OCV)                       Without ECO          signoff-03
===============================================  ===================  ===================
setup at SS / FF                                 -71.5 / +181.7 ps    -62.9 / +181.9 ps
setup TNS at SS                                  -760.9 ps            -83.4 ps
hold at SS / FF                                  +23.3 / -0.9 ps      +23.3 / +1.2 ps
pins over a slew or capacitance limit            323                  0
clk insertion mean, SS / FF                      434.1 / 298.9 ps     434.3 / 299.1 ps
clk skew, SS / FF                                56.6 / 41.2 ps       57.7 / 41.5 ps
worst port register from the mean, SS            +25.7 ps             +25.9 ps
logic cells, utilization with fill aside         124,754, 52.4%       124,834, 52.4%
===============================================  ===================  ===================

The ECO stage is recorded in ``runs/eco-03.rst`` section 5: 537 nets
rerouted in one router call to no violation.

4 Sign-off
==========

Sign-off of the branch without the ECO ran first and to its end; that of
signoff-03 started 51 minutes later, at 07:54, and had judged all but
``ir``, ``macros`` and ``routing`` at 5,928 s, when this record was written. The classes are given below for both, as each log
stands (``signoff.log`` of each clone). "running" marks a class that the
run had not yet judged.

==============  ==============================  ==============================
Class           signoff-03 (ECO)                Without ECO
==============  ==============================  ==============================
size, design,   pass                            pass
structure,
bench,
coverage,
equiv,
placement,
gatesim,
crossings,
mutants,
rtl, grid,
power,
parasitics,
corners
lvs             pass                            pass
drc             pass                            pass
slack           open: setup -62.9 ps at SS on   open: setup -71.5 ps at SS on
                5 endpoints; hold passes        80 endpoints; hold -0.9 ps at
                                                FF on one endpoint
electrical      open: 362 ports without a       open: the same, and 319 pins
                buffer; slew and capacitance    over the slew limit at SS
                pass
sdc,            pass                            pass
exceptions,
constrained
clocks          open: 3 of 25,221 clock pins    open: 3 of 25,221 clock pins
                over 60 ps at TT (81.4 ps)      over 60 ps at TT (78.2 ps)
ir              running                         pass, 2.08% VDD, 2.14% VSS;
                                                fails on its pending row alone
macros          running                         pass
routing         running                         pass
==============  ==============================  ==============================

The branch without the ECO ended at 7,231 s with:

.. code-block:: text

    SIGNOFF FAIL johnstone_iotlb (not signed off): 23 passed; failed: ir;
    open: slack, clocks, electrical; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

Its ``--record`` figures are those of ``runs/signoff.csv`` (setup -71.5 ps,
hold -0.9 ps, 160.5 mW, 1,416,630 um of wire). ``ir`` failed only on its pending row, which sign-off asks to remove since
nothing fails under it, and which is now removed. Mutants were caught 27
of 30 over all modules and 16 of 20 in control logic. The drop run read 160 mW. Both worst drops lie at
``governor.config_sram``.

5 Worst paths
=============

The ten worst setup paths at SS and hold paths at FF of signoff-03, read
from the reports of ``finish`` (which equal sign-off's) by
``scripts/path_table.py``. Depth counts the cells from the launching
register's output to the endpoint, and skew is the capture clock pin less
the launch clock pin (for a port, the capture clock's insertion).

.. code-block:: text

    setup, SS
    slack (ps)  depth  skew (ps)  start -> end
         -62.9     25      -54.2  miss_queue.chosen_port[1]$_DFFE_PP_ -> miss_queue.chosen_ready_seen$_SDFF_PP0_
          -9.7     28      -56.8  miss_queue.chosen_port[1]$_DFFE_PP_ -> miss_queue.chosen[1]$_DFFE_PP_
          -4.4     29      -56.7  miss_queue.chosen_port[1]$_DFFE_PP_ -> miss_queue.chosen[2]$_DFFE_PP_
          -3.2     29      -56.7  miss_queue.chosen_port[1]$_DFFE_PP_ -> miss_queue.chosen[0]$_DFFE_PP_
          -3.2     29      -56.8  miss_queue.chosen_port[1]$_DFFE_PP_ -> miss_queue.chosen[3]$_DFFE_PP_
           0.5     12      -52.1  m1_port[1]$_DFF_P_ -> miss_queue.blocked_seen$_SDFF_PP0_
           1.9     28      -62.8  miss_queue.chosen_port[1]$_DFFE_PP_ -> miss_queue.g_pick[0].pick_arbiter.upper_mask[15]$_SDFFE_PP1P_
           2.4     28      -67.1  miss_queue.chosen_port[1]$_DFFE_PP_ -> miss_queue.g_pick[0].pick_arbiter.upper_mask[4]$_SDFFE_PP1P_
           3.4     13      -56.9  miss_queue.chosen_onehot[109]$_SDFFE_PP0P_ -> miss_queue.is_head[33]$_SDFF_PP0_
           4.1      9      -57.6  g_bank[6].bank.row_register.q[191]$_DFF_P_ -> bank_result[257]$_DFF_P_

    hold, FF
    slack (ps)  depth  skew (ps)  start -> end
           1.2      2       36.1  g_bank[5].bank.fill_new_way[6]$_DFF_P_ -> g_bank[5].bank.data_sram.ram
           2.7      1       30.5  g_bank[7].bank.modify_register.q[101]$_DFF_P_ -> g_bank[7].bank.tag_sram.ram
           3.2      2       36.6  g_bank[7].bank.modify_other_way[53]$_DFF_P_ -> g_bank[7].bank.data_sram.ram
           3.4     15      297.2  ats_inv_data[8] -> inval.held[8]$_DFFE_PP_
           3.6     15      299.5  ats_cpl_data[39] -> tracker.completion[39]$_DFFE_PP_
           3.6     15      297.9  ats_inv_data[25] -> inval.held[25]$_DFFE_PP_
           3.6      1       41.9  g_port[0].port.current[27]$_DFF_P_ -> g_port[0].port.g_park[0].park_register.q[25]$_DFF_P_
           3.7      2       35.6  g_bank[7].bank.modify_other_way[11]$_DFF_P_ -> g_bank[7].bank.data_sram.ram
           3.8      2       33.9  g_bank[7].bank.fill_new_way[33]$_DFF_P_ -> g_bank[7].bank.data_sram.ram
           3.9      1       41.6  g_port[0].port.current[27]$_DFF_P_ -> g_port[0].port.g_park[1].park_register.q[25]$_DFF_P_

Every setup endpoint that misses lies in one cone of the miss queue, from
``chosen_port`` through the credit check and the 128-wide readiness
reduction to ``chosen_ready_seen`` and ``chosen``: 25 to 29 cells deep,
and captured about 55 ps earlier than launched. The worst path, from the
launching clock pin on:

.. code-block:: text

      435.1 ^ miss_queue.chosen_port[1]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)
      482.9 v miss_queue.chosen_port[1]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
      ...   five buffers, NAND2, OAI21, AO21 (credit check)
      965.5 v _149061_/Y (AO21x2_ASAP7_75t_SL)
      ...   two buffers, AND3, OR5, OR5, OR4, OR5, OR5 (readiness reduction)
     1323.8 v miss_queue.chosen_ready_seen$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
     1269.9 ^ miss_queue.chosen_ready_seen$_SDFF_PP0_/CLK, capture edge 889.0
      -27.0 clock uncertainty, +34.9 reconvergence pessimism, -17.0 setup
      -62.9 slack (VIOLATED)

The hold paths closest to failing write the bank SRAMs' data inputs, whose
clock pins are reached about 35 ps later than their launching registers'.

6 Own checks and views
======================

The project's own checks on the routed netlist and database of signoff-03,
and the views (``build/checks``, ``build/flow/reports``):

========================  ======  ================================================
Check                     Result  Figure
========================  ======  ================================================
reset, RTL                pass    no control output unknown after reset
hit latency, RTL          pass    7 clocks on banks 0 to 7
scan flush                pass    16 of 16 chains
reset, netlist            pass    every output known after reset
hit latency, netlist      pass    7 clocks on banks 0 to 7
implementation report     fail    utilization 52.8% and SLVT 5.0% pass;
                                  clk skew 67.2 ps setup and 62.9 ps hold at
                                  SS, latest clk pin 439.2 ps (targets 30 and
                                  300 ps), clock pin slew 111.1 ps at SS and
                                  66.4 ps at FF (target 60 ps), clk_axi hold
                                  skew 33.7 ps at SS
views                     fail    every view built; the model comparison fails
                                  6 checks at SS and 7 at FF (``signoff/pending``)
========================  ======  ================================================

The six checks that fail at both corners are those of the outputs
``dma1_rsp_data[37]``, ``[55]`` and ``[58]`` at twice the SDC load, where
the model and the flat block agree within 0.3 ps but the comparison finds no
interpolation bound and prints its limits as -inf and +inf. The seventh is
the FF input hold of ``dma3_req_data[14]`` at 30 ps of input slew, 1.5 ps
apart against a limit of 1.4 ps. The cause of the missing bound was not
looked into.

7 Design review items
=====================

The run answers the items of design review section 2.1 that waited for it.

* **R19** (M5/V5 over ``governor.config_sram``): sign-off's worst drop is
  at that macro, 14.5 mV on VDD and 15.0 mV on VSS, against 21 mV. OpenROAD
  had predicted 15.2 mV and the hand model 20.9 and 21.7 mV. Closed.
* **R22** (5% OCV on 434 ps of insertion against 25 ps booked): outside the
  one cone of the miss queue every setup endpoint meets timing with the
  derate in place, and that cone misses by 62.9 ps on logic depth and
  about 55 ps of adverse skew, not by the derate. Left open until the RTL
  change of b7fb303 is laid out.
* **R23** (48 ps targeted, up to 70 ps feared): sign-off reads 3 of 25,221
  clock pins over 60 ps at TT, worst 81.4 ps (78.2 ps without the ECO), and the implementation report
  reads 111.1 ps at SS. The fear was right for a few leaf nets, the worst
  on the flop whose scan-enable pin had no access point in eco-02. Open.

8 Attempts and next
===================

=============  ========================================  ======================================
Class          Attempts so far                           Next
=============  ========================================  ======================================
slack          1: route-stage margins from corr-01;      lay out b7fb303
               2: ECO repair with estimated nets
               (-71.5 to -62.9 ps); 3: RTL change
               b7fb303 (not yet laid out)
electrical     1: ECO slew and capacitance repair        ``buffer_ports`` in the place stage
               (319 pins to 0); port buffers: none
clocks         1: tree of cts-04 sized for 48 ps         mend the three leaf nets over 60 ps
                                                         at their cause
views          1: tables measured at every index point   find the missing interpolation bound
=============  ========================================  ======================================
