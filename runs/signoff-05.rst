.. ============================================================================
.. signoff-05.rst  Third closure pass, second tree: leaf trim and tap sizes
.. ============================================================================

=====================================================================
Run signoff-05: the tree mended at its three skew sources
=====================================================================

1 Setup
=======

The run is ``make signoff`` with ``NUM_THREADS = 8`` in the clone of
signoff-04 (``/var/cache/johnstone-iotlb/run04``), pulled to 358dda0 at
16:57. The content stamps kept synthesis, scan, floorplan, power grid and
placement of signoff-04, whose inputs are unchanged, and make ran again
from the tree, whose inputs 358dda0 changed:

- every leaf driver more than 12 ps from the clock's mean at both corners
  is trimmed, a late one one level up its tap tree and an early one behind
  BUFx2 stages, and the port leaves again at 8 ps;
- each tap buffer is measured at five sizes and keeps the one nearest the
  tap target, a fraction of the 20 ps delay stage;
- the tree is measured with propagated clocks from the tap trees on;
- the slew sizing refreshes the timing graph in every round;
- the trunk, H-tree and replica stages are judged by the 48 ps target only,
  and ``eco_route`` counts each DRT-1231 pin once.

The clone was pulled again to b82f33e at 19:48, during detailed routing,
which changed the inputs of the ECO stage only: repair now runs in up to
four passes, with the extraction read again between passes so that only
new and rewired nets keep the Steiner estimate (``runs/eco-04.rst``). On
signoff-04's route database that view read setup at SS of -36.9, -25.3 and
-36.4 ps after the first three passes and -28.3 ps after legalization,
against -36.9 ps for the single pass on the same view.

Before the run, the tree stage was tried on signoff-04's ``place.odb`` in a
scratch folder. Without the refreshed slews it left the leaves at -32.4 to
+28.8 ps at SS, and one tap-tree net of tap 10 at 85 ps on its loads,
which the stage had read as within 48 ps.

2 Flow figures
==============

The figures below are read from the stage reports of the clone.

===============================================  ==================  ==================
Figure                                           signoff-04          signoff-05
===============================================  ==================  ==================
tap buffers resized, tap offsets after balance   none, -9.5 to       14, -4.3 to
at SS                                            +9.8 ps             +7.0 ps
leaves trimmed: moved up, delay stages           4, 9 (port leaves   12, 179
                                                 only)
leaf offsets from the mean after the tree, SS    -44.0 to +39.6 ps   -24.7 to +16.6 ps
                                                 (probe)             (tree summary)
drivers resized / split for slew in the tree     1,232 / 21          1,227 / 25
setup after the tree, SS / FF                    +0.2 / +164.7 ps    -0.3 / +160.3 ps
hold after the tree, SS / FF                     +20.6 / +5.0 ps     +20.6 / +4.8 ps
clk mean and skew after the tree, SS             461.1, 84.2 ps      460.6, 41.5 ps
clk skew after the tree, FF                      not recorded        27.2 ps
worst port register from the mean, SS / FF       +40.2 ps            +15.2 / +11.1 ps
clock pins over 60 ps after the tree, SS         6 (62.8 ps)         0 (48.2 ps)
global routing overflow                          0                   0
setup / hold at global-route parasitics          +19.4 / +8.0 ps     +4.5 / +7.9 ps
===============================================  ==================  ==================

Trimming the leaves halved the tree's skew at SS and brought the port
registers to a third of their limit. The signoff-04 figure of the leaf
offsets comes from a probe of its ``tree.odb`` with propagated clocks,
since its tree summary had no such line.

3 Extracted timing before the ECO
=================================

Detailed routing took 6 rounds to no violation. On the extraction of
``route.odb`` the run reads as below, beside signoff-04 on the same view.

===============================================  ==================  ==================
Figure (extracted, 5% OCV)                       signoff-04          signoff-05
===============================================  ==================  ==================
setup at SS / FF                                 -44.1 / +170.1 ps   -38.7 / +191.5 ps
setup TNS at SS                                  -1,470.2 ps         -636.9 ps
hold at SS / FF                                  +22.0 / -1.3 ps     +23.8 / -3.4 ps
pins over a slew or capacitance limit            250                 289
latest port leaf from the mean, SS               +53.5 ps            +23.0 ps
clock drivers over 75 ps at SS                   1 (a BUFx24 of      1 (a BUFx24 of
                                                 tap 10)             tap 10)
===============================================  ==================  ==================

The worst paths now end at clock gates. They start at
``miss_queue.chosen_onehot[87]`` and end at the enables of the gates of
``miss_queue.g_descriptor[21].next_register``:

.. code-block:: text

    slack (ps)  start -> end
         -38.7  miss_queue.chosen_onehot[87]$_SDFFE_PP0P_ -> miss_queue.g_descriptor[21].next_register.clock_gate.gate_slew_11
         -36.3  miss_queue.chosen_onehot[87]$_SDFFE_PP0P_ -> miss_queue.g_descriptor[21].next_register.clock_gate.gate_slew_10
         -26.8  miss_queue.chosen_onehot[87]$_SDFFE_PP0P_ -> miss_queue.g_descriptor[21].next_register.clock_gate.gate
         -22.9  g_port[0].port.current[74]$_DFF_P_ -> g_port[0].port.current[39]$_DFF_P_
         -22.6  m1_port[0]$_DFF_P_ -> miss_queue.blocked_seen$_SDFF_PP0_

The gate ``gate_slew_11`` is an ICGx8DC, a copy that the slew sizing split
off, and its enable check takes 85.5 ps of library setup at SS. Its clock
pin sits a gate delay ahead of the registers, at 359.7 ps against the
launch's 445.7 ps.

4 ECO
=====

The ECO's first pass repaired 86 setup endpoints and 102 hold endpoints on
the estimate, and the view with the extraction kept for every net whose
routed pins did not move then read +4.6 ps setup at SS and +0.9 ps hold at
FF, so no second pass ran. After legalization the same view read the same,
and 334 nets lost their wires. ``eco_route`` stopped on DRT-1231 at one
pin in each of its first two sessions, and the third, with both pins'
nets ripped up, routed to no violation in 4 rounds (20:17 to 21:46,
34.6 GB at 12 threads):

.. code-block:: text

    session 0: 0 nets ripped up, stopped by DRT-1231 on 1 pins
    session 1: 1 nets ripped up, stopped by DRT-1231 on 1 pins
    session 2: 1 nets ripped up, detailed routing rounds: 4, violations: 0, every net routed: yes

.. code-block:: text

    before    slow setup   -38.7 ps hold    23.8 ps  fast setup   191.5 ps hold    -3.4 ps  tns    -636.9 ps
    pass 1    slow setup     4.6 ps hold    24.0 ps  fast setup   191.5 ps hold     0.9 ps  tns       0.0 ps  (226 rewired nets estimated)
    repaired  slow setup     4.6 ps hold    24.0 ps  fast setup   191.5 ps hold     0.9 ps  tns       0.0 ps

5 Finish
========

``finish`` on the rerouted database, with its own extraction:

===============================================  ==================  ==================
Figure (extracted, 5% OCV)                       signoff-04          signoff-05
===============================================  ==================  ==================
setup at SS / FF                                 -40.4 / +181.6 ps   -36.8 / +191.0 ps
setup TNS at SS                                  -1,175.8 ps         -780.7 ps
hold at SS / FF                                  +24.8 / -19.1 ps    +23.9 / 0.0 ps
clk insertion mean, SS / FF                      437.9 / 303.0 ps    436.6 / 301.1 ps
clk skew, SS / FF                                106.5 / 86.1 ps     53.2 / 41.5 ps
worst port register from the mean, SS / FF       +48.7 / +49.4 ps    +25.5 / +21.6 ps
port registers over 44.45 ps                     114 / 155           0 / 0
logic cells, utilization with fill aside         124,617, 52.3%      124,936, 52.3%
===============================================  ==================  ==================

The tree now meets the port limit with 19 ps to spare and hold passes at
FF with no margin. Setup still misses at the same clock-gate enables as
before the ECO, from ``miss_queue.chosen_onehot`` to the ICGx8DC copies of
``g_descriptor[21].next_register`` (-36.8 and -34.5 ps), so the ECO's
kept view (+4.6 ps) was about 41 ps optimistic there. Those paths are the
next cause to fix.

6 Cause of the setup miss
=========================

The 67 endpoints that fail at ``finish`` were read with their worst path
on ``final.odb`` and its SPEF, in an OpenROAD session outside the flow,
and every net of each path was compared with ``route.odb``. Each of them
runs through a net that the ECO changed, and no failing path is made of
unchanged nets only. The probe scripts are not in the repository.

===================================================  =========  ============================
Net changed by the ECO                               Endpoints  Worst wire delay at finish
===================================================  =========  ============================
``net6321``, 51 loads, inputs swapped                38         58.4 ps, to ``_183867_``
``net20270``, new, 65 loads                          14         71 ps
``net20278``, new, 18 loads                          7          84 ps
``net20281`` and ``net20280``, new, 43 and 32 loads  6          21 ps each
``net20284``, new, 36 loads                          2          35 ps
===================================================  =========  ============================

The swap is the worst case. The resizer moved ``net6321`` from pin A to pin
B of ``_183867_`` (OR3x2), a pin that ``route.spef`` does not name, so the
net kept the estimate through every pass. At ``finish`` its wire to
``_183867_`` took 58.4 ps and arrived with a slew of 176.4 ps, and the
OR3x2 then took 80.8 ps. The other nets are buffers' new nets with many
loads, on which the estimate reads under half of the extracted wire delay
(``runs/eco-04.rst``).

The same repair, run once more on a copy of the routed result and its
extraction, read -36.8 ps at SS before repair and +5.0 ps after three
passes, with 31 nets changed and 18 left on the estimate. It swapped the
inputs of ``_183867_`` again. Two changes follow (ce52830): setup repair
swaps no pins, and a second ECO round repairs on the extraction of the
first round's routing before ``finish``. They run in signoff-06.

7 Sign-off, stopped
===================

Sign-off started on this layout at 22:28 with 8 jobs and was stopped at
23:05, to free the machine for the stages of signoff-06. The checks that had ended by then passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  bench        15 of 15 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 171 s
   PASS  gatesim      22 of 22 items passed, 914 s
   PASS  mutants      2 of 2 items passed, 1636 s
   PASS  lvs          7 of 7 items passed, 1814 s
   PASS  placement    4 of 4 items passed, 1829 s
   PASS  crossings    4 of 4 items passed, 1884 s
   PASS  rtl          7 of 7 items passed, 2154 s

Timing, DRC, power and the other layout checks had not ended, so this
layout has no verdict. The own checks on its netlist and the views have
not run.
