.. ============================================================================
.. signoff-07.rst  Third closure pass, third ECO round and explicit repairs
.. ============================================================================

=====================================================================
Run signoff-07: a third ECO round and slew and hold mended on the extraction
=====================================================================

1 Setup
=======

The run is ``make -f flow/Makefile gds`` and then ``make signoff
RELEASE=1`` with ``NUM_THREADS = 8``, in the clone of signoff-06
(``/var/cache/johnstone-iotlb/run04``). The clone was pulled to 6664d0d at
04:45, when make built the third ECO round (``eco3``, ``eco_route3``),
whose stages 1c7c94d had added, and to 2573103 at 05:23, which adds the
``eco_fix`` and ``eco_route_fix`` stages (``flow/eco_fix.tcl``). The
content stamps kept every stage of signoff-06 through ``eco_route2``:
their inputs are the same at both commits.

2 Third ECO round
=================

The third round repairs the database of signoff-06's second round on its
extraction, which is the view that signoff-06's ``finish`` and sign-off
read (-0.6 ps at SS, -0.2 ps at FF, five slew pins over the limit):

.. code-block:: text

    before    slow setup    -0.6 ps hold    24.2 ps  fast setup   190.4 ps hold    -0.2 ps  tns      -0.6 ps
    before    pins over their slew or capacitance limit: 5
    pass 1    slow setup     6.5 ps hold    24.2 ps  fast setup   190.4 ps hold    -0.2 ps  tns       0.0 ps  (4 rewired nets estimated)
    repaired  slow setup     6.5 ps hold    24.2 ps  fast setup   190.4 ps hold    -0.2 ps  tns       0.0 ps
    nets rerouted: 11

Passes 2 and 3 changed nothing: the passes stop only when setup and FF
hold both pass, and the round's hold repair found the FF hold miss and
left it, as in signoff-06 (section 7 of its record). ``eco3`` took 848 s
at 12.4 GB, and ``eco_route3`` routed the 11 nets in one session, to no
violation in 6 rounds (2,603 s, 35.8 GB).

3 Slew and hold on the extraction
=================================

``eco_fix`` extracts ``route_eco3.odb`` and mends what that extraction
shows, by explicit edits (implementation section 10.4):

.. code-block:: text

    before    slow setup     6.3 ps hold    23.9 ps  fast setup   190.9 ps hold    -0.1 ps  tns       0.0 ps
    before    pins over their slew or capacitance limit: 5
    slew: net net20268, 5 failing pins, 27 of 40 loads moved to eco_fix_split_0 (BUFx10_ASAP7_75t_R)
    hold: g_bank[0].bank.data_sram.ram/wd_in[4], hold +2.0 ps, setup +562.1 ps before; eco_fix_hold_0 HB1xp67_ASAP7_75t_R, hold +24.9 ps, setup +499.4 ps (estimated nets)
    hold: g_bank[0].bank.data_sram.ram/wd_in[7], hold -0.1 ps, setup +549.4 ps before; eco_fix_hold_1 HB1xp67_ASAP7_75t_R, hold +22.7 ps, setup +487.0 ps (estimated nets)
    hold: g_bank[7].bank.data_sram.ram/wd_in[28], hold +1.0 ps, setup +392.0 ps before; eco_fix_hold_2 HB1xp67_ASAP7_75t_R, hold +23.7 ps, setup +329.2 ps (estimated nets)
    hold: g_port[1].port.out_valid[2]$_SDFF_PP0_/D, hold +2.8 ps, setup +191.1 ps before; eco_fix_hold_3 HB1xp67_ASAP7_75t_R, hold +15.2 ps, setup +160.9 ps (estimated nets)
    repaired  slow setup     6.3 ps hold    23.9 ps  fast setup   190.9 ps hold     3.0 ps  tns       0.0 ps
    repaired  pins over their slew or capacitance limit: 0 (scan_en free)
    nets split for slew: 1, delay cells for hold: 4, hold endpoints left under the margin: none
    nets rerouted: 10

The "before" line is the routed third round on its own extraction: setup
at SS +6.3 ps, 0.2 ps under the round's estimate. The stage took 478 s at
5.7 GB.
