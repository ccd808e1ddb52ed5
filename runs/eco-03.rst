.. ============================================================================
.. eco-03.rst  The ECO router's stall, read from its markers
.. ============================================================================

==================================================
Run eco-03: the ECO router's stall and its fix
==================================================

1 Setup
=======

eco-02 routed the changed nets of the ECO on signoff-02 and stopped at
3,835 violations for 60 rounds (``runs/eco-02.rst``). This run reads the
markers of that result and tries the router again on it. Its inputs are the
databases of eco-02 in the ECO build: ``route.odb`` (signoff-02 routed),
``route_repaired.odb`` (after repair, before rerouting) and the routed
result with its DRC report. The markers were classified by
``scripts/eco_markers.py``, the router ran with 6 threads.

2 Markers
=========

The repair added 325 instances and resized 279. Locking kept every other
instance in place, so no instance moved without being resized, and 1,434
nets lost their wires (1,432 for changed pins and two for DRT-1231). Every
marker of the report is classified below by what it joins. A changed net is
one whose wires the ECO destroyed or which the ECO created.

=========================  =================  =====
Marker                     Joins              Count
=========================  =================  =====
Short                      changed / kept     1,940
End-of-line keep-out       changed / kept     1,058
End-of-line spacing        changed / kept     112
End-of-line keep-out       changed / changed  99
Metal spacing              changed / kept     89
Cut spacing                changed / kept     87
Metal spacing              changed / supply   76
Short                      changed / supply   65
every other class                             309
=========================  =================  =====

The 2,031 shorts lie on M4 (634), M2 (514), M3 (386), M6 (384) and M5
(112). 30 of them, every 67th, were read one by one: each joins a changed
net to a kept net, or once to VSS and once to another changed net, in the
middle of a routing channel. None has a pin of a new or resized cell under
it, and on no kept net did the ECO move a cell. 20 of the 2,031 shorts
touch such a pin. So neither moved cells nor new pins under kept wires are
the cause. The shorts are new wires laid over kept ones.

The router's settings equal those of ``droute`` (layers, the 1.14 um grid,
63 rounds), and the kept nets keep their guides from global routing, while
the changed nets get guides from incremental global routing. What differs
is the kept wires. The router takes every net that has wires as its initial
routing and reroutes it only in its search-and-repair rounds. Of the
128,166 kept nets, 246 had other wires after the run than before it. The
router's own log shows the rest:

.. code-block:: text

    round 0    11,469 violations   13 min
    round 1     4,424              11 min
    round 2     4,267               3 min
    round 3     3,835               1.5 min
    round 4     3,835               0 s
    ...
    round 63    3,835               0 s

From round 4 on every worker was skipped, while the marker count stood.

3 The result checked again
==========================

A new router call on the written result, with every net wired, routes
nothing in its first round and checks every worker's region. It found 20
violations (metal spacing, 6 on M1 and 14 on M2), where the first call had
held 3,835, and it left the wire length and via count unchanged. So most of
the 3,835 markers no longer stood in the database. This points at the
router's marker list, which a skipped worker does not refresh, more than at
the wires. Sign-off's routing check on that result was started and stopped
to free memory for the closure run, so no independent count exists. That call was
ended by the machine's memory limit in its second round, before it could
repair the 20.

4 Fix
=====

``eco_route`` no longer takes a routing call's own marker count as its
result. After a call that leaves markers, a call of one round, in which
every net is already wired, checks the database again. The nets that the
check's markers name then lose their wires, so that both sides of each
conflict are routed again together, and the router is called again. Up to
three such rounds run (``ECO_RIPUP_ROUNDS``), and a violation that the last
check finds fails the stage.

5 On the routed layout of signoff-03
====================================

The ECO stage of signoff-03 ran with the check calls above and with the
wire estimate of design review R24 (implementation section 10.4), at
commit fc7573c. Repair inserted 75 buffers and 3 hold buffers and resized
117 instances, and 537 nets lost their wires. The router's first call
ended at no violation, so no check call and no rip-up round ran:

.. code-block:: text

    round 0    3,253 violations
    round 1      260
    round 2      202
    round 3        4
    round 4        0
    detailed routing rounds: 5, violations: 0, every net routed: yes
    router calls: 1; violations found by each check: none

The stage took 43.5 minutes at 35.2 GB with 12 router threads. The
figures of the repair session before rerouting, and those of ``finish``
after it, are given below.

=====================  ===============  ========================  ===================
Figure                 Before the ECO   ECO, changed nets         ``finish`` after
                                        estimated                 rerouting
=====================  ===============  ========================  ===================
setup, SS              -71.5 ps         -52.6 ps                  -62.9 ps
total negative slack   -760.9 ps        -52.6 ps                  -83.4 ps
hold, SS               +23.3 ps         +23.3 ps                  +23.3 ps
hold, FF               -0.9 ps          +3.1 ps                   +1.2 ps
slew or capacitance    323 pins         not reported              0 pins
=====================  ===============  ========================  ===================

The estimate read setup 10.3 ps better and FF hold 1.9 ps better than the
rerouted wires. Every endpoint that still misses after rerouting lies in
the cone from ``miss_queue.chosen_port`` to ``chosen_ready_seen`` and
``chosen``, which the ECO cannot mend (doc/verification.rst section 9).

The check call and the rip-up rounds have not yet run on a database that
needed them, and ``eco_route`` has not yet been seen to fail on the result
of eco-02: that run needs 26 GB beside the closure run and was left for a
free machine.
