.. ============================================================================
.. runs.rst  Table of implementation runs
.. ============================================================================

=====================
johnstone_iotlb runs
=====================

Every implementation run that decided something is listed below, with the
stage it reached. Slack is at the SS corner in mode ``func`` with placement
parasitics and ideal clocks. Overflow and DRC count stay empty until routing
is run. Cells (synth) is the count of the Yosys statistics
(``synth_stat.txt``), which includes the 19 macros; sign-off's
``synth_cells`` counts standard cells only, 116,677 where the table gives
116,696. Each run has a record of its own in this folder.

==========  =======  ==========  ========  ==========  =========  ========  ==========  =============  ============
Run         RTL      Stage       WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC         Cells (synth)  Util. placed
==========  =======  ==========  ========  ==========  =========  ========  ==========  =============  ============
place-01    771dbe9  placement   -2,578    -4,531,353  -1.3       n/a       n/a         117,805        52.1%
place-02    db1f12a  placement   -807      -1,824,839  -1.4       n/a       n/a         102,778        51.7%
place-03    286230c  placement   -228      -343,879    -2.1       n/a       n/a         120,080        51.4%
place-04    571870d  placement   -0.4      -0.4        -2.4       n/a       n/a         115,079        51.0%
place-05    106e6fc  placement   +0.2      0.0         -2.4       n/a       n/a         115,152        51.0%
cts-01      571870d  clock tree  -231      -166,450    -67.1 FF   not done  n/a         115,079        n/a
cts-02      5be6880  clock tree  -50.3     -2,805      +1.5 FF    n/a       n/a         115,152        n/a
route-01    5be6880  routing     -21.5 GR  n/a         -6.1 GR    0         n/a         115,152        n/a
signoff-01  5be6880  GDS         -22.1 GR  n/a         -6.1 GR    0         50,657 DR0  115,133        53.0%
route-02    5be6880  DR probes   n/a       n/a         n/a        0         0 at 20%    115,133        n/a
cts-03      2d4b84a  clock tree  -81.2     -1,930      +1.2 FF    n/a       n/a         115,152        n/a
ci-01       30f9496  placement   -189      n/a         n/a        n/a       n/a         115,152        n/a
signoff-02  5be6880  GDS         -65.9 SO  -8,829      -9.2 SO    0         0 DR        115,152        53.0%
place-06    5be6880  placement   +0.2      0.0         -9.5       n/a       n/a         115,152        51.0%
cts-04      5be6880  clock tree  -59.0     -817        +4.5 FF    n/a       n/a         115,152        n/a
corr-01     5be6880  analysis    n/a       n/a         n/a        n/a       n/a         115,152        n/a
ir-01       5be6880  analysis    n/a       n/a         n/a        0 GR      n/a         115,152        n/a
eco-02      5be6880  ECO         -24.4 FI  -277        -19.4 SS   n/a       3,835 DR    115,152        53.0%
signoff-03  a300ae4  sign-off    -62.9 SO  -83.4       +1.2 FI    0         0 DR        114,776        52.4%
eco-03      a300ae4  ECO         -62.9 FI  -83.4       +1.2 FI    n/a       0 DR        114,776        52.4%
signoff-04  b7fb303  finish      -40.4 FI  -1,176      -19.1 FI   0         0 DR        116,696        52.3%
eco-04      b7fb303  analysis    n/a       n/a         n/a        n/a       n/a         116,696        n/a
signoff-05  b7fb303  finish      -36.8 FI  -781        0.0 FI     0         0 DR        116,696        52.3%
signoff-06  b7fb303  sign-off    -0.6 SO   -0.6        -0.2 SO    0         0 DR        116,696        52.3%
signoff-07  b7fb303  sign-off    +6.4 SO   0.0         +3.0 SO    0         0 DR        116,696        52.3%
cts-05      c2f3c24  clock tree  n/a       n/a         n/a        n/a       n/a         116,696        n/a
cts-06      c2f3c24  clock tree  n/a       n/a         n/a        n/a       n/a         116,696        n/a
cts-07      c2f3c24  clock tree  n/a       n/a         n/a        n/a       n/a         116,696        n/a
signoff-08  b7fb303  route       +19.7 GR  n/a         +8.0 GR    0         n/a         116,696        n/a
place-07    7466f4c  placement   -88.6     -45,193     +11.9      n/a       n/a         122,604        52.7%
place-08    e43ff4c  placement   -81.6     -141,049    +12.1      n/a       n/a         122,308        52.7%
place-09    2004a79  placement   -60.7     -163.4      +11.7      n/a       n/a         123,371        52.9%
signoff-09  3a2bbdb  route       -7.9 GR   n/a         +0.3 GR    0         0 DR        126,540        53.3%
signoff-10  c657ef0  clock tree  -22.0     -2,258.2    -0.8 FF    n/a       n/a         128,406        53.6%
signoff-11  e7c7732  route       -26.7 GR  n/a         +7.7 GR    0         n/a         128,049        53.6%
signoff-12  e7c7732  droute      -6.8 GR   n/a         +7.8 GR    0         0 DR        128,049        53.6%
==========  =======  ==========  ========  ==========  =========  ========  ==========  =============  ============

The run records are ``place-01.rst`` (first synthesis and placement, 32
tracker entries), ``place-02.rst`` (16 tracker entries and the first cuts of
the miss-engine paths), ``place-03.rst`` (timing cuts across the units and
setup repair in the place stage), ``place-04.rst`` (LVT mapping with SLVT
swaps in repair), ``place-05.rst`` (the CI run on a clean clone) and
``cts-01.rst`` (first clock tree on place-04, with propagated clocks and the
hold slack of the fast corner, and a global routing attempt that did not
converge), ``cts-02.rst`` (split clock gates and scan chains in tree order,
on place-05), ``route-01.rst`` (global routing without overflow; detailed
routing ended by the machine's memory) and ``signoff-01.rst`` (the first
full pass to GDS from a clean clone and the first whole sign-off run),
``route-02.rst`` (memory of the detailed router's first round, measured by
probes on the database of signoff-01) and ``cts-03.rst`` (a tree from a
trunk and H-tree to 16 taps, kept off main) and ``ci-01.rst`` (CI in two
lanes, without the timing-driven round of global placement) and
``signoff-02.rst`` (the first routed GDS and its whole sign-off run),
``place-06.rst`` (scan chains that start and end at their pins),
``cts-04.rst`` (the tree of cts-03 D with SLVT clock cells and drivers sized
for the clock pin slew), ``corr-01.rst`` (global-route against extracted
timing on signoff-02), ``ir-01.rst`` (the grid derived from the current)
and ``eco-02.rst`` (repair on the extracted wires of signoff-02). FI marks
slack that ``finish`` read on its own extraction. ``signoff-04.rst`` is the third closure pass, with the miss-queue change,
port buffers and new clock leaf targets, carried across sessions.
``eco-04.rst`` compares the ECO's estimate of changed nets with the
extraction of signoff-04, and ``signoff-05.rst`` is the same pass with the
tree's leaves trimmed and its taps sized.
``signoff-06.rst`` is the same layout repaired in two ECO rounds, each on
the extraction of the round before.
``signoff-07.rst`` adds a third round and the ``eco_fix`` stage, and is
the layout of release 1.0, with SIGNOFF PASS from its sign-off and from
the release run.
``cts-05.rst`` (a spine from the west pin with delayed taps),
``cts-06.rst`` (the spine with one level of flow-built cluster buffers) and
``cts-07.rst`` (the H-tree with its level-4 buffers made wire junctions)
judge trees for release 1.1 at the tree stage on release 1.0's placed
database, without repair, so their rows have no slack.
``signoff-08.rst`` is the closure run of release 1.1 at 1bfe246, stopped
in detailed routing when that release was deferred; its row gives the last
stage that ended.
``place-07.rst`` places the RTL that mends faults R34 to R37 (place-07 and
place-08) and finds where it misses timing, and ``place-09.rst`` places it
after the paths were cut in the RTL.
``signoff-03.rst`` (the run of ``make signoff`` from an empty build with
the changed RTL, tree, grid and repair stages, and its sign-off) and
``eco-03.rst`` (the ECO router's stall traced to its marker list, and the
ECO of signoff-03 routed to no violation).
SO marks slack read by sign-off with extracted parasitics, EX that of the
extracted routed database before the ECO, and DR the violations left by
detailed routing.
Rows from cts-02 on give slack with propagated clocks; GR marks slack at
global-route parasitics after repair, and DR0 the violations after the
router's round 0, whose database was not kept. The RTL of 571870d,
5be6880 and 106e6fc differs only in the reset fixes of 5be6880, and that
of 5be6880 and 106e6fc is the same.
``signoff-09.rst``, ``signoff-10.rst`` and ``signoff-11.rst`` lay out the
RTL that mends R34 to R42, R43 and R44 in turn, and ``signoff-12.rst`` the
RTL of signoff-11 with the ``macro_clocks`` stage after the tree.
signoff-09 and signoff-10 were stopped when their sessions ended;
signoff-11 and signoff-12 each began again from an empty build. Each row
gives the last stage that its record holds.
