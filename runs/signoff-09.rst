.. ============================================================================
.. signoff-09.rst  First layout of the RTL that mends R34 to R42
.. ============================================================================

===================================================
Run signoff-09: layout of the mended RTL, stopped
===================================================

1 Setup
=======

``make signoff`` with ``NUM_THREADS = 8`` at commit 3a2bbdb, whose RTL is
that of 122b910 (the mends of design review R34 to R42 and the fill offer
registered in a stage of its own), in an empty build folder. The run
reached the first ECO round (``eco``) after detailed routing and was then
stopped by the end of the working session, so no extraction, sign-off,
netlist check or view was made on it. Its stages are kept by their content
stamps in the build folder, and a later ``make signoff`` at a commit with
the same flow inputs goes on from the ECO round.

2 Results
=========

The figures below are read from the stage summaries of the run. Slack is
at SS in mode ``func``.

=========================================  ==============
Figure                                     signoff-09
=========================================  ==============
cells after synthesis                      126,540
setup after placement, ideal clocks        -15.8 ps
total negative slack after placement       -41.3 ps
hold after placement                       +11.7 ps
utilization after placement                53.3%
SLVT share of logic cells                  0.5%
setup after the tree, SS                   -18.8 ps
total negative slack after the tree        -285.8 ps
hold after the tree, FF                    +4.9 ps
clock pins over 60 ps, SS                  105 of 31,227
setup at global route                      -7.9 ps
hold at global route                       +0.3 ps
detailed route violations                  0
antenna violations                         0
=========================================  ==============

The tracker's fill offer, which missed by 60.7 ps in place-09, no longer
appears among the failing paths. After the tree the worst paths end on
``ats_req_data`` (-18.8 ps to -5.6 ps, from the request queue through its
read multiplexer to the port buffers) and on the clock gates of one tracker
entry's row copy (-17.9 ps). The worst clock pin slew after the tree is
159.8 ps at SS, on a split clock gate of port 2's store, which the ECO
rounds and ``eco_fix`` are meant to repair.

3 Not done
==========

The ECO rounds, ``eco_fix``, ``finish``, the GDS, sign-off, the project's
netlist checks (hit latency per bank on the routed netlist among them) and
the hand-off views were not run. The setup and slew misses above are open
until they are.
