.. ============================================================================
.. eco-01.rst  First run of the ECO stage on a routed snapshot
.. ============================================================================

=========================================================
Run eco-01: timing repair on the first routed round
=========================================================

1 Setup
=======

``flow/eco.tcl`` of commit cfd845b (with ``DRT_ROUNDS = -1``, so without
its own detailed routing) read ``drt_iter0.odb``, the database that the
detailed routing stage of the release run signoff-02 wrote after its first
round (59,719 violations), on 4 threads. The stage extracts the wires with
the platform's rules, repairs setup and then hold with ``scan_en`` free, legalizes
new and resized cells only, and takes the wires off every net whose pins
changed or moved. It took 416 s and 4.2 GB.

2 Results
=========

Read from ``eco_summary.txt`` (mode ``func``, extracted parasitics):

=========  ================  ================  ================
Corner     Check             Before            After
=========  ================  ================  ================
SS         setup             -16.8 ps          +5.9 ps
SS         hold              -153.3 ps         -82.3 ps
FF         setup             +229.9 ps         +229.9 ps
FF         hold              -84.0 ps          -51.3 ps
=========  ================  ================  ================

Setup repair resized two cells. Hold repair found 2,070 endpoints and
stopped with RSZ-0064 at -82.3 ps (``axi_regs.core_idle_seen``); 925 new
cells were legalized and 1,837 nets lost their wires. The worst hold paths
before repair run from ``scan_in`` ports to scan flops, on a layout whose
first round still had 59,719 violations, so the wires and their parasitics
are not final.

3 Open
======

A second run of the stage on the final ``route.odb`` of signoff-02, with its
routing, was stopped in its first round to leave the machine's memory to
the sign-off run. Its repair started from the same figures to the last
digit (hold -153.293 ps, 2,070 endpoints), while ``finish`` read -9.1 ps of
hold at SS on that database from the SPEF of each corner. The stage's
parasitics (one in-session extraction for both corners) therefore do not
agree with those that finish and sign-off read, and its figures are not
trusted until that is found.

The stage's own detailed routing of the changed nets has not run, and no
sign-off check has read its result. The stage is therefore a target of its
own (``make -f flow/Makefile eco``) and not in the chain that ``finish``
reads. Hold on the released layout is judged by sign-off (runs/signoff-02.rst).
