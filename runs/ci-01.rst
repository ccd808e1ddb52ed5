.. ============================================================================
.. ci-01.rst  CI with its lanes side by side
.. ============================================================================

==========================================
Run ci-01: CI in two lanes, 58 to 32 min
==========================================

1 Cause
=======

The CI rehearsal of commit 65f6910 took 57 min 53 s, with every step one
after another and 46 of the minutes in the placement step. Global placement
took 2,249 s, most of it in its one timing-driven round, which runs
``repair_design`` and a rebuffering pass over the whole netlist on one core.
A profile of ``repair_design`` showed 46% of the time in ``pdr::primDijkstra``
under ``updateParasitics``: ``scan_en`` drives 25,873 scan flops, and its
Steiner tree is rebuilt after every scan flop that is resized. Buffering
``scan_en`` alone first took 48 s, and the whole ``repair_design`` then took
156 s instead of about 18 min.

2 Fix
=====

``.ci/steps.sh`` runs the simulations (lint, bench, mutants, coverage) on
the cores that placement leaves free, beside the implementation lane, and
the three steps that read the placed database side by side once it exists
(``make -o place``). ``make ci`` sets ``TIMING_DRIVEN = 0``, with which
``flow/place_global.tcl`` places by wire length and buffers ``scan_en``
alone. ``make place`` and ``make signoff`` keep the timing-driven round, and
with ``TIMING_DRIVEN = 1`` the stage runs the same command as before.

3 Results
=========

The run was on a clean clone of 30f9496 with the changes applied, on a
machine loaded by other runs (load average 8 to 25).

=================  ===========  ===========
Step               65f6910 (s)  ci-01 (s)
=================  ===========  ===========
lint               3            4
bench              36           38
mutants            334          465
coverage           57           62
place              2,758        1,719
early              116          153
floorplan check    33           40
floorplan fault    136          205
total              3,473        1,924
=================  ===========  ===========

Both ended with ``ci: 8 passed, 0 failed``.

4 Open
======

CI's placement is not the release's: without the timing-driven round its
place stage ends at -189 ps worst slack (release +0.2 ps), and the place
stage's ``repair_timing`` now takes about 16 of the 29 minutes. A crash in
the timing-driven round would show only in ``make signoff``. Buffering
``scan_en`` ahead of the timing-driven round would also shorten the release
placement, but changes its database and has not been run. The 20-minute aim
is missed.
