.. ============================================================================
.. cts-03.rst  Clock tree built for the 4:1 floorplan
.. ============================================================================

====================================================
Run cts-03: trunk, H-tree and tap trees for clk
====================================================

1 Setup
=======

The stages ``tree``, ``restitch`` and ``cts`` of ``flow/Makefile`` ran on the
placed database of the release run signoff-01, with ``NUM_THREADS = 4`` and
the defaults ``FLOW_VTS = "L R SL"``, ``REPAIR_TNS = 20`` and
``HOLD_MARGIN = 5``. The placement stages were named with ``-o`` on make's
command line, since their stamps name the build folder and would otherwise
run again. The scripts are those of this change, uncommitted on top of
528b6e6, but for the banner line of ``flow/clocks.tcl``, which changed
after D ran. ``flow/restitch.py`` is that of 528b6e6. Three variants ran, A,
C and D, and D is the one that this change holds. Every figure is read from
``tree_summary.txt``, ``cts_clocks_before_repair.txt``, ``cts_clocks.txt``,
``cts_clocks_shift.txt`` and ``cts_summary.txt`` of the variant (placement
parasitics, propagated clocks, ``func`` unless named).

2 Cause
=======

In cts-02 one ``clock_tree_synthesis`` from the root at the centre built
eight BUFx12 levels over 25,124 registers and 2,241 clock gates, with the
gates as sinks beside the registers. The gated registers therefore came a
gate delay late, and 1,648 BUFx12 stages delayed the ungated leaves to
match. The worst enable path before repair shows what that costs:

.. code-block:: text

    clkbuf_leaf_845_clock_root/Y  ...  539.6
    clk_leaf_delay_1549/Y              592.0   launch, tracker.state[26]
    clkbuf_leaf_88_clock_root/Y       1337.5   capture, g_bucket[32] gate/CLK
    library setup time               -90.3
    slack (VIOLATED)                -171.7

The gate's clock came 144 ps ahead of the register that launches its
enable, and the RVT gate added 90 ps of setup. The leaf stages balanced the
mean but left 126 ps of skew at SS, with 13 port registers beyond the
44.45 ps limit. ``clk_axi`` was delayed by 28 BUFx2 stages, which scale by
1.8 between the corners where the ``clk`` tree scales by 1.6, so it ended
35 ps late at SS and 28 ps early at FF.

3 Fix
=====

The tree is built for the outline (``doc/implementation.rst`` section 10.1).
The trunk ends in a root at the centre of the length on the spine row, and
an H-tree of BUFx16f cells on that row hands the clock to 16 taps, one a
sixteenth of the length, at the same delay. Every register hangs below
exactly one leaf driver, its split clock gate or a leaf buffer for up to 24
ungated registers (622 in all), with the port head registers in leaves of
their own and a BUFx6f for each SRAM. ``clock_tree_synthesis -clk_nets``
then builds a tree from each tap to its leaf drivers. Stages ahead of the
earlier taps and leaf driver sizes take up the rest, both measured at SS and
FF. ``clk_axi`` runs through a replica of the ``clk`` path from its pin to a
tap (nine BUFx16f over the same 526 um), then six BUFx2 stages. The split
gates take LVT.

4 Variants
==========

The variants and their changes are given below.

=======  ==================================================================
Variant  Change
=======  ==================================================================
A        trunk, H-tree, leaf drivers, tap trees, leaf sizes and ``clk_axi``
         replica, without tap delays; SRAM leaves sized as registers
C        A with tap delays against the latest tap, SRAM leaves BUFx6f, no
         leaf driver weaker than its load's size
D        C with the tap target fixed at the first measurement, and the
         split gates in LVT
=======  ==================================================================

Variant A had 74 ps between the taps' means at SS, because the tool gave
the taps trees of one to four levels (tap 0, 17 sinks, one level, 74.5 ps
early). Leaf sizes alone could not take that up, and the smallest and
largest sizes ran out (BUFx2 leaves 29.5 ps early on average, ICGx5 gates
17.2 ps late). Its SRAM leaf buffers were BUFx2, 91 ps from input to the
governor SRAM's clock pin. A's ``cts`` stage stopped at the supply check,
because ``repair_design`` had buffered four leaf nets that A's sizing left
on BUFx2, and the clock buffers among its buffers were marked do-not-touch
before ``global_connect``. The floor on leaf sizes and the order in
``cts.tcl`` mend both.

Variant C let the target follow the latest tap, which rose as the delayed
taps passed it: every tap got two stages or more (47 in all), and the mean
insertion rose to 603 ps at SS. D measures the target once, and its 20
stages leave the taps within 11 ps of it.

5 Results
=========

The figures of cts-02 (the release run) and of each variant are given
below. A's are from its ``tree`` stage, read with the same report after
the tree.

==================================  ============  ============  ============  ============
Figure                              cts-02        A (tree)      C             D
==================================  ============  ============  ============  ============
clk insertion, mean, SS / FF        587 / 373 ps  546 / 352 ps  603 / 387 ps  555 / 360 ps
clk insertion, latest, SS / FF      639 / 403 ps  590 / 389 ps  640 / 416 ps  597 / 394 ps
clk skew, SS / FF                   126 / 72 ps   135 / 89 ps   88 / 62 ps    100 / 70 ps
port registers over 44.45 ps,       13 / 0        21 / 8        3 / 0         0 / 0
SS / FF
worst port register offset, SS      -63.3 ps      -91.0 ps      -45.2 ps      +42.5 ps
clk_axi mean less clk mean,         +34.6 /       +5.0 /        +3.9 /        -3.7 /
SS / FF                             -28.0 ps      +3.4 ps       0.0 ps        -4.1 ps
SRAM clock pins from the mean, SS   not reported  not reported  -11 to +10    -5 to +34
worst setup before repair, SS       -171.7 ps     -192.8 ps     -173.0 ps     -157.9 ps
worst clock gate enable before      -171.7 ps     -192.8 ps     -173.0 ps     -131.5 ps
repair, SS
worst setup after repair, SS / FF   -50.3 /       n/a           -77.8 /       -81.2 /
                                    +26.0 ps                    +6.7 ps       +5.3 ps
endpoints left by setup repair      302           n/a           634           151
total negative slack after repair   -2,805 ps     n/a           -8,927 ps     -1,930 ps
worst hold after repair, SS / FF    +5.1 / +1.5   n/a           +5.7 / +4.0   +15.8 / +1.2
``shift`` hold, SS / FF             not reported  n/a           +7.4 / +2.3   +16.3 / 0.0
``shift`` setup, SS / FF            not reported  n/a           +338 / +391   +338 / +391
clock instances, gate copies        2,991         1,180         1,285         1,268
aside
clock gate copies                   1,590         1,590         1,590         1,590
hold buffers in the database        4,095         n/a           3,115         3,091
stage time, tree + cts              367 + 742 s   525 s         722 + 1,116   920 + 1,378
                                    (8 threads)                 s             s
==================================  ============  ============  ============  ============

The clock instances of cts-02 are its 4 trunk stages, 1,308 tree buffers,
1,648 leaf delay stages, the DMA branch buffer and its 2 delay stages and the
28 ``clk_axi`` stages. Those of D are the 4 trunk stages, 32 H-tree and tap
buffers, 20 tap delay stages, 575 tap tree buffers, 622 leaf buffers (19 of
them for the SRAMs) and the 15 ``clk_axi`` replica and delay stages. The
tree stage of D added 2,989 instances in all, with the gate copies and the
131 buffers of ``repair_design`` on the gates' enables. The ``shift`` clock
report covers the 7,128 ungated ``clk`` registers (skew 78 ps at SS, 58 ps
at FF in D), since OpenSTA stops the clock at a gate whose SE pin is held
at 1.

6 Diagnosis
===========

D keeps the gains of C and gives back its insertion. The worst clock gate
enable before repair is 40 ps better than in cts-02, and none of the ten
worst setup paths after repair ends at a gate. Its launch comes 117 ps
after the gate's clock, against 144 ps in cts-02, and the LVT gate's setup
time is 58 ps against 90:

.. code-block:: text

    clock_leaf_494/Y                                   552.6
    miss_queue.chosen_onehot[90]$_SDFFE_PP0P_/CLK     556.3   launch
    clkbuf_leaf_36_clock_tap_8_net/Y                  1327.9
    g_descriptor[67]...gate_split_1/CLK (ICGx1, LVT)  1328.5   capture
    library setup time                                 -58.1
    slack (VIOLATED)                                  -131.5

Setup repair left 151 endpoints and -1,930 ps, against 302 and -2,805 ps
in cts-02. The worst slack after repair is worse than cts-02's, at a scan
input path that the tree does not decide: ``scan_in[14]`` reaches the head
of chain 14 in bank 6, at the east end (-81.2 ps; cts-02 had ``scan_in[2]``
at -50.3 ps). The worst port paths are the ATS completion inputs into
``tracker.completion[*]`` (-56.9 ps). An input's delay counts from a
register at the mean arrival with the late derate, and the capture clock
takes the early derate, with no common path credited between the two, so
each such path pays 10% of the insertion, about 55 ps at SS, before any
offset of its register.

The skew of D (100 ps at SS) is larger than C's (88 ps). Within a tap the
tool's tree spreads its sinks by up to 40 ps, and the leaf sizes stop at
their floors. The insertion cannot reach the specification's 300 ps from a
pin at the west edge: the trunk takes 189 ps for the 274 um to the root at
SS, so the 545 um to the east end cost about 375 ps in wire and repeaters
alone.

7 Open
======

* Every figure rests on placement parasitics with clock wires estimated on
  M5. Routing, extraction and sign-off did not run on any variant, so the
  port skew limit and the clock pin slew (60 ps at typical) are not judged
  on a routed tree.
* The specification's 300 ps insertion and 30 ps skew are missed (597 ps
  and 100 ps at SS in D). Port registers are within the limit, but the
  worst lies 2 ps inside it at SS, with no room for routing.
* Three bank data SRAMs' clocks arrive 27 to 34 ps after the register mean
  at SS in D; the SRAM leaves are sized by their own offset only down to
  BUFx4. The macro section of D's report before repair came out empty, and
  that after repair is complete; the cause was not found.
* ``shift`` hold at FF ends at 0.0 ps; hold repair runs with ``scan_en``
  free in ``func``, and the ``shift`` mode has no repair of its own.
* A first run of C stopped with STA-0341, because ``flow/tree.tcl`` was
  edited while the stage ran: OpenROAD reads its script as it goes.
* The scan input path of chain 14 and the order of the chains belong to
  ``flow/restitch.py``, which this change does not touch.
* The release run signoff-02 had reached detailed routing on the tree of
  cts-02 when D was measured, and a new tree, extraction and routing would
  not have finished within that run. D is therefore kept on the local
  branch ``cts-03`` (commit 3651639) and is not on main; its files
  (``flow/tree.tcl``, ``flow/clocks.tcl``, ``flow/cts.tcl``) are the next
  candidate for the tree stage.
