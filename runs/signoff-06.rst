.. ============================================================================
.. signoff-06.rst  Third closure pass, ECO in two rounds
.. ============================================================================

=====================================================================
Run signoff-06: two ECO rounds, without pin swaps
=====================================================================

1 Setup
=======

The run is ``make signoff`` with ``NUM_THREADS = 8`` in the clone of
signoff-05 (``/var/cache/johnstone-iotlb/run04``), pulled to ce52830 at
23:05. The content stamps kept every stage of signoff-05 through detailed
routing, and make ran again from the ECO, whose script ce52830 changed:

- setup repair swaps no pins, because a swapped net loses its extraction
  for every pass (``runs/signoff-05.rst``, section 6);
- a second round, ``eco2`` and ``eco_route2``, extracts the first round's
  routed result and repairs on it, and ``finish`` reads its result.

Every later commit up to this record changes documents only.

2 First ECO round
=================

The first round starts from the same database and extraction as
signoff-05's ECO. Without pin swaps its first pass read -14.6 ps on the
view that keeps the extraction of unchanged nets, where signoff-05's read
+4.6 ps, and a second pass was needed.

.. code-block:: text

    before    slow setup   -38.7 ps hold    23.8 ps  fast setup   191.5 ps hold    -3.4 ps  tns    -636.9 ps
    pass 1    slow setup   -14.6 ps hold    24.0 ps  fast setup   191.5 ps hold     0.9 ps  tns     -44.0 ps  (226 rewired nets estimated)
    pass 2    slow setup     5.2 ps hold    24.0 ps  fast setup   191.5 ps hold     0.9 ps  tns       0.0 ps  (226 rewired nets estimated)
    repaired  slow setup     5.2 ps hold    24.0 ps  fast setup   191.5 ps hold     0.9 ps  tns       0.0 ps
    nets rerouted: 497

Slew repair put 61 buffers on 55 nets, and 497 nets lost their wires
(334 in signoff-05). ``eco_route`` took 87 minutes at 36.4 GB and three
sessions, as in signoff-05. The first two stopped on DRT-1231 at the scan
enable pins of ``g_port[2].port.g_result[5].pending_entry.q[12]`` and
``governor.bucket[750]``, and the third routed to no violation in 4
rounds.

3 Second ECO round
==================

On the extraction of the first round's routing, setup at SS read -25.3 ps
(TNS -239.7 ps), against -36.8 ps (TNS -780.7 ps) at signoff-05's
``finish``. The clock-gate enables of ``miss_queue`` no longer fail. The
worst paths run from ``g_port[0].port.current[74]`` through
``load_slew20271``, a BUFx24 that the first round's slew repair put on a
net of 65 loads, whose wire to ``_179067_`` (AO32x1) the first round
could only estimate.

.. code-block:: text

    before    slow setup   -25.3 ps hold    23.9 ps  fast setup   191.0 ps hold     0.0 ps  tns    -239.7 ps
    pass 1    slow setup   -12.4 ps hold    23.9 ps  fast setup   191.0 ps hold     0.0 ps  tns     -53.2 ps  (12 rewired nets estimated)
    pass 2    slow setup    -6.8 ps hold    23.9 ps  fast setup   191.0 ps hold     0.0 ps  tns     -21.1 ps  (12 rewired nets estimated)
    pass 3    slow setup     5.2 ps hold    23.9 ps  fast setup   191.0 ps hold     0.0 ps  tns       0.0 ps  (12 rewired nets estimated)
    repaired  slow setup    -3.6 ps hold    23.9 ps  fast setup   191.0 ps hold     0.0 ps  tns      -3.6 ps
    nets rerouted: 76

Legalization after the last pass cost 8.8 ps on the same view, at
``g_port[0].port.current[39]``, and no pass follows it, so the round
ended with a known miss of 3.6 ps. The round changed 76 nets and left
33 on the estimate.

``eco_route2`` routed the 76 nets in one session, to no violation in 7
rounds.

4 Finish
========

``finish`` on ``route_eco2.odb``, with its own extraction:

===============================================  ==================  ==================
Figure (extracted, 5% OCV)                       signoff-05          signoff-06
===============================================  ==================  ==================
setup at SS / FF                                 -36.8 / +191.0 ps   -0.6 / +190.4 ps
setup TNS at SS                                  -780.7 ps           -0.6 ps
hold at SS / FF                                  +23.9 / 0.0 ps      +24.2 / -0.2 ps
clk insertion mean, SS / FF                      436.6 / 301.1 ps    436.7 / 301.2 ps
clk skew, SS / FF                                53.2 / 41.5 ps      53.0 / 41.3 ps
worst port register from the mean, SS / FF       +25.5 / +21.6 ps    +25.6 / +21.6 ps
port registers over 44.45 ps                     0 / 0               0 / 0
logic cells, utilization with fill aside         124,936, 52.3%      124,946, 52.3%
===============================================  ==================  ==================

One endpoint misses setup at SS, ``g_port[0].port.current[39]``, by
0.6 ps, on the path that the second round's legalization moved
(section 3):

.. code-block:: text

    979.9 v place6192/Y (BUFx10_ASAP7_75t_SL)
   1029.6 v load_slew20271/Y (BUFx24_ASAP7_75t_R)         64 loads, 61.2 fF
   1166.3 v _179067_/Y (AO32x1_ASAP7_75t_SL)              136.7 ps with the wire
   1224.0 ^ g_port[0].port.current[39]$_DFF_P_/D          required 1223.4, slack -0.6

One endpoint misses hold at FF by 0.2 ps, the data input
``wd_in[7]`` of ``g_bank[0].bank.data_sram.ram`` (50 ps of library hold),
from ``g_bank[0].bank.fill_new_way[7]``. Its setup slack at SS is
+549.7 ps.

5 Sign-off
==========

``make signoff`` started the sign-off (``--record``, 8 jobs) at 01:50 on
this layout, and it ended at 03:50:

.. code-block:: text

    SIGNOFF FAIL johnstone_iotlb (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks class failed only on its pending row: every clock item passed,
so the row had to go, and it is removed from this record on. The open
items are all of two classes, both in ``signoff/pending``:

.. code-block:: text

    OPEN  electrical   7 of 13 items passed, 3030 s
            fail slew/func/SS: 5 pins over; worst miss_queue.g_descriptor[118].list_register.clock_gate.gate_split_4/SE 0.3299 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 3034 s
            fail setup/func/SS: -0.000629 ns (at least 0), g_port[0].port.current[74]$_DFF_P_/QN to g_port[0].port.current[39]$_DFF_P_/D
            fail hold/func/FF: -0.000208 ns (at least 0), g_bank[0].bank.fill_new_way[7]$_DFF_P_/QN to g_bank[0].bank.data_sram.ram/wd_in[7]

Sign-off's slack equals that of ``finish``. The slew misses are the scan
enable pins of the split clock gates on ``net20268``, 40 loads over about
70 um behind ``load_slew20269`` (BUFx16f), a buffer of the first round's
slew repair. That repair judges each net on its own Steiner estimate, and
on a copy of the routed result it left the 5 pins over even when run with
the extraction loaded.

The main figures of the run are below. ``runs/signoff.csv`` holds the
record that ``--record`` wrote.

===============================================  ==================================
Figure                                           signoff-06 (sign-off)
===============================================  ==================================
setup at SS / TT / FF, func                      -0.6 / +132.9 / +185.0 ps
hold at SS / TT / FF, func                       +24.2 / +12.8 / -0.2 ps
clock pin slew at TT                             57.68 ps, 0 of 25,221 over 60 ps
port registers from the mean, SS / TT / FF       23.2 / 19.5 / 19.7 ps (44.45 ps)
clk skew, mean clk arrival at SS                 49.9 ps, 407.0 ps
pins over a slew limit, SS / TT / FF             5 / 4 / 5 (scan enable, 332.3 ps)
ports without a buffer                           0
DRC, LVS, routing                                pass (0 violations, 0 opens)
equivalence with the synthesized netlist         453 outputs, 25,221 registers proved
static IR drop, power                            2.14% (14.98 mV), 162.3 mW
mutants killed (controls), lines covered         90% (80%), 98.1%
===============================================  ==================================

6 Views and own checks
======================

``make -f flow/Makefile views`` ran on this layout beside the sign-off.
The model comparison found 0 port checks outside their limits at SS and
at FF.

The own checks then ran on ``final.v`` and ``final.odb`` (``make
checks-rtl checks-netlist``, commit ce52830): the four-state reset check
passes on the RTL and on the netlist, the scan flush passes, and the hit
latency is 7 clocks on every bank on both. The implementation report
misses its tree targets, as listed in ``signoff/pending``: ``clk`` setup
skew 65.5 ps at SS against 30 ps, latest ``clk`` pin 441.9 ps at SS and
308.0 ps at FF against 300 ps, and 75.0 ps at the worst clock tree pin at
SS against 60 ps.

7 Trials for the next run
=========================

The repair of a third round was run on copies of this run's
``route_eco2.odb`` and its extraction, with 3 threads and without routing:

=========================================================  ==============  ================
Trial                                                      Setup SS (ps)   Hold FF (ps)
=========================================================  ==============  ================
extracted, before repair                                   -0.6            -0.2
the stage as it is (r3)                                    +6.5            -0.2
hold repaired again with ``scan_en`` at 0 in each pass     +6.5            -0.2
hold repaired in a fresh session with ``scan_en`` at 0     -0.6            +3.0
after the passes, with ``scan_en`` at 0 and the SPEF read  +6.5            +3.0, then -0.2
again (before legalization, then after)
=========================================================  ==============  ================

With ``scan_en`` free the resizer finds the hold miss at ``wd_in[7]``
and inserts nothing. In the last trial it reported that endpoint at
-0.208 ps and then at +3.018 ps with no cell resized or inserted, so its
own estimate of the nets that it examined, not a repair, cleared the
miss, and the view with the extraction read again at the end showed it
back. In the fresh session the same command inserted one hold buffer. The
hold repair of the ECO therefore has to judge on the extraction, which is
the next change to the stage. Setting the parasitics source to detailed routing before that repair changed nothing in a further trial. The third round (``eco3``,
``eco_route3``) is on main from this record on, with the ECO script
unchanged, so that the stamps keep the first two rounds; it takes the
setup miss but not yet the hold miss. The probe and trial scripts are not
in the repository.
