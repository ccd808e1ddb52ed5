.. ============================================================================
.. place-07.rst  Placement of the RTL that mends faults R34 to R37
.. ============================================================================

==========================================================
Runs place-07 and place-08: the mended RTL at placement
==========================================================

1 Setup
=======

Both runs are ``make place`` with ``NUM_THREADS = 8`` and the defaults of
``flow/Makefile``, each in an empty build folder, on RTL that mends faults
R34 to R37 of the design review document before it went to main. place-07
ran on 7466f4c, with the tracker, governor and miss-queue changes and the
first port change (results pass posted results held for order). place-08
ran on e43ff4c, which adds the later port changes up to c75509c. Slack is
that of ``place_summary.txt``: mode ``func``, SS corner, placement
parasitics, ideal clocks. The released RTL (b7fb303) placed at +0.3 ps in
signoff-04 with the same settings.

2 Results
=========

The table below compares the two runs with the released RTL.

===========================  ============  ============  ============
Figure                       signoff-04    place-07      place-08
===========================  ============  ============  ============
cells after synthesis        116,696       122,604       122,308
worst setup slack            +0.3 ps       -88.6 ps      -81.6 ps
total negative slack         0.0 ps        -45,193 ps    -141,049 ps
worst hold slack             +12.2 ps      +11.9 ps      +12.1 ps
utilization                  52.3%         52.7%         52.7%
===========================  ============  ============  ============

In place-08 the failing endpoints fall into the groups below, each with its
worst slack and one start point. Setup repair in the place stage could not
close any of them.

.. code-block:: text

   -81.6   320  governor.token_floor[*]       <- governor.floor_bucket[1]
   -74.8    13  miss_queue.pick_port[*]       <- miss_queue.chosen_port[0]
   -73.5   693  g_port[*].port.parked_miss[*] <- g_port[2].port.current[76]
   -73.1   648  g_port[*].port.parked_posted[*] <- g_port[0].port.current[74]
   -68.6     1  miss_queue.chosen_ready_seen  <- miss_queue.pick_onehot[38]
   -65.6    32  tracker.state[*]              <- ats_req_ready
   -63.4     5  tracker.waiting_count[*]      <- governor.m1_function[0]
   -62.2     1  governor.sweep_read_late      <- governor.access_state[0]
   -59.7     3  governor.verify_limit[*]      <- governor.token_burst[0]
   -55.9  1276  g_port[*].port.g_out[*].out_entry.q[*] <- g_port[2].port.current[74]

3 Diagnosis
===========

Each group is logic that the mends added in series with an existing
decision. The governor raises the token floor after a subtract, three
17-bit compares and a 64-to-1 read of the current floor, all in one clock.
The port updates its per-stream parked counts from a multiplexer on the
stream of the current result, and the later port change added the parking
of held results to the same clock, which tripled the total negative slack.
The tracker now moves an entry to WAIT_CPL from ``ats_req_ready``, an input
that arrives late in the clock. The miss queue's retry search sits in front
of the pick arbiters.

The same groups fail on the synthesized netlist alone. OpenSTA on
``build/flow/synth.v`` with the SS views, ideal clocks and no wires (a
script run by hand, not kept) reads -2.4 ps at worst for the released RTL,
with 384 endpoints under 60 ps, and -235.3 ps for the RTL of place-08, with
1,604. The RTL has to change, and neither database was taken further.
