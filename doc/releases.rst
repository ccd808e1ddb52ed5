.. ============================================================================
.. releases.rst  Releases of the johnstone_iotlb block
.. ============================================================================

=========================
johnstone_iotlb releases
=========================

1 Release 1.1, deferred
=======================

Release 1.1 was to change the clock tree of release 1.0. The tree keeps the
trunk and the H-tree, with the level-4 buffers of the H-tree made wire
junctions, so the path from the pin through every tap has eight BUFx16f
stages, the tap included, instead of nine. The leaves are trimmed once more
after the last slew sizing, and the ECO stage sizes every clock driver whose
loads read over 55 ps at SS or FF on the extracted wires (implementation
section 10.1.4). Three trees were judged at the tree stage first (runs
cts-05, cts-06 and cts-07), and the flow on main builds this tree.

The closure run signoff-08 at 1bfe246 was stopped in detailed routing when
the release was deferred behind the mends of design review R34 to R44,
which change the RTL. The next layout is of the mended RTL with this tree.
Release 1.0 (section 2) stays the layout for hand-off, and its commit
73991e7 rebuilds it. It has the faults of R34 to R37, and R38 to R44 were
found in the mends of those.

2 Release 1.0
=============

Release 1.0 is the routed layout of run signoff-07 at commit 73991e7
(``runs/signoff-07.rst``). ``make signoff`` at that commit kept every
stage by its content stamp. Its sign-off with ``--record`` ended with
SIGNOFF PASS (28 checks passed, the others not applicable), and the
release run (``signoff run signoff/johnstone_iotlb.toml --release``) on
the same build ended with SIGNOFF PASS (29 passed) after 7,139 s. The
release run compares its figures with the committed record, all 25 within
2%, because the sign-off command does not write a record under the release
bars.

2.1 Measured figures
--------------------

The main figures against the specification's targets are listed below,
all from signoff-07. The README's table gives every target.

==================================  ==================  ===================================
Target                              Specification       Release 1.0 (signoff-07)
==================================  ==================  ===================================
setup at SS, func                   slack >= 0          +6.4 ps
setup at TT / FF, func              slack >= 0          +132.0 / +185.0 ps
hold at SS / TT / FF                slack >= 0          +24.2 / +12.8 / +3.0 ps
shift at 100 MHz, setup at SS       slack >= 0          +360.2 ps
hit latency, routed netlist         at most 7 clocks    7 on every bank
detailed routing                    no violation        0
DRC, LVS                            no error            pass, pass
static IR drop                      within 3%           2.09% VDD, 2.14% VSS
power at TT, workload               from the workload   162.3 mW
port-register skew                  44.45 ps            23.2 ps SS, 19.7 ps FF
clock pin slew at TT                60 ps               57.68 ps
clock insertion, latest pin, SS     300 ps              441.9 ps, missed
clock skew, SS                      30 ps               65.5 ps, missed
slew                                within limits       0 pins over, worst 313.9 of 320 ps
outline                             at most 75,000 um2  74,955 um2
==================================  ==================  ===================================

2.2 Hand-off views
------------------

``make views`` builds the views from the final routed database into
``build/flow/views``: the GDS, the abstract LEF, late and early Liberty
models at SS and FF, the SPEF of each corner, the netlist with and without
physical-only cells, and a self-contained SDC for each of the modes
``func`` and ``shift``. Each timing model is written in an OpenROAD
session of its own corner, with the SDC's driving cells set aside. The outline and pins DEF is written
from the final DEF (``flow/outline_def.py``). On signoff-07 the model
comparison passes all 7,848 port checks at SS and at FF, at the SDC's
loads, at the neighbouring load index points, at twice the SDC load and
at input slews of 5, 15 and 30 ps (``views_model_slow.txt`` and
``views_model_fast.txt``). None of the views is committed.

2.3 Open items
--------------

The implementation report's clock tree targets stay open in
``signoff/pending``: the ``clk`` setup skew of 65.5 ps and hold skew of 62.1 ps at SS against
30 ps, the latest ``clk`` pin at 441.9 ps at SS and 308.0 ps at FF against
300 ps, a ``clk_axi`` hold skew of 34.9 ps at SS, and 75.0 ps at the worst
clock tree pin at SS against 60 ps (``make checks-netlist`` of signoff-07). The 300 ps target lies below the
floor of the tree's topology, about 384 ps at SS (implementation section
10.1.1), so the chip must plan for the insertion of section 2.1 of the
integration datasheet. Sign-off's own clock checks, the port-register skew
and the clock pin slew, pass.

3 Pre-release 0.9, not signed off
=================================

Pre-release 0.9 is the routed layout of run signoff-02, built from the RTL
frozen at 5be6880 with the flow of the commits named in the run record
(``runs/signoff-02.rst``). It is not a release and is not signed off:
sign-off finds setup, hold and slew misses in that run, and every item of
``signoff/pending`` is open. The release run (``signoff run
signoff/johnstone_iotlb.toml --release``) on the same build did not
complete. Its log ends at 2,137 s, after 22 of its 34 checks, when the session that
ran it stopped, and it gave no verdict. Release 1.0 follows the closure of
the open items.

3.1 Measured figures
--------------------

The main figures against the specification's targets are listed below.
The README's table gives every target with its run.

==================================  ==================  =========================
Target                              Specification       Pre-release 0.9 (signoff-02)
==================================  ==================  =========================
setup at SS, func                   slack >= 0          -65.9 ps, 471 endpoints
hold at SS / FF                     slack >= 0          -9.2 / -8.2 ps
hit latency, routed netlist         at most 7 clocks    7 on every bank
detailed routing                    no violation        0 after 8 rounds
DRC, LVS                            no error            pass, pass
static IR drop                      within 3%           8.85% on VDD
clock insertion, latest pin, SS     300 ps              664.6 ps
clock skew, SS                      30 ps               159.8 ps
slew                                within limits       554 pins over at SS
outline                             at most 75,000 um2  74,956 um2
==================================  ==================  =========================

3.2 Hand-off views
------------------

``make views`` builds the views from the final routed database into
``build/flow/views``: the GDS, the abstract LEF, late and early Liberty
models at SS and FF, the SPEF of each corner, the netlist with and without
physical-only cells, and a self-contained SDC for each of the modes
``func`` and ``shift``. None of them is committed. Section 7 of the
integration datasheet describes them. In pre-release 0.9 the comparison of the
SS model with the flat block fails on 545 port checks, most of them output
hold, where the early model is 6 to 11 ps more pessimistic than the flat
block against a limit of 1 ps.

3.3 Open items
--------------

Every open item stands in ``signoff/pending`` with its figure and cause:
setup and hold, slew and capacitance, static IR drop, the clock tree's
insertion and skew, and the timing model of the views. The timing repair
stage on the routed database (``flow/eco.tcl``) is not yet in the chain of
stages, and the tree of run cts-03 is the next candidate for the tree
stage.
