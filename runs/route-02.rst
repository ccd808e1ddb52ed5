.. ============================================================================
.. route-02.rst  Memory of the detailed router's first round
.. ============================================================================

=====================================================
Run route-02: memory of the detailed router, measured
=====================================================

1 Setup
=======

Every probe read ``groute.odb`` of run signoff-01 (136,035 instances,
129,417 nets, 1,494,973 guides, 960 x 240 gcells of 0.57 um) and ran the
first round of ``detailed_route`` (``-droute_end_iter 0``) on 4 threads. A
sampler read the process's resident memory every 5 s and stopped it at a set
limit or after 25 to 30 minutes. Two to three probes ran side by side with
other flow runs, so their times are longer than a probe alone would take.
The scripts and logs are in ``build/me/probes`` of the session and are not
committed.

The baseline is the first round of signoff-01 (``DRT_ROUNDS = 0``, 4
threads), which read:

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:37:33, elapsed time = 00:09:24, memory = 2563.70 (MB)   (pin access)
   [INFO DRT-0267] cpu time = 00:00:01, elapsed time = 00:00:01, memory = 4278.02 (MB)   (data preparation)
       Completing 10% with 0 violations.
       elapsed time = 00:03:06, memory = 16242.08 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:06:56, memory = 31125.06 (MB).
       Completing 30% with 11151 violations.
       elapsed time = 00:09:22, memory = 32674.62 (MB).
       Completing 100% with 38277 violations.
       elapsed time = 00:42:08, memory = 45564.09 (MB).

2 Diagnosis
===========

The memory before the round (pin access, guides, track assignment, data
preparation) is 4.3 GB, so the growth is inside the round. route-01 grew
at the same rate on 8 threads, so it does not follow the thread count. The
router builds the workers of one batch (up to about a thousand boxes of 7 x
7 gcells, every other box in x and y), routes them on all threads, and keeps
each one until the whole batch is committed. The growth from 4.3 to 31 GB
falls on the first batch (0 to 21% of 4,830 workers), and later batches
mostly reuse that memory (32.7 GB at 30 and 40%).

Each worker also reads a margin around its box. At 0.57 um gcells the box
is 4 um wide, and the probes below fit a margin of about 3 um on each side,
so the margin holds most of the worker. Fewer, larger boxes carry less
margin for the same area.

3 Probes
========

Each probe changed one cause; B and C were stopped early, B still in pin
access and C before its 10% line.

=====  =========================================  ==============  ==============  ====================
Probe  Change                                     10% line        20% line        End of probe
=====  =========================================  ==============  ==============  ====================
base   signoff-01, glibc, layers not set          16.2 GB, 3 min  31.1 GB, 7 min  45.6 GB at 100%
A      jemalloc (LD_PRELOAD), layers M2 to M7     14.0 GB, 4 min  n/a             stopped at 14 GB
D      gcells 0.285 um, layers M2 to M7           20.2 GB, 7 min  n/a             stopped at 24 GB
E      gcells 0.19 um, layers M2 to M7            n/a             n/a             stopped at 14 GB
F      gcells 1.14 um, layers M2 to M7            8.7 GB, 7 min   15.7 GB, 16 min stopped at 30 min, 16.8 GB
G      gcells 1.71 um, layers M2 to M7            7.8 GB, 9 min   n/a             stopped at 30 min, 11.5 GB
=====  =========================================  ==============  ==============  ====================

The allocator is not the cause: jemalloc held 14.0 GB at the 10% line
against 16.2 GB, and part of that difference is the layer setting, so the
memory is live. Smaller gcells made it worse, and larger ones halved it at
the same line. The 1.14 um grid (about 30 tracks a gcell) routed its first 20%
without a violation. The 1.71 um grid saved less and was slower.

The guides keep the global router's 0.57 um boxes, which lie on the coarser
grid's half cells; the router read them without a message.

4 Fix
=====

Commit a5b5a85 sets the routing layers (M2 to M7, clocks M4 to M7) in the
detailed routing session, coarsens the gcell grid to ``DRT_GCELL = 1140``
before routing, runs on ``DRT_THREADS = 8`` threads, since the memory does
not follow the thread count, runs every round (``DRT_ROUNDS = 63``) and
writes a database after every round into ``build/flow/droute``. The release
run of the next record uses it.

5 Not measured
==============

No probe finished a round, so the violation count and run time of a whole
round at 1.14 um are not known from these probes. The pin access settings
(``-min_access_points``), the guide coverage report and the cost of the
clock nets' double-spacing rule were not measured. Whether ``detailed_route``
goes on from a snapshot database was not tried.
