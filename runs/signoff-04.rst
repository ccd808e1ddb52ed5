.. ============================================================================
.. signoff-04.rst  Third closure pass: miss-queue RTL, port buffers, leaves
.. ============================================================================

=====================================================================
Run signoff-04: miss-queue RTL, port buffers and clock leaves
=====================================================================

1 Setup
=======

The run is ``make signoff`` with ``NUM_THREADS = 8`` in a clean clone whose
``build/`` began empty at 10:12 on commit 0f07e5f. It lays out the
miss-queue change of b7fb303 for the first time, with a buffer at every
switching port and the leaf targets of design review R23. Three stages
stopped on the port buffers and were mended at their cause, and make went
on from the stage that had changed. The content stamps kept every earlier
stage, so each stage ran on the inputs that main now holds.

===========  ========  ==================================================
Stage        Commit    What stopped the stage before, and the fix
===========  ========  ==================================================
synth to     0f07e5f   started on an empty build
stitch
place        ecb9c9f   ``global_connect`` skips a do-not-touch cell
                       (ODB-0383), so 1,962 supply pins of the port
                       buffers had no net; the buffers are now connected
                       before they are marked
tree         ecb9c9f   first run, leaf drivers of two or three loads
                       held to 40 ps (fcbd90c)
restitch     c0ebb97   the chain trace joined the first flop to
                       ``scan_in`` past its buffer and tried to remove
                       the marked buffer (ODB-0362); chains now start at
                       the buffer's output
cts          6a067cd   hold repair picked an input port as the driver to
                       buffer, with the marked buffer its only load
                       (RSZ-3009); the nets between ports and buffers
                       are now kept out of repair
route,       6a067cd   detailed router with 12 threads (1a7e296)
droute
eco and on   ed1de40   clock sizing and port leaf step on the extracted
                       wires, router sessions per rip-up round (a2257b2)
===========  ========  ==================================================

2 Flow figures
==============

The figures below are read from the stage reports of the clone, beside
those of signoff-03.

===============================================  ==================  ==================
Figure                                           signoff-03          signoff-04
===============================================  ==================  ==================
cells after synthesis                            114,776             116,696
port buffers                                     none                981
setup / hold after placement (ideal clocks)      -10.9 / -9.5 ps     +0.3 / +12.2 ps
clock gate copies, tap tree buffers              1,408, 596          1,662, 671
drivers resized / split for slew in the tree     1,126 / 13          1,232 / 21
setup after the tree, SS / FF                    -41.0 / +159.6 ps   +0.2 / +164.7 ps
hold after the tree, SS / FF                     +21.9 / +4.8 ps     +20.6 / +5.0 ps
clk mean and skew after the tree, SS             460.2, 47.5 ps      461.1, 84.2 ps
worst port register from the mean, SS            +20.7 ps            +40.2 ps
clock pins over 60 ps after the tree, SS         0                   6 (62.8 ps)
links between clock leaves, restitched           2,687               2,934
global routing overflow                          0                   0
setup / hold at global-route parasitics          -51.0 / +8.0 ps     +19.4 / +8.0 ps
detailed routing                                 6 rounds, 0         8 rounds, 0
                                                 violations,         violations,
                                                 141 min, 32.3 GB,   115 min, 36.1 GB,
                                                 8 threads           12 threads
wire length, vias                                1,416,629 um,       1,433,875 um,
                                                 1,552,513           1,588,155
ECO, before: setup / hold, SS                    -71.5 / +23.3 ps    -44.1 / +22.0 ps
ECO, before: setup TNS at SS, hold at FF         -760.9, -0.9 ps     -1,470.2, -1.3 ps
ECO, before: pins over a slew or cap limit       323                 250
ECO, before: latest port leaf, SS                not measured        +53.5 ps
ECO: clock drivers resized for slew              not run             0 (one BUFx24 tap
                                                                     buffer left over 75 ps)
ECO: tap-tree buffers resized for port leaves    not run             4, latest port leaf
                                                                     +43.6 ps
ECO, repaired (changed nets estimated), SS / FF  -52.6 / +3.1 ps     +3.9 ps setup SS,
                                                 (setup SS / hold    -24.6 ps hold FF
                                                 FF)
nets rerouted                                    537                 214
===============================================  ==================  ==================

The miss-queue change removes the cone that held signoff-03 back: setup
passes after the tree and holds 19.4 ps at global route, where signoff-03
read -51.0 ps.

The tree is worse than that of signoff-03 in skew. Tap 10 ends 9.8 ps late
after balancing, because one BUFx12 stage of 19.8 ps overshoots and none
leaves it 10.0 ps early, and below it the five split gates of
``g_port[2].port.g_out[*].out_entry`` on ``clkbuf_leaf_32_clock_tap_10_net``
read 37 to 40 ps late. Those are port registers, and the port limit is
44.45 ps. ``trim_port_leaves`` moved 13 late port leaves up and undid 9.
The ECO stage therefore sizes up the tap-tree buffer ahead of every port
leaf later than 25 ps on the extracted wires (implementation section 10.4).
The earliest leaves are single-load gates below the BUFx24 copies that
splitting added for the slew.

3 Extracted timing before the ECO
=================================

On the extraction of ``route.odb`` setup reads -44.1 ps at SS, against
+19.4 ps at global route, with 1,470 ps of negative slack in all. The
worst paths lie in the miss queue again, though not in the cone that
b7fb303 removed:

.. code-block:: text

    slack (ps)  start -> end
         -44.1  m1_port[0]$_DFF_P_ -> miss_queue.blocked_seen$_SDFF_PP0_
         -32.0  miss_queue.chosen_onehot[87]$_SDFFE_PP0P_ -> miss_queue.g_descriptor[25].next_register.clock_gate.gate
         -30.6  miss_queue.chosen_onehot[87]$_SDFFE_PP0P_ -> miss_queue.g_descriptor[16].next_register.clock_gate.gate

The path into ``blocked_seen`` launches at 430.7 ps from a leaf of tap 8
and is captured at 375.4 ps on another leaf of the same tap, so it loses
55 ps to skew before its 44.2 ps of reconvergence credit. The hold paths
closest to failing at FF write the bank SRAMs' data inputs, as in
signoff-03 (-1.3 ps, ``g_bank[7].bank.fill_new_way[6]``).

The port leaves read later on the extracted wires than on the estimate:
the five split gates of ``g_port[2]``'s output registers on
``clkbuf_leaf_32_clock_tap_10_net`` at +50.4 to +53.5 ps at SS and +45.2
to +47.1 ps at FF, and the nine gates of the same registers on three other
tap-tree buffers of tap 10 at +29.5 to +32.1 ps. The port limit is
44.45 ps. The ECO's port leaf step resized 4 tap-tree buffers and brought
the latest port leaf to +43.6 ps at SS, which leaves under 1 ps of room.

The ECO repaired setup to +3.9 ps on its estimate of the changed nets, but
its estimate puts FF hold at -24.6 ps after legalization, where the hold
repair had left every endpoint 3 ps clear. The nets of the resized clock
buffers are among the 214 changed nets, and their Steiner estimate, fitted
to signal nets, replaces the extraction of clock nets. Whether the hold
loss is real is decided by ``finish`` on the rerouted wires.

4 Router sessions
=================

``eco_route`` ran in sessions for the first time on the design. The first
session stopped with DRT-1231 on the scan-enable pin of
``g_bank[2].bank.read_request_register.q[7]``, so the next session ripped
up that pin's net and routed again, to no violation in 6 rounds. The stage
took 3,097 s at 35.9 GB with 12 threads:

.. code-block:: text

    session 0: 0 nets ripped up, stopped by DRT-1231 on 2 pins
    session 1: 1 nets ripped up, detailed routing rounds: 6, violations: 0, every net routed: yes

The router named one pin. The stage counts the list that its pattern
returns, which holds each match beside its pin name, so it prints two.

5 Finish
========

``finish`` reads the rerouted database on its own extraction, whose
figures equal sign-off's. The ECO did not close the run:

===============================================  ==================  ==================
Figure (extracted, 5% OCV)                       signoff-03          signoff-04
===============================================  ==================  ==================
setup at SS / FF                                 -62.9 / +181.9 ps   -40.4 / +181.6 ps
setup TNS at SS                                  -83.4 ps            -1,175.8 ps
hold at SS / FF                                  +23.3 / +1.2 ps     +24.8 / -19.1 ps
clk insertion mean, SS / FF                      434.3 / 299.1 ps    437.9 / 303.0 ps
clk skew, SS / FF                                57.7 / 41.5 ps      106.5 / 86.1 ps
worst port register from the mean, SS / FF       +25.9 ps            +48.7 / +49.4 ps
port registers over 44.45 ps, SS / FF            0                   114 / 155
pins over a slew or capacitance limit            0                   0
logic cells, utilization with fill aside         124,834, 52.4%      124,617, 52.3%
===============================================  ==================  ==================

Every figure that misses goes back to the skew of the tree. The ports of
``g_port[2]`` sit behind the late leaves of tap 10 at +48.7 ps, the worst
hold paths end in ``g_port[2].port.replay`` with 87 ps of adverse skew
(-19.1 ps at FF), and the worst setup path into ``blocked_seen`` loses
about 55 ps to skew within tap 8. The ECO's estimate put setup at +3.9 ps
and FF hold at -24.6 ps: the hold estimate held, and the setup estimate
was 44 ps optimistic. The resized tap-tree buffers took the latest port
leaf from +53.5 to +43.6 ps on the unchanged wires, but once their nets
were rerouted the port registers read +48.7 ps and the skew grew from
84.2 ps after the tree to 106.5 ps.

The cause therefore lies in the tree stage, not in routing or repair. Tap
10 ends 9.8 ps late because the tap delay stage is 19.8 ps at SS, the
split gates of the port registers in tap 10 hang below one BUFx12, and the
earliest leaves are single-load gates below the BUFx24 copies that
splitting added for the slew (-44 ps on the estimate). A layout that
passes needs the tree mended at these three points, and the stages from
the tree on run again.

6 State at this record
======================

Sign-off of this layout started at 15:25 and was stopped at 15:27,
because it could not end within the session and ``finish`` already shows
the misses above, so it has no verdict. The own checks on the routed netlist and
the views have not run on it. The stage databases stay in the clone.

7 Attempts and next
===================

=============  ========================================  ======================================
Class          Attempts so far                           Next
=============  ========================================  ======================================
slack          1: route-stage margins (signoff-03);      mend the tree's skew (section 5),
               2: ECO with estimated nets (signoff-03);  then the stages from the tree on
               3: RTL change b7fb303 (signoff-04, +19.4
               ps at global route, -40.4 ps setup and
               -19.1 ps FF hold at finish)
electrical     1: ECO slew and capacitance repair;       sign-off of signoff-04
               2: port buffers (signoff-04)
clocks         1: tree sized for 48 ps (signoff-03);     tap delay with a finer last stage,
               2: 40 ps for drivers of two or three      port leaves of tap 10, early
               loads, ECO sizing on extracted wires,     single-load leaves below split
               port leaf step (signoff-04: +48.7 ps)     buffers
views          1: every index point measured;            views of signoff-04
               2: midpoints and slew sweep (passes on
               signoff-03's database)
=============  ========================================  ======================================

What failed or went unchecked in this session: the first three attempts
at the place, restitch and cts stages stopped on the port buffers (section
1); the per-endpoint clock derate cost of R22 has not been measured on this
run; the tree summary lists 9 drivers over the slew target, which are the
trunk, H-tree and replica stages under the 40 ps target for nets of three
loads or fewer, which the sizing leaves alone.
