.. ============================================================================
.. signoff-02.rst  First routed GDS and its whole sign-off run
.. ============================================================================

==========================================================
Run signoff-02: first routed GDS and whole sign-off run
==========================================================

1 Setup
=======

The run went through the steps of ``make signoff`` in a clean clone whose
``build/`` began empty (a link to an empty folder under ``/var/cache``),
with ``NUM_THREADS = 8``. Each stage ran at the commit named below. Commits
landed meanwhile were pulled into the clone, and the content stamps kept
every stage whose inputs were unchanged.

==========================  ========  ===================================================
Stages                      Commit    Why the run went on from there
==========================  ========  ===================================================
synth to place              528b6e6   started 15:00 on an empty build, outline fixed
tree, restitch, cts, route  2d4b84a   the chain end rule of restitch (44b053e)
droute                      a5b5a85   detailed routing at 1.14 um gcells (route-02)
finish, gds                 d76f729   hand-off views and the eco target landed
sign-off, checks-rtl        d76f729
checks-netlist, views       e0d7c10   records and picture only
==========================  ========  ===================================================

Commit 0c7b419 changed ``flow/place_global.tcl`` for CI alone: with
``TIMING_DRIVEN = 1`` it runs the same command as before (runs/ci-01.rst).
Its stamp would still have placed the design again, so the later stages
ran as ``make -f flow/Makefile -o place_global gds`` and ``views``, and
``signoff run signoff/johnstone_iotlb.toml -j 8 --record``, ``make
checks-rtl`` and ``make checks-netlist`` by hand, which is what ``make
signoff`` runs.

2 Flow figures
==============

The figures below are read from the stage reports of the clone.

===============================================  ==================================
Figure                                           Value
===============================================  ==================================
cells after synthesis                            115,152
setup after placement (ideal clocks)             +0.2 ps
setup after the tree, SS / FF                    -50.3 / +26.0 ps
hold after the tree, SS / FF                     +5.1 / +1.5 ps
links between clock leaves, restitched           3,021 (19,350 in placed order)
global routing overflow                          0 on M2 to M7
setup / hold at global-route parasitics          -27.0 / +4.2 ps
detailed routing                                 8 rounds, 0 violations, 92.5 min,
                                                 28.5 GB peak, 8 threads
wire length, vias                                1,401,029 um, 1,568,274
setup at SS / FF, extracted (finish)             -65.9 / +130.5 ps, TNS -8,492.5 ps
hold at SS / FF, extracted (finish)              -9.1 / -8.2 ps
clk insertion mean, SS / FF                      600.7 / 384.7 ps
clk skew, SS / FF                                179.9 / 93.3 ps
port registers beyond 44.5 ps, SS                10 (worst 64.1 ps early)
logic cells, utilization with fill aside         127,061, 53.0%
===============================================  ==================================

3 Detailed routing
==================

The router's rounds, from ``droute.log``:

=====  ==========  ========  ===========
Round  Violations  Time      Peak memory
=====  ==========  ========  ===========
0      59,719      30.7 min  25.0 GB
1      9,933       22.9 min  27.8 GB
2      8,662       20.6 min  27.8 GB
3      218         8.1 min   27.8 GB
4      14          1.1 min   27.8 GB
5, 6   6, 6        0.3 min   27.8 GB
7      0           1.4 min   27.8 GB
=====  ==========  ========  ===========

Against signoff-01 (0.57 um gcells, 4 threads), round 0 left 59,719
violations instead of 50,657 and took 31 instead of 42 minutes, at 25.0 GB
instead of 46.3 GB. The stage wrote a database after each round into
``build/flow/droute``. Its summary reports 64 rounds, which is the round
limit (``DRT_ROUNDS + 1``), not the rounds run.

4 Sign-off
==========

``signoff run signoff/johnstone_iotlb.toml -j 8 --record`` started at
19:02. It ended after 90 minutes; the timing audit behind ``sdc``,
``exceptions``, ``constrained`` and ``clocks`` took 80 of them. Several
checks fail only on their pending rows, which were written before a routed
layout existed and are now removed. The run wrote 23 figures to
``runs/signoff.csv``. The verdict line:

.. code-block:: text

    SIGNOFF FAIL johnstone_iotlb (not signed off): 15 passed; failed: routing,
    power, lvs, corners, parasitics, sdc, constrained, exceptions; open: ir,
    slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

============  ======  =========================================================
Check         Status  Finding
============  ======  =========================================================
size          pass    2 of 2
structure     pass    7 of 7, 52 constant outputs and 75 unread inputs listed
bench         pass    15 of 15
design        pass    14 of 14
coverage      pass    3 of 3
equiv         pass    6 of 6
placement     pass    4 of 4
gatesim       pass    22 of 22
crossings     pass    4 of 4
lvs           fail    only its pending row; metal traced to the cells' pins,
                      the kit has no LVS deck
grid          pass    7 of 7
drc           pass    3 of 3 in 154 of 770 windows; 76,216 markers in 16 rules
                      that stock blocks break too
mutants       pass    27 of 30 over all modules, 16 of 20 in control logic
rtl           pass    7 of 7; 3 of 82,107 compare points rest on 20,000
                      random cycles
power         fail    only its pending row; activity from the workload run
parasitics    fail    only its pending row
corners       fail    only its pending row; one set of RC rules for SS and FF
slack         open    setup -65.9 ps at SS in func (471 of 54,530 endpoints,
                      8.83 ns in all); hold -9.2 ps SS, -1.8 ps TT, -8.2 ps
                      FF, the same in shift
electrical    open    554 pins over the 320 ps slew limit at SS, one pin over
                      its capacitance limit
sdc,
exceptions,
constrained   fail    only their pending rows; rst_n and rst_axi_n are timed
                      by set_max_delay alone
clocks        open    8 of 4,460 port registers beyond 44.45 ps at SS (worst
                      58.6 ps); 4,502 clock pins over the 60 ps clock slew
                      limit at TT (worst 143.2 ps)
ir            open    8.85% on VDD, 10.3% on VSS, against 3%
macros        pass    19 of 19
routing       fail    only its pending row; nets with a non-default rule held
                      to the LEF's spacing
============  ======  =========================================================

The log of the drop run reads 167 mW; both worst drops lie at
``governor.config_sram``.

5 Own checks and views
======================

The project's own checks on the routed netlist and database, and the views:

========================  ======  ================================================
Check                     Result  Figure
========================  ======  ================================================
reset, RTL                pass    no control output unknown after reset
hit latency, RTL          pass    7 clocks on banks 0 to 7
scan flush                pass    16 of 16 chains
reset, netlist            pass    33 of 33 outputs known (scan_out[0] fixed)
hit latency, netlist      pass    7 clocks on banks 0 to 7
implementation report     fail    clk skew 159.8 ps setup, 173.0 ps hold at SS,
                                  latest clk pin 664.6 ps (targets 30 and 300 ps),
                                  clk_axi 45.8 ps earlier than clk at FF
views                     fail    every view built; the SS model comparison
                                  fails on 545 port checks, most of them output
                                  hold 6 to 11 ps more pessimistic than the flat
                                  block against a 1 ps limit; the FF comparison
                                  did not run after it
========================  ======  ================================================

6 Next
======

Setup (-65.9 ps) and the slew misses need a repair of the routed database.
The ECO stage (runs/eco-01.rst) repairs on parasitics that disagree with
those of finish and sign-off, which must be found first. The tree of
cts-03 D clears the port-register skew and R11 on placement estimates and
is the next candidate for the tree stage. The IR drop of 8.85% needs a
denser feed than the M9 straps and sources that sign-off assumes.
