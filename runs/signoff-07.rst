.. ============================================================================
.. signoff-07.rst  Third closure pass, third ECO round and explicit repairs
.. ============================================================================

=============================================================================
Run signoff-07: a third ECO round, and slew and hold mended on the extraction
=============================================================================

1 Setup
=======

The run is ``make -f flow/Makefile gds`` and then ``make signoff
RELEASE=1`` with ``NUM_THREADS = 8``, in the clone of signoff-06
(``/var/cache/johnstone-iotlb/run04``). The clone was pulled to 6664d0d at
04:45, when make built the third ECO round (``eco3``, ``eco_route3``),
whose stages 1c7c94d had added, and to 2573103 at 05:23, which adds the
``eco_fix`` and ``eco_route_fix`` stages (``flow/eco_fix.tcl``). The
content stamps kept every stage of signoff-06 through ``eco_route2``:
their inputs are the same at both commits.

2 Third ECO round
=================

The third round repairs the database of signoff-06's second round on its
extraction, which is the view that signoff-06's ``finish`` and sign-off
read (-0.6 ps at SS, -0.2 ps at FF, five slew pins over the limit):

.. code-block:: text

    before    slow setup    -0.6 ps hold    24.2 ps  fast setup   190.4 ps hold    -0.2 ps  tns      -0.6 ps
    before    pins over their slew or capacitance limit: 5
    pass 1    slow setup     6.5 ps hold    24.2 ps  fast setup   190.4 ps hold    -0.2 ps  tns       0.0 ps  (4 rewired nets estimated)
    repaired  slow setup     6.5 ps hold    24.2 ps  fast setup   190.4 ps hold    -0.2 ps  tns       0.0 ps
    nets rerouted: 11

Passes 2 and 3 changed nothing: the passes stop only when setup and FF
hold both pass, and the round's hold repair found the FF hold miss and
left it, as in signoff-06 (section 7 of its record). ``eco3`` took 848 s
at 12.4 GB, and ``eco_route3`` routed the 11 nets in one session, to no
violation in 6 rounds (2,603 s, 35.8 GB).

3 Slew and hold on the extraction
=================================

``eco_fix`` extracts ``route_eco3.odb`` and mends what that extraction
shows, by explicit edits (implementation section 10.4):

.. code-block:: text

    before    slow setup     6.3 ps hold    23.9 ps  fast setup   190.9 ps hold    -0.1 ps  tns       0.0 ps
    before    pins over their slew or capacitance limit: 5
    slew: net net20268, 5 failing pins, 27 of 40 loads moved to eco_fix_split_0 (BUFx10_ASAP7_75t_R)
    hold: g_bank[0].bank.data_sram.ram/wd_in[4], hold +2.0 ps, setup +562.1 ps before; eco_fix_hold_0 HB1xp67_ASAP7_75t_R, hold +24.9 ps, setup +499.4 ps (estimated nets)
    hold: g_bank[0].bank.data_sram.ram/wd_in[7], hold -0.1 ps, setup +549.4 ps before; eco_fix_hold_1 HB1xp67_ASAP7_75t_R, hold +22.7 ps, setup +487.0 ps (estimated nets)
    hold: g_bank[7].bank.data_sram.ram/wd_in[28], hold +1.0 ps, setup +392.0 ps before; eco_fix_hold_2 HB1xp67_ASAP7_75t_R, hold +23.7 ps, setup +329.2 ps (estimated nets)
    hold: g_port[1].port.out_valid[2]$_SDFF_PP0_/D, hold +2.8 ps, setup +191.1 ps before; eco_fix_hold_3 HB1xp67_ASAP7_75t_R, hold +15.2 ps, setup +160.9 ps (estimated nets)
    repaired  slow setup     6.3 ps hold    23.9 ps  fast setup   190.9 ps hold     3.0 ps  tns       0.0 ps
    repaired  pins over their slew or capacitance limit: 0 (scan_en free)
    nets split for slew: 1, delay cells for hold: 4, hold endpoints left under the margin: none
    nets rerouted: 10

The "before" line is the routed third round on its own extraction: setup
at SS +6.3 ps, 0.2 ps under the round's estimate. The stage took 478 s at
5.7 GB.

``eco_route_fix`` routed the 10 changed nets in one session, to no
violation in 6 rounds (2,116 s, 35.8 GB).

4 Finish
========

``finish`` on ``route_eco_fix.odb``, with its own extraction
(``final_summary.txt``, ``final_clocks.txt``):

===============================================  ==================  ==================
Figure (extracted, 5% OCV)                       signoff-06          signoff-07
===============================================  ==================  ==================
setup at SS / FF                                 -0.6 / +190.4 ps    +6.4 / +190.4 ps
setup TNS at SS                                  -0.6 ps             0.0 ps
hold at SS / FF                                  +24.2 / -0.2 ps     +24.2 / +3.0 ps
clk insertion mean, SS / FF                      436.7 / 301.2 ps    436.7 / 301.2 ps
clk skew, SS / FF                                53.0 / 41.3 ps      52.7 / 41.0 ps
worst port register from the mean, SS / FF       +25.6 / +21.6 ps    +25.6 / +21.5 ps
port registers over 44.45 ps                     0 / 0               0 / 0
pins over a slew or capacitance limit (func)     0                   0
logic cells, utilization with fill aside         124,946, 52.3%      124,953, 52.3%
===============================================  ==================  ==================

The worst setup path at SS (``final_paths.rpt``, clock tree lines left
out) runs from ``inval.state[0]`` to ``miss_queue.is_head[19]``, through
``wire20279`` (BUFx16f, 17 loads), a buffer of signoff-06's second round:

.. code-block:: text

    443.2 ^ inval.state[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
    925.8 v wire20279/Y (BUFx16f_ASAP7_75t_R)             17 loads, 52.2 fF
   1053.7 v _180099_/Y (AND2x2_ASAP7_75t_SL)              127.8 ps with the wire
   1254.6 v miss_queue.is_head[19]$_SDFF_PP0_/D          required 1261.0, slack +6.4

The worst hold path at FF (``final_hold.rpt``) ends at an SRAM data input
that had no delay cell, ``wd_in[103]`` of ``g_bank[2].bank.data_sram.ram``,
from ``g_bank[2].bank.modify_other_way[39]``: arrival 327.1 ps, required
324.1 ps with the macro's 50 ps library hold, slack +3.0 ps. The four
endpoints that got delay cells are no longer among the worst.

5 Stages and stamps
===================

``make signoff`` at 73991e7 (``signoff9.log``) printed "inputs unchanged,
kept" for each of the 23 stages below, so every stage's stamp, the hash of
its inputs' content and settings (``flow/stamp.py``), matches that commit.
The run column names the run in which the stage last ran; the stages of
earlier runs were kept because their inputs did not change since.

==============  ==============  ==================  ============
Stage           Stamp           Written (UTC)       Run
==============  ==============  ==================  ============
kit             5847430b0ca3    12-26 10:11         signoff-04
synth           c96cd1cfc96b    12-26 10:13         signoff-04
floorplan       893813682292    12-26 10:13         signoff-04
scan            62b4babeb2ea    12-26 10:13         signoff-04
pdn             bb6ad2629669    12-26 10:15         signoff-04
place_global    f59bd6f1429d    12-26 10:59         signoff-04
stitch          f003b97a7870    12-26 10:59         signoff-04
place           7591c84c6856    12-26 11:12         signoff-04
tree            095514f786e2    12-26 17:21         signoff-05
restitch        2bcc82cfe5c9    12-26 17:21         signoff-05
cts             8c1788f25910    12-26 17:34         signoff-05
route           7e06fe264f33    12-26 18:15         signoff-05
droute          407651d48b23    12-26 20:04         signoff-05
eco             b9fa658e06d4    12-26 23:21         signoff-06
eco_route       bc5149cf928d    12-27 00:48         signoff-06
eco2            83f3a1d1af3b    12-27 01:05         signoff-06
eco_route2      e5efc952d53d    12-27 01:40         signoff-06
eco3            a457f80651bb    12-27 05:00         signoff-07
eco_route3      c13da7d792b1    12-27 05:43         signoff-07
eco_fix         9ec9c22d6d97    12-27 05:53         signoff-07
eco_route_fix   34804ab6aba7    12-27 06:28         signoff-07
finish          b79593dca4e4    12-27 06:36         signoff-07
gds             3c1a44862855    12-27 06:37         signoff-07
==============  ==============  ==================  ============

6 Sign-off
==========

``signoff run signoff/johnstone_iotlb.toml -j 12 --record`` (from ``make
signoff``) ran 06:45 to 08:46 at 73991e7 and ended:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 3610 s
    PASS  clocks       16 of 16 items passed, 6576 s
    PASS  electrical   13 of 13 items passed, 3602 s
    PASS  ir           2 of 2 items passed, 3796 s
    PASS  routing      6 of 6 items passed, 7262 s
    SIGNOFF PASS johnstone_iotlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is its record. Against signoff-06 (``build/signoff/
johnstone_iotlb/report.json`` of each run):

===============================================  ==================  ==================
Figure (sign-off)                                signoff-06          signoff-07
===============================================  ==================  ==================
setup at SS / TT / FF, func                      -0.6 / +132.9 /     +6.4 / +132.0 /
                                                 +185.0 ps           +185.0 ps
hold at SS / TT / FF, func and shift             +24.2 / +12.8 /     +24.2 / +12.8 /
                                                 -0.2 ps             +3.0 ps
setup at SS, shift                               not read            +360.2 ps
worst slew against 320 ps, SS                    332.3 ps, 5 pins    313.9 ps, 0 pins
clock pin slew at TT (60 ps)                     57.68 ps            57.68 ps
port registers from the mean, SS / TT / FF       23.2 / 19.5 /       23.2 / 19.4 /
                                                 19.7 ps             19.7 ps
clk mean arrival, SS / FF                        407.0 ps (SS)       407.0 / 281.3 ps
static IR drop, VDD / VSS                        2.14%, worst rail   2.09% / 2.14%
power at TT, workload                            162.3 mW            162.3 mW
verdict                                          FAIL                PASS
===============================================  ==================  ==================

The slowest slew is now at ``miss_queue.g_descriptor[71].list_register.
clock_gate.gate_split_4/SE``, 313.9 ps at SS on the part of ``net20268``
that stayed with its driver, 6.1 ps inside the limit. DRC (258 rules on
154 of the 770 windows), LVS, equivalence (25,221 registers), the bench
and the gate-level bench on both netlists, coverage (98.1% of lines),
mutants (90%, controls 80%), crossings and the grid passed as in
signoff-06.

7 Release run
=============

``signoff run signoff/johnstone_iotlb.toml -j 6 --release --out
build/signoff/release``, in a second clone at 73991e7
(``/var/cache/johnstone-iotlb/run05``) on the same build, ran beside the
recorded run from 06:48 and ended after 7,139 s:

.. code-block:: text

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS johnstone_iotlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The command refuses ``--release`` with ``--record`` ("CI and releases
compare figures with the record; write it in a run of your own"), so the
release run compares its figures with the record of the commit, which
signoff-06 wrote. Its record check passed on all 25 figures within 2%.
Each of its 118 figures equals that of section 6, except the RTL
simulation time (24.7 s against 23.1 s).

8 Own checks and views
======================

``make checks-rtl`` and ``make checks-netlist`` ran after sign-off on the
RTL and on ``build/flow/final.v``:

=============================================  ==================================  ========
Check                                          Result                              Verdict
=============================================  ==================================  ========
four-state reset, RTL and routed netlist       33 of 33 control outputs known      pass
scan flush, routed netlist                     16 of 16 chains                     pass
hit latency, RTL and routed netlist            7 clocks on every bank              pass
implementation report, clk skew at SS          65.5 ps setup, 62.1 ps hold (30)    miss
implementation report, latest clk pin          441.9 ps SS, 308.0 ps FF (300)      miss
implementation report, clk_axi hold skew, SS   34.9 ps (30)                        miss
implementation report, clock tree pin slew     75.0 ps SS, 75.5 ps FF (60)         miss
implementation report, utilization, SLVT       52.7%, 5.1% of logic cells          pass
=============================================  ==================================  ========

The misses are the tree's, as in signoff-06, and stay in
``signoff/pending``. ``make -f flow/Makefile views`` built
every view on this layout, and ``outline_def`` (dea6d56) added the outline
and pins DEF (1,113 pins). The model comparison passed all 7,848 port
checks at SS and at FF, at the largest difference 0.1 ps:

.. code-block:: text

    output setup   load_double      417      -0.0 (ats_req_data[1]) to    +0.1 (ats_req_data[14]) 0
    input hold     slew_30          563      -0.1 (ats_cpl_data[44]) to    +0.0 (dma0_req_data[78]) 0
    0 port checks outside their limits

``make signoff`` ended with an error only because ``make checks-netlist``
fails on the implementation report's misses.

9 New-user trial
================

A clean clone of 2573103 (``/var/cache/johnstone-iotlb/ci11``) ran
``.ci/run`` with an empty ``HOME`` and ``NUM_THREADS = 8`` beside the ECO
stages of this run. It ended ``ci: 9 passed, 0 failed`` in 29 minutes. In
the same clone ``make place`` with ``NUM_THREADS = 3``, with the
timing-driven round that CI leaves out, took 46 minutes and wrote a
``place.odb`` whose MD5 equals that of this run's build
(``5872a7d15f6a...``). ``make views`` was not run from that clone, since it
needs every stage through ``finish`` (about 7 hours), and ran here as part
of ``make signoff``.
