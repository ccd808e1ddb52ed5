.. ============================================================================
.. implementation.rst  Implementation flow, floorplan and constraints
.. ============================================================================

=========================================
johnstone_iotlb implementation datasheet
=========================================

1 Flow
======

johnstone_iotlb is implemented flat in ASAP7 by the project's own scripts in
``flow/``: Yosys for synthesis, Python on OpenDB for the floorplan and scan,
and OpenROAD Tcl for the power grid and placement. The kit's platform files
under ``$FLOW_HOME/platforms/asap7`` are read in place. Only a run-time copy
of the slow-corner Liberty, unpacked for Yosys and ABC, is written under the
build folder.

The stages below are targets of ``flow/Makefile``. Each stage writes its
database into ``build/flow/`` and its log and reports into
``build/flow/reports/``.

================  ===========================  ====================  ======================================================
Target            Script                       Database              Reports
================  ===========================  ====================  ======================================================
``synth``         ``flow/synth.tcl``           ``synth.v``           ``synth_stat.txt``
``floorplan``     ``flow/floorplan.py``        ``floorplan.odb``     ``floorplan.txt``
``scan``          ``flow/scan.py swap``        ``scan.odb``          ``scan_swap.txt``
``pdn``           ``flow/pdn.tcl``             ``pdn.odb``           ``pdn_vdd.rpt``, ``pdn_vss.rpt``
``place_global``  ``flow/place_global.tcl``    ``place_global.odb``  ``place_global.log``
``stitch``        ``flow/scan.py stitch``      ``stitched.odb``      ``scan_chains.txt``
``place``         ``flow/place.tcl``           ``place.odb``         ``place_summary.txt``, ``place_paths.rpt``,
                                                                     ``place_hold.rpt``, ``check_setup.rpt``, ``place.png``
``check``         ``flow/check_floorplan.py``                        printed
================  ===========================  ====================  ======================================================

A stage runs again only when the content of one of its inputs changes. Its
scripts, the constraints, the database of the stage before it and its make
settings are hashed by ``flow/stamp.py`` into a stamp under
``build/flow/stamps/``. File dates are not used. OpenROAD and Yosys run with
``NUM_THREADS`` threads (8 unless set on the command line), so that repeated
runs give the same result.

The settings of the flow are given below.

===================  ========  ====================================================
Setting              Default   Use
===================  ========  ====================================================
``NUM_THREADS``      8         threads of Yosys (parsing) and OpenROAD
``CLOCK_PERIOD``     889       ABC delay target in ps
``TRACKER_ENTRIES``  (RTL)     parameter override for synthesis; empty keeps the RTL default
``SYNTH_VTS``        L         threshold voltages mapped by ABC; the first gives flops and ties
``FLOW_VTS``         L R SL    threshold voltages read by OpenROAD
``UTILIZATION``      47        starting utilization in percent
``PLACE_DENSITY``    0.50      global placement target density
``REPAIR_TNS``       20        percent of violating endpoints that placement repair works on
``MAX_SLVT_PCT``     25        highest SLVT share of the logic cells
===================  ========  ====================================================

2 Synthesis
===========

The RTL files are those of ``design.json``, or ``rtl/*.sv`` where that file
is missing. They are read by ``read_slang`` with ``johnstone_iotlb`` as top,
flattened, and mapped at the slow corner (SS, 0.63 V, 100 C). The four macros
and the ICG cell are black boxes from their Liberty. Assertions in the RTL are
removed before mapping.

Every flip-flop is mapped to a DFFHQN cell of the first threshold voltage in
``SYNTH_VTS``, so that each one has a scan twin. DFFHQx4 and DFFLQx4 have none
and are never used, and neither are the slim x1p and xp cells. Before mapping,
each flop is named after the register bit that it holds
(``rename -wire``), so every netlist flop carries its RTL register name. ABC maps the
logic to LVT with a delay target of 889 ps. Its mapping uses unit loads, and
a mapping to LVT and RVT left the placed design 230 ps short (place-03
against place-04). The placement stage may swap cells to RVT or SLVT while it
repairs timing, and ``place`` fails when SLVT exceeds 25% of the logic
cells. The cell count printed by ``synth`` is the figure that sets
``TRACKER_ENTRIES``.

3 Floorplan
===========

3.1 Outline
-----------

The die is four times as wide as it is high. The core lies 2.16 um (eight
rows, forty sites) inside the die on every side. Its area is the standard-cell
area after synthesis plus the macro area, divided by the starting utilization
of 47%. With a margin m and a core area A, the core height H follows from
(4 (H + 2m) - 2m) H = A. H is rounded up to whole rows and the die width to
whole sites.

3.2 Slices
----------

The length east of a 21.6 um west end is divided into nine equal slices:
banks 0 to 3, the miss engine, then banks 4 to 7. In each bank slice the tag
macro lies at the west and the data macro at the east, both flush with the
north core edge, with their pin edges facing each other across the bank
channel. A 2 um gap separates neighbouring slices, where the non-pin edges of
two macros meet. The sizes that follow from the core length are given below
for run 2 of section 9.

======================  ==========================================  ==================
Size                    Derivation                                  Run 2
======================  ==========================================  ==================
core                    section 3.1                                 531.36 x 129.60 um
die                     core plus 2 x 2.16 um                       535.68 x 133.92 um
slice width             (core width - 21.6 um) / 9                  56.59 um
bank channel            slice - gap - tag width - data width        21.15 um
rows under a tag macro  core height - 42 um                         87.60 um
south band under data   core height - 84 um                         45.60 um
======================  ==========================================  ==================

3.3 Macros
----------

The macros are found by master and by the bank index in their instance
name. Every macro has its pins on the west edge of its R0 view, with the
address pins near its top. The west macro of each pair is turned R180 and the
east one mirrored MX, so both pin edges face the channel and the address pins
come down toward the bank logic and the south band. The orientation of each
macro is given below.

====================  =====  ======================================  ===========
Macro                 Count  Place                                   Orientation
====================  =====  ======================================  ===========
fakeram_256x64        8      bank slice, west, flush north           R180
fakeram_256x128       8      bank slice, east, flush north           MX
fakeregfile_128x64    2      miss-engine slice, west and east        R180, MX
fakeram7_64x28        1      miss-engine slice, centre, flush north  MX
====================  =====  ======================================  ===========

Each macro is lowered from the core edge by the part of an M4 track that puts
its signal pins on the M4 grid, at most 48 nm. Rows are cut 2 um around every
macro, which is the keep-out for standard cells and leaves room for the pin
escapes on M4.

3.4 Pins
--------

The pins are placed by interface, in port-list order, on the tracks of the
layer given below.

=========  =====  ==========================================================
Edge       Layer  Pins
=========  =====  ==========================================================
south      M5     DMA ports 0 to 3, port 0 westmost, each group centred on
                  its quarter of the edge, request then response, bits
                  ascending west to east
north      M5     ATS request, completion, invalidation and invalidation
                  completion, centred on the miss-engine slice
west       M4     AXI4-Lite channels (north), clocks and resets (middle),
                  scan enable and the scan chain pairs (south)
east       none
=========  =====  ==========================================================

The pin pitch is the largest multiple of the track pitch that fits the
group in 60% of its span (the quarter, the slice or the west edge), and 90%
for the ATS group.

Both stages of each reset synchronizer (the flop whose D input comes from
``rst_n`` or ``rst_axi_n``, and the flop behind it) are locked at the west
end on the row of their reset pin, with room for the wider scan flop that
replaces each of them. The asynchronous wire from the pin stays short, and
the two stages sit side by side.

3.5 Rows and taps
-----------------

Rows of the ``asap7sc7p5t`` site fill the core. Tap cells
(TAPCELL_ASAP7_75t_L) are placed every 25 um in every row and at both ends
of every row segment, including the short segments beside the macros, so no
cell lies more than 25 um from a tap.

4 Scan
======

After the floorplan, every DFFHQNxN is replaced by SDFHxN (and DFFLQNxN by
SDFLxN) of the same threshold voltage, with its scan enable on ``scan_en``.
The replacement keeps the instance name. After global placement the chains
are stitched by location. A clock is found by tracing each flop's clock pin
back through buffers and ICG cells to a port.

The scan pins lie within 17 um of each other at the west edge (section 3.4),
and a scan port path has only the ``clk`` period less the scan budget
(section 6.2). The ends of the chains are therefore chosen first, in chain
order. Each chain starts at the rising-edge flop of its clock nearest its
``scan_in`` pin, and it ends on the flop nearest its ``scan_out`` pin that
may end a chain. A chain never ends on the first stage of a reset
synchronizer (a flop whose D input comes from ``rst_n`` or ``rst_axi_n``),
and it ends on a register with a synchronous reset, so ``scan_out`` is known
after reset in ``func``. The long links of a chain then run between two
flops, where a whole period is left for them.

The other flops on ``clk`` are sorted by height and cut into 15 bands of
equal count, chain 0 at the north. In each band the chain runs west to east
through the upper half and back west through the lower half. Chain 15 holds
the other flops on ``clk_axi`` in the same order. Falling-edge flops, where
there are any, go after the band and never start a chain, so no lockup latch
is needed.

The last flop drives its ``scan_out`` pin through a buffer placed on it, in
place of the tie cell that held the pin low. SDFH has only a QN output, so a
chain of n flops inverts n times. The chain lengths, the distances from each
scan pin to its end of the chain, the ends and the order are written to
``scan_chains.txt``.

5 Power grid
============

The grid is built by ``pdngen`` for the nets VDD and VSS. The block is fed
from above through the bump array of section 10.8, whose pads land on the M9
straps, and the M9 straps are the block's supply pins. The layers are given
below. An offset runs from the lower left corner of the core, or of the
macro for the macro grid, to the centre of the first strap, which is VSS.

=====  ==========  ============  ==========  ======  =======================================
Layer  Width (um)  Spacing (um)  Pitch (um)  Offset  Use
=====  ==========  ============  ==========  ======  =======================================
M1     0.018                     0.54        0       rails on the rows
M2     0.018                     0.54        0       rails on the rows
M5     0.12        0.072         5.4         0.3     straps between the macros
M5     0.12        0.072         1.35        0.675   straps over each macro (macro grid)
M6     0.288       0.096         5.4         0.513   straps, also over the macros
M7     0.544       0.544         2.7         0.3     straps
M8     2.0         1.0           6.0         1.8     supply, over the full core height
M9     2.0         1.2           7.2         8.0     supply and block pins, under the bumps
=====  ==========  ============  ==========  ======  =======================================

The M2 rails reach M5 through stacked vias. Over a macro and its 2 um halo
the core's M5 straps give way to those of the macro grid, four times as
dense, which meet each of the macro's M4 supply bars every 1.35 um and reach
M6 where an M6 strap crosses the macro. Wider straps would get vias whose M4
plate is as tall as the bar, 96 nm, an even multiple of the M4 width that
the DRC deck flags where the macro's own layout is empty. The vias between
M6 and M7 use a cut pitch of 0.08 um and those between M8 and M9 one of
0.114 um, because the default via arrays break the cut spacing rules there.
M8 and M9 are 2 um wide, the most that the rules allow. M9 keeps the 3.2 um
between the VSS and VDD feed points of the bumps, at a pitch that divides
their 43.2 um repeat. For the flow's grid checker, which judges connectivity
only, M8 and M9 get a resistance with ``set_layer_rc`` (8.4e-3 and 8.9e-3),
since the platform gives them none. Signals and clocks are routed on M1 to
M7 only.

5.1 Load
--------

The grid is sized for the sign-off workload, 167.4 mW at the typical corner
(run signoff-02), or 239 mA on each rail at 0.7 V. The 19 macros draw
124.1 mW of it, their Liberty power plus 4 mW per fakeram_256x128, 2.5 mW
per fakeram_256x64 and fakeregfile_128x64 and 1 mW per fakeram7_64x28, and
they all stand along the north edge. The top row of bumps feeds that band
with one pad of each net every 86.4 um.

The heaviest load on a supply bar is ``governor.config_sram``
(fakeram7_64x28): 4.2 mW on eight M4 bars of 14.6 um, or 0.74 mA a bar,
three to four times that of a bar of the other macros. The path to it sets
the grid. Note that sign-off's analysis injects a macro's current at the
middle of each bar.

5.2 Drop budget
---------------

The static drop may reach 3% of the supply on each rail, 21 mV. The
resistances are those of sign-off's analysis: per square 0.487 ohm on M4,
0.463 on M5, 0.380 on M6 and 0.401 on M7, M8 and M9 (the kit gives M8 and
M9 none, and sign-off counts them as M7), and per cut 11.8 ohm on V4 and V5,
8.2 on V6 and V7 and 6.3 on V8. A 2 um strap on M8 or M9 then has 0.20 ohm
per um, and each net's M8 and M9 amount to 1.2 and 1.4 ohm per square.

The budget along the path to ``governor.config_sram`` is given below, with
the drop that each segment takes on that path for VDD and VSS in the
analysis of section 5.3. It sums to 17.5 mV (2.5%) and leaves 3.5 mV to the
limit.

==========================  ===================================  ======  ===========  ===========
Segment                     Sizing                               Budget  Grid of      This grid
                                                                 (mV)    signoff-02   (mV)
                                                                         (mV)
==========================  ===================================  ======  ===========  ===========
M9 and M8 from the bumps    2 um straps, M8 every 6 um over the  8.0     24.7 / 33.5  7.7 / 7.8
                            full height, M9 every 7.2 um
M7                          M8 within 3 um, M7 every 2.7 um      3.0     20.0 / 20.4  1.6 / 2.2
M6                          M7 within 1.35 um of every M5 strap  2.0     2.2 / 1.6    1.4 / 1.7
M5 over the macro           two cuts every 1.35 um under M6      1.0     8.1 / 9.7    1.0 / 0.9
M4 supply bars              at most 0.675 um of bar              3.5     6.9 / 6.9    3.5 / 2.5
total                                                            17.5    61.9 / 72.0  15.2 / 15.2
==========================  ===================================  ======  ===========  ===========

Each segment includes the vias at its upper end. On a bar, the 0.74 mA
splits between the two nearest macro straps, at most 0.675 um away on
either side, so 0.37 mA crosses 3.4 ohm of bar and a 5.9 ohm via of two
cuts, 3.4 mV. In the grid of signoff-02 the last M8 pair ended 16.5 um below
the north core edge, so the band of the macros hung on M7 straps 21.6 um
apart, and M8 straps of 1.6 um every 21.6 um (5.4 ohm per square) carried
the current of the pads 14 to 27 um sideways.

5.3 Analysis
------------

OpenROAD's ``analyze_power_grid`` checks the grid with sign-off's
resistances and the feed points of the sign-off configuration. Instance
power comes from the typical Liberty under the sign-off workload's activity,
set pin by pin, with the macros' added power, and totals 167.3 mW. On the
signoff-02 layout the analysis agrees with sign-off's. The grid of this
section was then rebuilt on the same layout, with the same cells and power,
and analyzed the same way (run ir-01). The results are given below.

=================================  ================  ================
Analysis                           VDD               VSS
=================================  ================  ================
sign-off, signoff-02 layout        61.9 mV, 8.85%    72.3 mV, 10.34%
OpenROAD, signoff-02 layout        61.9 mV, 8.84%    72.0 mV, 10.29%
OpenROAD, this grid                15.2 mV, 2.17%    15.2 mV, 2.16%
sign-off predicted, this grid      15.2 mV, 2.17%    15.5 mV, 2.21%
=================================  ================  ================

The prediction adds the difference between the two analyses of the
signoff-02 layout. Both worst nodes stay at ``governor.config_sram``. On the
placed database of signoff-02, global routing with the settings of section
10.3 keeps zero overflow with this grid. Its straps take 42% of the capacity
of M7, of which signals use under 1%, and 4% of that of M5, and leave M2,
M3, M4 and M6 as they were.

6 Constraints
=============

The constraints are ``constraints/func.sdc`` and ``constraints/shift.sdc``,
which both source ``constraints/common.tcl``. Times are in ps and
capacitances in fF.

6.1 Clocks
----------

The clocks of each mode are given below.

=====  ===========  ==================================================  ===========
Mode   Clock        Definition                                          Period (ps)
=====  ===========  ==================================================  ===========
func   ``clk``      on its port                                         889
func   ``clk_axi``  generated on its port, ``clk`` divided by two,      1778
                    rising edges aligned
shift  ``clk``      on its port                                         10000
shift  ``clk_axi``  on its port                                         10000
=====  ===========  ==================================================  ===========

The uncertainty is 27 ps for setup and 10 ps for hold on every clock. Every
stage of this flow runs before the clock tree, so the clocks are ideal and
the port delays count from the clock edge. Once a tree is built, the SDC is
read again with ``::clock_tree_built`` set to 1, as sign-off reads it. The
clocks are then propagated and the port delays count from the mean register
clock arrival.

6.2 Port budgets
----------------

Every input is driven by BUFx2_ASAP7_75t_R and every output drives 4 fF. The
delays outside the block, taken from the mean clock arrival at the registers
(``at_mean_arrival`` of the sign-off tool's ``sdc.tcl``), are given below.
The minimum delay is 0 ps everywhere.

=====================================  =======  ====  =====
Ports                                  Clock    func  shift
=====================================  =======  ====  =====
``dmaP_req_*``, ``dmaP_rsp_*``         clk      311   311
``ats_*``                              clk      445   445
``axi_*``                              clk_axi  890   890
``scan_in[0:14]``, ``scan_out[0:14]``  clk      445   4000
``scan_in[15]``, ``scan_out[15]``      clk_axi  445   4000
``rst_n``                              clk      0     0
``rst_axi_n``                          clk_axi  0     0
=====================================  =======  ====  =====

The specification gives no budget for the scan ports. The flow keeps half a
``clk`` period outside the block in ``func`` and 40% of the shift period in
``shift``.

6.3 Derates
-----------

Cell and net delays are derated by 5%, early and late. The four macros have a
typical view only, so their cell delays carry 10%, set on their library cells.

6.4 Case analysis and exceptions
--------------------------------

The constraints hold one case analysis and four exceptions, each with the
reason below.

================================================  ========================================================
Constraint                                        Reason
================================================  ========================================================
``scan_en`` 0 (func), 1 (shift)                   the mode itself
``set_max_delay 444 -ignore_clock_latency``       the reset pins are asynchronous, and the bound keeps
from ``rst_n``, ``rst_axi_n``                     the wire to the first synchronizer stage short
``set_max_delay 1200`` from ``rst_n`` to the      ``rst_n`` gates these outputs low directly, so that they
DMA ready and valid outputs                       fall with the pin, and gets one ``clk`` period inside the
                                                  block on top of the 311 ps budget
``set_max_delay 1334`` from ``rst_n`` to the      as above, on top of the 445 ps budget
ATS ready and valid outputs
``set_false_path -hold`` from the reset pins      a reset edge comes anywhere in the cycle, and the first
                                                  stage may take either value
================================================  ========================================================

6.5 Reading the constraints in the flow
---------------------------------------

Every stage reads the SDC through ``read_constraints`` of
``flow/checks.tcl``. A timer warning raised while the SDC is read, such as a
pattern that matches no port, pin, cell or clock, stops the stage. After the
chains are stitched, ``place`` runs ``check_setup -verbose`` and stops on
any finding: an unconstrained endpoint, a port without a delay, an unclocked
register, a loop or a bad generated clock.

The resizer leaves nets under case analysis alone, so ``place`` releases
``scan_en`` while the design is repaired and holds it low again for the
reports. The enable tree and the shift paths are buffered that way.

In ``shift`` mode OpenSTA passes no clock edge through an ICG cell whose SE
pin is held at 1, so the registers behind clock gates are untimed there in
the flow's own timer. The flow checks ``func`` only.

7 Placement
===========

``place_global`` gives every constant load its own tie cell, then runs
timing-driven global placement in ``func`` with ideal clocks, at a target
density of 0.50 and with one timing-driven round at 30% overflow. Each
round repairs the whole netlist in the resizer, which took about 20 minutes
at 100,000 cells (run 2), so one round is kept.

A data input has the ``clk`` period less its budget (section 6.2), and after
the tree it also pays about 10% of the insertion, because its delay counts
from the mean register arrival with the late derate and the capture clock
takes the early one. The ATS completion registers lie 8 to 19 um from their
pins, so their port paths do not lose their time in wire. The path of
``ats_cpl_valid`` that failed after the tree in cts-03 spends 208 ps at SS in
two hold buffers in front of an AND2 that drives 28 loads, and moving its
registers onto the pin cost it 39 ps at placement (place-06), so the placer
keeps their positions.

``stitch`` connects the chains on that placement (section 4). ``place``
then gives every switching port a BUFx4f buffer of its own at its pin
(``buffer_ports``), so that the integrator's timing sees one known cell at
each port. The clock ports keep their tree roots. The buffers are marked
do-not-touch after the first ``repair_design``, so that no repair of a
later stage removes, merges or resizes them. Marked earlier, an output
buffer keeps ``repair_design`` from buffering a long net in front of it,
which stopped the stage (RSZ-3006) on a placement without the timing-driven
round. On the placement of signoff-03
this added 980 buffers, the farthest 12.9 um from its pin after
legalization, and the floorplan check still passed. The stage then repairs
slew, capacitance and fanout (``repair_design``), legalizes the
cells, repairs setup on placement parasitics (``repair_timing`` on the worst
``REPAIR_TNS`` percent of the failing endpoints, with LVT to SLVT swaps),
legalizes again, connects the supply pins of the new buffers and writes the
reports: worst and total setup slack at the slow corner with derates and uncertainty, the 20 worst paths of
each group, hold, electrical violations, area, threshold voltage mix and a
picture of the placement.

The flow stops on any of the following:

* a timer warning while the SDC is read (an object that matches nothing),
* a finding of ``check_setup`` (an unconstrained endpoint),
* a macro outside the core or over another macro (``floorplan``, ``check``),
* a supply pin without a net, or a grid shape that does not reach the M9
  pins (``check_power_grid`` in ``pdn``, the supply check in ``pdn`` and
  ``place``),
* an SLVT share over 25%.

8 Floorplan check
=================

``make check`` runs ``flow/check_floorplan.py`` on ``place.odb``. It holds
the database and the flow's settings to the targets below and exits with 1 on
a miss.

====================  =====================================================================
Check                 Target
====================  =====================================================================
outline               die width over height within 1% of 4
utilization           cells, taps and macros over the core between 45% and 57%
starting utilization  ``floorplan.txt`` within 1 point of 47%
macro legality        every macro inside the core, fixed, overlapping no other
macro keep-out        no cell within 2 um of a macro
macro orientation     every macro as in section 3.3, flush north
bank slices           banks 0 to 3 west of the miss engine, 4 to 7 east
pin edges             DMA south, ATS north, all others west, none east, on M4 to M7
DMA pin order         port 0 westmost, each port in its quarter, bits west to east
scan chains           16 chains from ``scan_in`` to ``scan_out``, 15 on ``clk`` and
                      chain 15 on ``clk_axi``, every scan flop on one chain, none
                      without scan, SE on ``scan_en``, no chain ending on a
                      synchronizer's first stage
routing layers        the flow routes signals and clocks up to the limit's top layer
                      (M7), the supply reaches M8 and M9, supply pins on M9
====================  =====================================================================

A miss listed in ``signoff/pending`` under ``floorplan_`` and the check's
name, with the measured figure in its reason, is printed as ``OPEN`` and
does not fail the check. A row whose check passes, that names no check or
that lacks the figure fails it. On the database of place-09 the starting
utilization read 48.7% and its row was taken as open. The same row with the
figure given as 48.1% (``--pending``, a copy of the file) failed the check.

``--perturb`` spoils the database in memory before the check, to show that
each check can fail. Each of its five cases was seen to fail on the database
of run 2 (section 9.1).

9 Runs
======

Run 1 took the RTL of the checkout through ``place`` with
``make -C flow place``, and run 2 through ``check`` with
``make -C flow check``, both on 8 threads. The RTL changed between them, and
so did the flow: run 1 placed at a density of 0.60 with two timing-driven rounds and
left the reset synchronizers free, run 2 used the settings of this document.
The timing is at the slow corner in ``func`` with placement parasitics, ideal
clocks, derates and uncertainty. The results are given below.

===============================  ===============  ===============
Figure                           Run 1            Run 2
===============================  ===============  ===============
cells after synthesis            117,805          102,778
flip-flops                       24,831           23,818
clock gates                      691              647
cell area after synthesis        16,504 um2       14,810 um2
die                              549.7 x 137.4    535.7 x 133.9
utilization after placement      52.1%            51.7%
worst setup slack                -2578 ps         -807 ps
total negative slack             -4,531 ns        -1,825 ns
failing endpoints                8,442            8,218
worst hold slack                 -1.3 ps          -1.4 ps
SLVT share                       0%               0%
floorplan check                  not run          all pass (see below)
run time                         42 min           27 min
===============================  ===============  ===============

The floorplan check first failed on run 2 at the scan chains, because its
trace from a scan enable pin back to ``scan_en`` stopped after 64 cells and
the repaired enable net is a chain of 69 buffers. The trace limit was raised
to 1000 cells, and the check then passed on the same database. A third
``make -C flow check``, after that change and a change to the scan report,
reran ``scan`` and ``stitch`` only. Both gave the same databases, so every
other stage was kept by its stamp, and the check passed.

Both runs are far above the specification's estimate of 50,000 cells and over
the 100,000-cell size ceiling of the limits file, so ``TRACKER_ENTRIES`` is
not yet set from them.

The failing paths of run 2 (one for each failing endpoint), grouped by the
registers where they start, are given below. None of them is a placement or constraint fault. Each has a
logic depth or a reach across the block that one clock can't hold, and needs
a change in the RTL.

============================  =========  ==========  ====================================================
Start, end                    Endpoints  Worst (ps)  Cause
============================  =========  ==========  ====================================================
ports, miss engine intake     81         -807        park slot to the miss-engine intake across the block
core reset synchronizer, all  1,161      -606        one flop drives every synchronous reset
ports, ports                  3,188      -569        grant and pop loop between the four ports
governor timestamp, governor  746        -524        token refill from elapsed clocks in one cycle
miss queue, miss queue        1,082      -517        replay selection over 128 descriptors
banks, ports and outputs      253        -441        result and invalidation paths leaving the bank
tracker, all                  1,531      -390        fill, error and issue selection
============================  =========  ==========  ====================================================

The reset paths to the outputs and to the synchronizers met their bounds in
run 2 (slack 139 ps and more), after the synchronizers were locked at the
west end. In run 1, with the synchronizers placed freely, the path from
``rst_n`` to the first stage missed 444 ps by 12 ps.

The east end of run 2 holds few cells. The logic of bank 7 and port 3 is
drawn west toward the miss engine and the other ports, so bank 7's channel
is nearly empty at a density of 0.50. Regions that kept each bank's
registers in its slice were tried on a small test netlist, and global
placement diverged (GPL-0304), so they are not used.

The ``scan_en`` net is repaired as a chain of up to 69 buffers, which is
slow but harmless at the 10 ns shift period.

Runs 3 and 4 are recorded in ``runs/place-03.rst`` and
``runs/place-04.rst``. They took the RTL with the timing cuts through the
same stages with setup repair in ``place``. Mapped to LVT and RVT, run 3
reached -228 ps. Mapped to LVT, run 4 reached -0.4 ps with 0.4% SLVT, and run 5, the CI run
on a clean clone (``runs/place-05.rst``), +0.2 ps with 0.7% SLVT.

9.1 Checks seen to fail
-----------------------

Each stop of section 7 and each check of section 8 was seen to fail once,
on the databases of run 2, as listed below.

==========================================  ============================================================
Spoiled input                               Result
==========================================  ============================================================
a ``set_load`` on port ``dma9_rsp_valid``   ``read_constraints``: STA-0366, port not found, stage stops
ATS outputs without output delay            ``check_setup``: 65 ports missing an output delay, stage stops
one VDD pin disconnected after placement    ``check_supply_pins``: 1 supply pin without a net, stage stops
synchronizers placed in the wrong row       ``check_power_grid``: PSM-0069, unconnected instances
orientation (``--perturb orient``)          macro legality and macro orientation fail
halo (``--perturb halo``)                   macro keep-out fails
east pin (``--perturb east_pin``)           pin edges and DMA pin order fail
chain (``--perturb chain``)                 scan chains fails (chain 0 breaks, 1,142 flops on no chain)
outline (``--perturb outline``)             outline and DMA pin order fail
==========================================  ============================================================

The SDC cases were read from a changed copy of ``constraints/`` outside the
checkout, with the flow's own ``read_constraints``, ``check_constraints`` and
``check_supply_pins``. The grid failure came from a flow version that lost
the synchronizers' row orientation in the scan swap, on a small test
netlist.

``signoff run signoff/johnstone_iotlb.toml --early build/flow/place.odb`` on
the database of run 2 passed lock, placement (taps), exceptions, constrained
and sdc in both modes, with SIGNOFF PARTIAL as its verdict.

9.2 Not covered
---------------

The flow ends at detailed placement. The clock tree, routing, hold repair,
the fast corner and the ``shift`` mode are not checked by the flow itself.
Every timing figure above rests on the typical-only macro views and is an
estimate.

10 Clock tree, routing and hand-off
===================================

The stages after placement are targets of ``flow/Makefile`` too. They read
the slow and the fast corner in one OpenROAD session (``flow/corners.tcl``),
the slow one from the run-time Liberty copies and the fast one from the
kit's FF Liberty, with the macros' typical views at both. The stages are
given below.

================  =========================  ==============================  ============================================
Target            Script                     Output                          Reports
================  =========================  ==============================  ============================================
``tree``          ``flow/tree.tcl``          ``tree.odb``                    ``tree_summary.txt``
``macro_clocks``  ``flow/macro_clocks.tcl``  ``macro_clocks.odb``            ``macro_clocks_summary.txt``
``restitch``      ``flow/restitch.py``       ``restitched.odb``              ``scan_restitch.txt``, ``scan_chains.txt``
``cts``           ``flow/cts.tcl``           ``cts.odb``                     ``cts_summary.txt``, ``cts_clocks.txt``,
                                                                             ``cts_paths.rpt``, ``cts_hold.rpt`` and the
                                                                             same before repair
``route``         ``flow/route.tcl``         ``groute.odb``                  ``route_global.txt``, ``congestion.rpt``,
                                                                             ``antenna_global.rpt``
``droute``        ``flow/droute.tcl``        ``route.odb``                   ``route_summary.txt``, ``route_drc.rpt``,
                                                                             ``antenna_detailed.rpt``
``finish``        ``flow/finish.tcl``        ``final.odb``, ``final.def``,   ``final_summary.txt``, ``final_clocks.txt``,
                                             ``final.v``, ``final_slow``     ``final_paths.rpt``, ``final_hold.rpt``,
                                             and ``final_fast.spef``         ``final_electrical.rpt``
``gds``           ``flow/gds.py``            ``final.gds``                   ``gds.log``
``views``         ``flow/views.tcl``         ``views/``                      ``views.log``
================  =========================  ==============================  ============================================

``make -f flow/Makefile signoff-flow`` builds everything through the GDS and
the views. Each stage keeps its stamp as the earlier ones do, and its log
ends with its run time and peak memory.

10.1 Clock distribution
-----------------------

``clk`` enters on M4 at the west edge. A trunk of BUFx16f cells, one every
90 um, carries it along the spine row to a root at the centre of the length,
and an H-tree of BUFx16f cells on that row hands it to 16 taps, one every
sixteenth of the length, with the same wire from the pin to each tap. The
H-tree has buffers at its first three levels and a wire junction at the
fourth, so seven BUFx16f stages stand ahead of every tap and the tap is the
eighth, one fewer than in release 1.0 (section 10.1.4). Every
register hangs below exactly one leaf driver: its split clock gate, or a
leaf buffer for up to 24 ungated registers. The port head registers have
leaves of their own, and each SRAM gets a BUFx6f leaf, which the
``macro_clocks`` stage may then remove (below).
``clock_tree_synthesis -clk_nets`` then builds a tree from each tap to its
leaf drivers. Delay stages ahead of the earlier taps, measured once against
a fixed target, and the sizes of the leaf drivers take up the rest, both
measured at SS and FF (``runs/cts-03.rst``, variant D). A BUFx12 stage moves
a tap by 19.8 ps at SS, so a tap could end up to 10 ps off (tap 10 of
signoff-04); each tap buffer is then measured at five sizes, BUFx10 to
BUFx24, and keeps the one that leaves its tap nearest the target with its
loads within the slew target. The sizes move a tap by about 2 ps each. After
the leaf sizes, every leaf driver more than 12 ps from the clock's mean at
both corners is trimmed (``trim_leaves`` in ``flow/clocks.tcl``): a late
one moves up one level of its tap tree, an early one gets BUFx2 stages,
and a move that leaves it farther from the mean is undone. The port
register leaves are then trimmed again at 8 ps. From the tap trees on, the
stage measures with propagated clocks, since the resizer gives ideal clock
nets no wire parasitics.

Synthesis gives one clock gate to each enable, so ``tree.tcl`` first splits
every gate (``split_clock_gates`` in ``flow/clocks.tcl``) into groups of at
most 24 registers within 25 um, each with a copy of the gate at its centre.
The SRAM clock pins are taken off ``clk`` before the tree and hung on their
leaf buffers after it, since the tool would give the macros a tree of their
own. A macro so hung is clocked as late as the registers, and later than the
clock gates that its outputs enable. The ``macro_clocks`` stage
(``flow/macro_clocks.tcl``) therefore moves a macro's clock pins up its leaf
chain, one net at a time and no higher than its tap's output, while its
worst setup slack at SS from its outputs is below that into its inputs. A
move stands only if the inputs keep twice the setup margin of the repair at
global route (40 ps) at SS, the clock pins stay within the 48 ps slew
target, and the smaller of the two slacks rises; a leaf buffer left without
loads is removed. The stage's summary lists each macro with its net, its
slacks before and after, and why it stopped. ``clk_axi`` runs through a
replica of the ``clk`` path from its pin to a tap, eight BUFx16f cells over
the same 526 um, then BUFx2 stages, so that its insertion follows that of
``clk`` at both corners.

Every cell of the clock network is SLVT, which makes a BUFx16f stage about
18% faster at SS than in LVT and brings the block to 4.4% SLVT cells against
the 25% limit. After the tap trees every buffer and gate of the network is
sized up until its load pins see at most 48 ps at SS, and a driver whose
largest size does not suffice is split in two at the median of its loads.
The trunk, the H-tree and the ``clk_axi`` replica keep their sizes, so that
the replica stays alike; the taps keep the sizes chosen for their delay,
and the ``clk_axi`` delay stages follow the result. The trunk, H-tree and
replica nets (31 in all) take the rule ``clock_trunk``, twice the spacing at
the layer's width, and the clock wires are estimated on the RC of M6 and M7.
The router keeps the clock nets above the leaves on M5 to M7 (section 10.3),
so that the east to west runs of the trunk and the H-tree lie on M6. On M4
a 90 um trunk net of signoff-02 read 57 ps of slew at SS against 39 ps
estimated on M6. The leaf nets, which drive registers, route on the signal
layers. The width stays that of the layer because M6
and M7 allow only 0.032 um or 0.16 um and up (``LEF58_WIDTHTABLE``), and the
kit's extraction rules hold a single width there.

The port skew limit is 5% of the period or 30 ps, whichever is larger, from
the mean arrival of the clock's registers at every corner: 44.45 ps for
``clk`` and 88.9 ps for ``clk_axi``. The tree aims at 30 ps, which leaves
14 ps for the change from estimated to routed wires. The results of the
tree stage on the placed database of signoff-02 (run cts-04, variant E2,
placement parasitics) are given below.

==================================  ===============
Figure                              E2, SS / FF
==================================  ===============
clk insertion, mean                 442 / 300 ps
clk insertion, latest pin           468 / 321 ps
clk skew                            52 / 38 ps
worst port register offset          +23.3 / +16.1 ps
``clk_axi`` mean less ``clk`` mean  -2.8 / -2.9 ps
worst clock pin slew                50.7 / 47.6 ps
==================================  ===============

10.1.1 Insertion floor
~~~~~~~~~~~~~~~~~~~~~~

Every register of ``clk`` must see about the same insertion delay, so the
insertion of all of them is set by the register farthest from the clock
pin. ``clk`` enters at the west edge (0.1, 49.4 um) and the core ends at
(545.4, 134.7 um), so the farthest clock pin lies about 631 um away along
the routing grid. The delay over that distance is bounded below by a
repeated line of BUFx16f cells at its best spacing, with the wire RC that
the flow estimates for each layer (the kit's ``setRC.tcl``). The figures
below are for the slow corner, with the stage delay and slew of each cell
read from its Liberty tables at the far-end slew of the stage before.

=========  =====  ===============  ===============  ===========  ============
Repeater   Layer  Wire RC          Best spacing     Delay per    631 um
                  (ohm/um, fF/um)  and stage delay  mm           
=========  =====  ===============  ===============  ===========  ============
BUFx16f    M6     11.9, 0.176      130 um, 45.5 ps  350 ps       221 ps
SLVT
BUFx16f    M6     11.9, 0.176      155 um, 61.3 ps  396 ps       250 ps
LVT
BUFx16f    M5     19.3, 0.172      105 um, 50.9 ps  485 ps       306 ps
LVT
=========  =====  ===============  ===============  ===========  ============

The best spacing is that of least delay and leaves the slew out. On the
spine of run cts-05, BUFx16f stages 130 um apart read 80 to 84 ps of slew
at SS at the next stage's input on the placement estimate, and 75 to 81 ps
at FF, since the far end of such a line is set by its wire. The 48 ps slew
target of the tree (section 10.1.2) holds a stage to about 90 um. The trunk
of run cts-04 (SLVT, one stage every 90 um, wires estimated on M6 and M7)
takes 36 to 39 ps a stage at SS, about 420 ps/mm, which is the line's
delay under the slew target, and 631 um then take about 265 ps. Below the end of the line the clock still has to reach 25,124
register clock pins. With the 48 ps slew target at SS, a clock gate or leaf
buffer drives at most about 24 registers and a cluster buffer about a dozen
leaf drivers, so at least two stages follow the line, about 60 ps at SS in
SLVT. The floor of the insertion at SS is therefore about 325 ps with SLVT
clock cells on M6 and M7 at the 48 ps target, against about 280 ps at the
best spacing, which the slew does not allow. The 48 ps target keeps room
for routing (section 10.1.2); at the 60 ps limit itself, with none, stages
of about 110 um would give about 377 ps/mm and a floor of about 300 ps.

The specification's 300 ps at SS lies below that floor, and reaches it
only with no room for routing. The tree of release 1.0 has nine BUFx16f
stages from the pin to the output of every tap, the tap included, four of
which drive two branches, so at 36 ps a stage and two leaf stages its own
floor is about 384 ps at SS (design review, R21); the tree of release 1.1
has eight, for about 350 ps. The floor assumes a straight line without branches and a tree
without balancing, whereas the tree must branch to every column at the same
delay: the trunk and the H-tree give every tap the same 526 um of wire from
the first trunk buffer, and each H-tree level drives two branches. The tree of cts-04
reaches a mean of 442 ps and a latest pin of 468 ps at SS on the placement
estimate. A clock pin at the middle of the south or north edge would shorten
the farthest distance to about 405 um, for a floor of about 200 ps at SS
with SLVT.

The implementation report's targets of 300 ps for the latest ``clk`` pin
and 30 ps of skew at SS therefore stay listed misses for this floorplan.
The insertion costs setup only through the derate on the part of the
launch and capture clock paths that two registers do not share, since
reconvergence pessimism removal credits the shared part. On the extraction
of signoff-03, setting the clock paths' derate to 1.0 and keeping that of
the data paths (``scripts/clock_derate_cost.tcl``) raised the worst setup
slack at SS from -62.9 to -47.6 ps,
15.4 ps, and over the 414 worst endpoints the clock derate cost 18.1 ps at
the median and 41.5 ps at most. The specification's setup budget books
25 ps for it (design review, R22).

10.1.2 Clock pin slew
~~~~~~~~~~~~~~~~~~~~~

Sign-off holds every clock pin to 60 ps at the typical corner. The tree is
built to meet it at the slow corner with room for routing: every driver of
the clock network is sized up, and split where its largest size does not
suffice, until each of its load pins sees at most 48 ps at SS on the
placement estimate (``size_clock_drivers`` in ``flow/clocks.tcl``). On the
routed database of signoff-02, the clock pins that the same estimate put
between 44 and 50 ps at SS read 49 ps on average and at most 70 ps once
extracted, and their slews at TT lie well below those at SS. The long
wires of the trunk and the H-tree are the exception: a 90 um trunk net of
signoff-02, routed on M4 and M5, read 57 ps at SS where the M6 and M7
estimate gives 39 ps, so these nets must be routed on M6 and M7 for the
estimate to hold.

On the routed database of signoff-03 the routed slew at SS was 1.03 times
the estimated one at the median over the 3,348 clock nets, 1.27 at the 99th
percentile and 2.31 at worst. The worst nets are those of two or three
loads, whose weak drivers see mostly wire: for them the 99th percentile was
1.43. The three clock pins over 60 ps at TT hung on two such nets, split
clock gates (ICGx2) of the tracker's key registers. One of them reached its
two registers, 42 um of Steiner length apart, over 78 um of M4 to M7, and
its pins read 111 ps at SS. The tree therefore holds the drivers of two or
three loads to 40 ps at SS on the estimate, which resized 38 drivers of the
signoff-03 tree. A detour like the one above still takes such a net past
the limit, so the ECO stage (section 10.4) sizes up every clock driver
whose loads read over 55 ps at SS or FF on the extracted wires. Up to
release 1.0 that threshold was 75 ps at SS, where 60 ps at TT, sign-off's
limit, corresponds to about 82 ps at SS (81.4 ps at TT against 111.1 ps at
SS on the worst pin of signoff-03); it now follows the implementation
report's 60 ps at SS and FF, with 5 ps of room.

10.1.3 Release 1.0 tree by stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree of release 1.0 was rebuilt by its own ``tree`` stage at c2f3c24 on
the placed database of signoff-07 (``place.odb`` md5 5872a7d1, the same as
the release build) and read by ``scripts/clock_tree_stages.tcl``, first on
the placement estimate with which the stage balances it, then on the
global route of the same database (the router settings of section 10.3,
pin access included). The routed database of signoff-07 was not
kept on this machine, so its routed figures are those of its implementation
report. Arrivals below carry the constraints' 5% late clock derate, which
the implementation report leaves out. The latest register at SS on the
estimate lies below tap 12, and its clock path is given by stage below.

====================  ==========================  ============  ========  ============
Stage                 Cells on the latest path    Delay, SS     Slew, SS  Floor of the
                                                                          stage, SS
====================  ==========================  ============  ========  ============
pin to first buffer   port, 4 um                  11.8 ps       28 ps     11.8 ps
trunk                 4 BUFx16f, 90 um apart      153.6 ps      43 ps     about 110 ps
H-tree, levels 1-4    4 BUFx16f, 68, 68, 68,      127.4 ps      42 ps     about 100 ps
                      34 um hops
tap delay stages      2 BUFx12                    43.2 ps       15 ps     0 ps
tap                   BUFx12f                     16.2 ps       14 ps     16 ps
tap tree (builder)    3 levels, BUFx16f, BUFx12,  94.8 ps       37 ps     about 60 ps
                      BUFx16f
leaf driver           ICGx1 gate copy             30.4 ps       45 ps     about 20 ps
register clock pin                                477.4 ps                about 320 ps
====================  ==========================  ============  ========  ============

The floor of each stage is what the stage would take as a straight line at
the slew target: the trunk and the H-tree cover 526 um of path, about
210 ps at 400 ps/mm, where their short hops and branch loads take 281 ps;
a tap tree needs at least two levels for about 183 leaf drivers a column
(run cts-06); and a gate copy of a few registers takes about 20 ps.

Insertion is set by the stages above the taps, 293 ps of the 477 ps on
this path, and by the depth of the builder's tap trees. Skew is set below
the taps. The spread of the register arrivals is given below by where it
arises.

==================================  =============  =============  ======================
Spread                              SS, estimate   SS, global     Where
                                                   route
==================================  =============  =============  ======================
tap means, tap to tap               7.5 ps         21.0 ps        tap 0 to tap 12 / 10
leaf driver inputs within a tap     41.5 ps        55.8 ps        tap 10
register less its leaf input        30.5 ps        55.5 ps        every leaf
all registers, min to max           41.5 ps        60.2 ps        435.9 to 477.4 /
                                                                  453.9 to 514.1 ps
==================================  =============  =============  ======================

The taps are balanced to within 7.5 ps at SS on the estimate, so most of
the spread lies inside the builder's tap trees, whose one to four levels
leave leaf driver inputs 41.5 ps apart in tap 10, and in the leaf stage.
On the routed wires of signoff-07 the registers spread from 391.7 to
441.9 ps at SS, without the derate.

The tree pins of signoff-07 over 60 ps (75.0 ps at SS and 75.5 ps at FF at
the worst, from the implementation report) are explained by two
estimates. The tree is sized until every load reads at most 48 ps on the
placement estimate, which takes every clock net at the RC of M6 and M7,
but the leaf nets route on M2 and M3 at 2.6 times that resistance per um,
and the tap-tree nets on M5 to M7. On the global route of the rebuilt tree,
34 pins read over 60 ps at SS, the worst 115.7 ps at a register behind an
ICGx4 gate of 7 loads over 50 um, and 83.8 ps at the input of a tap-tree
buffer of tap 10 on a net of 111 um that the estimate put under 48 ps. The
ECO stage then sized only the drivers over 75 ps at SS on the extracted
wires (section 10.4), so every routed pin between 60 and 75 ps stayed, and
the worst stood at that threshold. The pin names of signoff-07's report
were not kept.

10.1.4 Tree of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The targets of the implementation report are a latest ``clk`` pin of
300 ps at SS, 30 ps of skew at SS, 60 ps at every tree pin at SS and FF,
and ``clk_axi`` within 30 ps of ``clk``. With the clock pin on the west
edge the first cannot be met (section 10.1.1), so the tree of release 1.1
takes what the topology allows. The skew target is not reached by any
tree judged either: the builder's tap trees and the leaf stage leave 41 to
74 ps of spread at SS (below), and it stays a listed miss unless the
closure run shows otherwise. Arrivals quoted from
``scripts/clock_tree_stages.tcl`` carry the constraints' 5% late clock
derate, which the implementation report leaves out; divided by 1.05 they
are on the report's basis (cts-07's latest register, 470.2 ps, is then
447.8 ps).

Three trees were judged at the tree stage on release 1.0's placed
database, on the placement estimate with propagated clocks, and the
chosen one on the global route as well. Their figures are given below,
with the arrivals of ``scripts/clock_tree_stages.tcl`` (5% late clock
derate included).

=================================  ==============  ==============  ==============  ==============
Figure, SS on the estimate         Release 1.0     cts-05          cts-06          cts-07
=================================  ==============  ==============  ==============  ==============
upper tree                         trunk, H-tree   spine, 130 um   spine, 130 um   trunk, H-tree,
                                   of 9 stages     stages          stages          8 stages
below the taps                     builder         builder         one level of    builder
                                                                   clusters
clk insertion, mean                460.6 ps        419.8 ps        409.5 ps        445.7 ps
clk insertion, latest register     477.4 ps        458.8 ps        495.1 ps        470.2 ps
register spread                    41.5 ps         73.1 ps         130.7 ps        64.3 ps
tap means, tap to tap              7.5 ps          38.7 ps         86.4 ps         11.0 ps
worst tree pin slew                48.2 ps         84.3 ps         248.9 ps        48.0 ps
=================================  ==============  ==============  ==============  ==============

On the global route of the same database, cts-07 reads a mean of
458.8 ps and a latest register of 491.8 ps at SS, against 477.7 and
514.1 ps for release 1.0's tree, with 73.9 against 60.2 ps of spread, and 9
tree pins over 60 ps (worst 66.1 ps) against 34 (worst 115.7 ps).

The spine of cts-05 and cts-06 reaches the east end in four stages, but
its taps stand at different wire distances from the pin. The delay that
makes up the difference is in cells, whose delay changes by a factor of
about 2.1 from SS to FF, against much less for the spine's wire, so no
stage count balances a west tap at both corners (tap 0 of cts-05 at
+36.2 ps at SS and -7.9 ps at FF). Its 130 um stages also read 80 to 84 ps
of slew. cts-06's single level of cluster buffers left about 22 clusters
on each tap and 249 ps at the worst cluster input (``runs/cts-05.rst``,
``runs/cts-06.rst``).

The tree of release 1.1 is therefore that of release 1.0 with two changes
and a repair target:

- the level-4 buffers of the H-tree are wire junctions, so each buffer at
  an eighth point drives 136 um of wire to four taps, and the path from
  the pin through every tap has eight BUFx16f stages, the tap included. The trunk keeps its 90 um stages,
  which the slew target allows, and the ``clk_axi`` replica has eight
  stages;
- the leaves are trimmed once more after the last slew sizing. That sizing
  splits some tap-tree buffers, and in cts-07 a branch below a split copy
  came 39.7 ps before the mean;
- the ECO stage sizes every clock driver whose loads read over 55 ps at SS
  or FF on the extracted wires, against 75 ps at SS before.

The budget of the latest ``clk`` pin at SS is given below for cts-07's
tree on the estimate, with the floor of each stage.

====================  ==========================  ============  ============
Stage                 Cells on the latest path    cts-07, SS    Floor, SS
====================  ==========================  ============  ============
pin to first buffer   port                        11.8 ps       11.8 ps
trunk                 4 BUFx16f, 90 um apart      153.6 ps      about 110 ps
H-tree, levels 1-3    3 BUFx16f                   105.6 ps      about 100 ps
tap delay stages      1 BUFx12                    26.0 ps       0 ps
tap                   BUFx12f                     28.4 ps       16 ps
tap tree (builder)    3 levels                    118.1 ps      about 60 ps
leaf driver           ICGx8DC gate                26.6 ps       about 20 ps
register clock pin                                470.2 ps      about 320 ps
====================  ==========================  ============  ============

Skew is budgeted below the taps: tap means within 11 ps of each other
(``balance_taps``), and the leaves within 12 ps of the clock's mean, the
port leaves within 8 ps, by the trims. The builder's tap trees decide the
rest, since their depth differs by a level within a tap (tap 10 of cts-07:
two levels above the earliest register and three above the latest). A
tree of two balanced levels built by the flow below each tap would remove
that, and is left for a later release. ``clk_axi`` follows ``clk`` by its
replica and BUFx2 chain, within 6 ps at SS and FF on every tree judged.

10.2 Scan chains and repair after the tree
------------------------------------------

Stitched by location after global placement (section 7), neighbouring flops
of a chain often hang on different leaves of the tree, and each such link
from one flop's QN to the next one's SI is a hold path across the skew
between two leaves and across the derated clock path below their branch
point. In cts-01 these links took most of the 18,605 hold buffers.
``flow/restitch.py`` therefore orders the chains anew once the tree is
built. It walks the tree depth first from ``clk``, children west to east,
and lists the scan flops as the walk reaches them, so that neighbours share
a leaf or the nearest branch point.

The ends of the chains are chosen first, as in stitching (section 4), so
that no scan port path crosses the block. Before, a chain started and ended
wherever the tree order was cut, up to 522 um from its pins in signoff-02,
and ``scan_in[2]`` (cts-02) and ``scan_in[14]`` (cts-03) failed setup by 50
and 81 ps. Each chain starts at the rising-edge flop of its clock nearest its
``scan_in`` pin and ends on the register nearest its ``scan_out`` pin that
passes the end rule below. The other clk flops are cut into fifteen runs of
equal length in tree order, and the flops of one leaf are visited in a
nearest-neighbour tour from the first flop. Chain 15 keeps the ``clk_axi``
flops. The chains keep their ports, the ``scan_out`` buffer is moved onto the
new last flop (``cts`` legalizes it), and a buffer left without a load goes.

The last flop of a chain drives ``scan_out``, so its next state must be
fixed by the synchronized reset alone. With the reset pin and ``scan_en``
low, the Liberty functions of its data cone must give a constant while every input, macro and register is
unknown but the reset registers of its own clock (the synchronizer's output
and the registers it feeds through buffers and inverters), within 8 ``clk``
or 4 ``clk_axi`` edges, with any clock gate in its path held open and with
no reset pin, synchronizer first stage or register of the other clock in the
cone. The Yosys name of a synchronous clear is not used, because Yosys also
gives it to clears that come from data. The flops other than the first and
last are cut into the runs, so chain lengths differ by one flop at most.
``scan_restitch.txt`` lists each end with its reset registers, clearing edge
and the distances from the scan pins to the ends of its chain. It counts the
links between different leaves, the chain length and the scan pin wire
before and after.

``cts.tcl`` first runs ``repair_design`` for the new scan nets, some of
them long. Once the tree is built, ``constraints/func.sdc`` is read again with
``::clock_tree_built`` set to 1, so that the clocks are propagated and the
port budgets count from the mean register arrival. ``scan_en`` is freed
while timing is repaired, as in placement, so that the shift paths get hold
buffers. Setup is repaired first at the slow corner, on the same share of
the violating endpoints as in placement (``REPAIR_TNS``), then hold at both
corners with a margin of 5 ps (``HOLD_MARGIN``), for the 4 to 6 ps by which
hold inside a block reads worse in flat timing of its parent. The HB delay
cells, barred with the other slim cells, are freed for hold repair alone,
where they give the most delay for their area. ``SETUP_REPAIR_PASSES``
bounds setup repair by passes, and 0 skips it. It is empty by default, which
is full repair, and is meant for development on a database far from
closure.

10.3 Routing
------------

Signals route on M2 to M7 and clocks on M5 to M7. M1 holds the cell pins and
the rails, and M8 and M9 carry the supply. The global router's capacity is
derated per layer as given below.

=====  ==========  ===============================================================
Layer  Derating    Reason
=====  ==========  ===============================================================
M2     0.35        shares its tracks with the row rails and takes most pin escapes
M3     0.25        the remaining pin escapes
M4     0.15        horizontal, blocked over the macros by their supply bars
M5     0.20        vertical, M5 straps every 5.4 um
M6     0.00        the only horizontal layer over the macros
M7     0.20        vertical, straps every 2.7 um
=====  ==========  ===============================================================

The macros block M1 to M3 and their supply bars cover M4, so the east to
west traffic between the western banks and the miss engine can cross over
the bank macros on M6 alone. With 0.2 on every layer above M3, global
routing of the development database left 80 overflows at the lower east
corner of bank 3's data macro after ten rip-up rounds. With M6 at full
capacity it converged with none.

After global routing, slew, capacitance and fanout are repaired with a
margin of 10% on both limits (``SLEW_MARGIN``, ``CAP_MARGIN``), then setup on
every violating endpoint and hold at both corners, each followed by
legalization and incremental global routing. The estimates of this stage
use a resistance and capacitance per um for each layer fitted to the
extraction of the routed block of signoff-02 (``flow/corners.tcl``,
``runs/corr-01.rst``). Extraction still reads worse than the estimate,
because about 60% of the extracted capacitance is coupling, which is larger
on the nets of the dense channels where the worst setup paths run. The table
below gives the loss that corr-01 measured with the fitted values and the
margins that repair holds against it.

==========================  ===================  ======================  =========
Check                       Loss at extraction   Margin                  Variable
==========================  ===================  ======================  =========
setup, SS                   33.4 ps              20 ps, the rest in the  ``ROUTE_SETUP_MARGIN``
                                                 ECO stage (10.4)
hold, SS                    13.2 ps              8 ps, the rest in the   ``ROUTE_HOLD_MARGIN``
                                                 ECO stage (10.4)
hold, FF                    11.8 ps              8 ps                    ``ROUTE_HOLD_MARGIN``
==========================  ===================  ======================  =========

A setup margin of 35 ps would cover the whole loss, but on signoff-02 setup
repair at this stage stopped after 219 of 1,096 endpoints (RSZ-0062) at a
margin of 0, so the stage asks for part of it and the ECO stage repairs the
rest on extracted wires. A hold margin of 15 ps put 5,494 endpoints into
hold repair in signoff-03, which had not finished its first iteration after
53 minutes, so the stage holds 8 ps, the FF hold loss of signoff-02 from
this stage to ``finish``. The ASAP7 technology LEF has no antenna rules and
the library no diode cell, so ``check_antennas`` must find nothing after
global and after detailed routing. ``repair_antennas`` runs only on a
finding, and a finding that remains stops the stage.

Global routing runs without timing-driven critical nets
(``-critical_nets_percentage 0``). With them, the router updated timing in
each of its extra iterations: on the cts-01 database it ran 50 of them in
about an hour without clearing the overflow. Without them the same database
routed globally in 37 s to 31 overflowing edges after five iterations, and
in 72 s to none after the full set (both with the clock nets' double-spacing
rules). The router gets 30 extra iterations and ``-allow_congestion``: an
overflow that remains goes on to the detailed router, whose violation count
and sign-off's routing check decide. The stage writes ``groute.odb`` with
the slack at global-route parasitics (``route_global.txt``).

The clock nets are routed with the signals, not ahead of them. The
detailed router has no per-net selection: a net that already has wires is
its initial routing, which it reroutes only in its search-and-repair rounds
(``runs/eco-03.rst``), and a net whose wires are marked fixed turns every
full round of the router into an incremental one. Routing the clock in a
session of its own would therefore add a second full detailed routing of
about 90 minutes without holding the clock wires in place. The tree moved
as follows from the tree stage (placement estimates) to extraction in
signoff-03 (``cts_clocks.txt`` against ``final_clocks.txt``).

==========================  ===============  =============  ===============
``clk``                     Tree stage       Extracted      Change
==========================  ===============  =============  ===============
mean insertion, SS / FF     460.2 / 312.6    434.3 / 299.1  -25.9 / -13.5
skew, SS / FF               47.5 / 32.8      57.7 / 41.5    +10.2 / +8.7
worst port register, SS     +20.7            +25.9          +5.2
worst port register, FF     +15.0            +19.4          +4.4
==========================  ===============  =============  ===============

All figures are in ps. The estimate of the clock wires is pessimistic on
the insertion and optimistic on the skew by about 10 ps, which the port
limit of 44.45 ps still covers.

Detailed routing is a stage of its own (``droute``, ``flow/droute.tcl``), so
that it restarts from ``groute.odb``. The router keeps the workers of a
batch in memory until the batch ends, and each worker's memory follows its
box of 7 gcells and a margin. At the global router's 0.57 um gcells the
first round took the machine's whole 47 GB (``runs/route-02.rst``), so the
grid is coarsened to 1.14 um for the router (``DRT_GCELL``), and the guides
keep their global-route boxes. With 8 threads signoff-02 routed in 8
rounds to no violation in 92.5 minutes at 28.5 GB. The router now runs
with 12 threads (``DRT_THREADS``), as in ``eco_route``, where signoff-03
took 35.2 GB, so nothing else may run beside it on the 47 GB machine. The router
writes the database after every round into ``build/flow/droute``, and its
summary counts the rounds that ran. ``DRT_ROUNDS`` is the router's last
round (``-droute_end_iter`` counts from round 0), and a negative value
leaves detailed routing out for development. The stage writes ``route.odb``
and ``route_summary.txt``.

10.4 Repair on extracted wires
------------------------------

The ECO stage (``eco``, ``flow/eco.tcl``) repairs the routed database on
its own extracted parasitics. ``flow/extract.tcl`` extracts the wires with
the kit's rules in a session of its own, because extraction drops the
router's patches from the database in memory, and the repair session reads
the SPEF back for each corner, as ``finish`` does, whose figures equal
sign-off's. Every clock driver whose loads read over 55 ps at SS or FF is first
given the next size of its family, in up to three rounds, on the extracted
wires (section 10.1.2). Then, while a leaf of port registers is later than
25 ps from the clock's mean at either corner, the tap-tree buffer that
drives it takes the next size, in up to four rounds, and a round that
leaves the latest port leaf no earlier is undone. The clock buffers come
marked do-not-touch from the earlier stages and are freed for these two
steps only. On the routed database of signoff-03, with a threshold of
12 ps for the trial, the latest port leaf moved from +23.4 to +20.0 ps with
12 buffers resized. With ``scan_en`` free, slew and capacitance are repaired with
the margins of 10.3, then setup on every violating endpoint with a margin of
5 ps (``ECO_SETUP_MARGIN``), then hold at both corners with a margin of 3 ps
(``ECO_HOLD_MARGIN``). A net that repair creates or changes has no
extracted parasitics until it is routed again, so the resizer gives it a
Steiner estimate with a resistance and capacitance per um fitted to the
extraction of the nets that eco-02 rerouted (27 ohm and 0.22 fF per um),
while every other net keeps its SPEF. On eco-02's repaired netlist this
estimate read setup at -29.8 ps and FF hold at -8.7 ps where ``finish``
read -24.4 and -7.7 ps after rerouting, against +5.3 and -23.5 ps with no
wire load; per endpoint the setup error was 9.1 ps on average. Setup repair
removes no buffers, because a removal with estimated nets stopped
incremental global routing with GRT-0703.

The resizer also gives the estimate to a net whose only change is the size
of a cell on it, although its wires stay valid. On signoff-04 the estimate
gave the changed nets 0.55 of their extracted wire delay, and the ECO read
+3.9 ps where ``finish`` read -40.4 ps (``runs/eco-04.rst``). Setup and
hold repair therefore run in up to four passes. Before each pass after the
first, the SPEF is read again, so that only nets that are new or whose
pins were added, removed or moved keep an estimate, and the passes stop
once setup at SS and hold at FF pass on that view. The stage reports the
same view after legalization, with its worst paths in
``eco_paths_after.rpt`` and ``eco_hold_after.rpt``. Setup repair swaps
no pins. A swapped input moves its net to a pin that the SPEF does not
name, so that net keeps the estimate in every pass. In signoff-05 a swap
on a 51-load net left it on the estimate, and that net was on 38 of the 67
endpoints that failed at ``finish`` (``runs/signoff-05.rst``). The cells
that were not changed are locked while the new and resized cells are
legalized, every net whose pins changed or moved loses its wires, and
incremental global routing gives those nets new guides. The stage writes
``route_repaired.odb``.

``eco_route`` (``flow/eco_route.tcl``) routes the changed nets in the
detailed router's grid, in a session of its own, since the router on top of
the repair session's parasitics took 36 GB. The router takes every net that
still has wires as its initial routing and routes only the others in its
first three rounds. On signoff-02 it then rerouted 246 of the 128,166 kept
nets, left 1,940 shorts between changed and kept nets, and skipped every
worker from its fifth round on while 3,835 markers stood. A new router call
on the written database, with nothing left to route, found 20 of them
(``runs/eco-03.rst``). The router also reads the database once in a
session and does not see wires deleted after that, so a rip-up and a new
call in the same session report the markers of wires already gone
(``tests/cases/eco_route_fail``). Each router call therefore runs in an
OpenROAD session of its own, which a top session without a design starts.
A session that ends with markers writes its database and the nets that
the markers name. The next session rips up those nets, so that both sides
of each conflict are routed again together, and routes the database again,
up to three times (``ECO_RIPUP_ROUNDS``). When the router stops with
DRT-1231 on a pin that has no access point, the pin's net is ripped up in
the next session in the same way. The router runs with 12 threads
(``ECO_DRT_THREADS``). The stage writes ``route_eco.odb`` and adds a line
for each session to ``eco_summary.txt``. A violation or an unrouted net
left after the last session fails the stage.

Every failing endpoint of signoff-05's ``finish`` ran through a net that
its ECO had made or changed, whose wire delay the estimate had put at about
half of the extraction. The nets that repair makes are therefore judged
on their own wires in a second round. ``eco2`` extracts ``route_eco.odb``
and runs the same repair on it, with the files of the round named
``eco2`` (``ECO_NAME``, ``ECO_INPUT``, ``ECO_SPEF``, ``ECO_OUTPUT``), and
``eco_route2`` routes its changes into ``route_eco2.odb``. In signoff-06
the first round took setup at SS from -38.7 to -25.3 ps on the routed
wires, and the second to -0.6 ps with 76 nets changed, most of what was
left being the cost of its legalization after the last pass. A third
round (``eco3``, ``eco_route3``) takes that rest.

The resizer gives every net that it examines its own Steiner estimate, even
with the extraction loaded, so its slew and hold repair judge on the
estimate. In signoff-06 it left five scan-enable pins at up to 332.3 ps
against the 320 ps limit, on a net that its own slew repair had made, and a
hold miss of 0.2 ps at FF, which it found and cleared on its estimate
without a change (``runs/signoff-06.rst``, section 7). The last stage before
``finish`` (``eco_fix``, ``flow/eco_fix.tcl``) therefore mends slew and
hold by explicit edits, judged on the extraction of ``route_eco3.odb`` for
every net that they do not touch:

- a net with load pins over their slew or capacitance limit gets a buffer
  at the centre of its far loads, which move to the buffer's output. The
  far loads are those nearer to the centre of the failing pins than to the
  driver; where the driver's own pin fails, the half of the loads farthest
  from it;
- an endpoint under the hold margin (``ECO_HOLD_MARGIN``, 3 ps) at either
  corner, with the scan enable free, gets a delay cell in front of it, the
  smallest of HB1xp67 to HB4xp67 that clears the margin while its setup
  slack keeps ``ECO_SETUP_MARGIN``.

Only the new cells move in legalization. ``eco_route_fix`` routes the
changed nets into ``route_eco_fix.odb``, which ``finish`` reads. On the
routed database of signoff-06's second round (a trial outside the chain,
with that round's extraction), the stage split ``net20268`` (27 of its 40
loads to a BUFx10) and put an HB1xp67 in front of 5 endpoints, three
SRAM data inputs and two flop inputs, at -0.2 ps (``wd_in[7]`` of bank 0)
to +2.9 ps before: 0 pins over a limit and FF hold +3.0 ps on the kept
extraction, with the new nets estimated. In signoff-07 the stage made the same
split and four delay cells on the third round's routing, and ``finish``
and sign-off read setup +6.4 ps at SS, FF hold +3.0 ps and no pin over a
slew limit (``runs/signoff-07.rst``).

``make eco-route-bad`` routes a chain of 14 cells on the stage, clean, with a
short drawn between two of its nets, and with the same short and one
rip-up round. The stage must pass the first, fail the second with the
markers of the short, and pass the third in its second session.

10.5 Fill, final database and parasitics
----------------------------------------

``finish`` fills every gap in the rows with the FILLER and FILLERxp5 cells
of every threshold flavour in use, since the placer fills a gap with the
fillers of its neighbours' implant (DPL-0050). Decap cells are not used after routing, since they
can break the spacing to routed wires. The stage then checks the placement,
the supply pins, that the rows hold no empty site, that every net is routed,
and the grid of VDD and VSS (with the M8 and M9 resistance of section 5).
It writes ``final.odb`` and ``final.def`` before extraction, and
``final.v`` without the fill and tap cells. The kit has one set of
extraction rules (``rcx_patterns.rules``), so ``final_slow.spef`` and
``final_fast.spef`` hold the same parasitics.

10.6 GDS
--------

``flow/gds.py`` streams ``final.def`` with KLayout through the platform's
technology file and its LEF/DEF layer map. The LEF files are named with
absolute paths, because the technology file counts its own from the DEF's
folder and a via lost that way is only a warning. The cells built from LEF
are emptied and filled from the kit's cell GDS of each threshold voltage in
``FLOW_VTS``. The kit ships no layout for its SRAM and register file
abstracts, so those four cells stay empty, as black boxes. Any other cell
without a layout, an orphan cell or a layout without a via stops the stage.
The database unit is 0.25 nm, that of the kit's cell GDS.

10.7 Hand-off views
-------------------

``make -f flow/Makefile views`` writes the files below into
``build/flow/views/``, each timing view in an OpenROAD session of its own
corner, so that neither corner's delays leak into the other's model.

==============================  ======================================================
File                            Content
==============================  ======================================================
``johnstone_iotlb.lef``         abstract, occupied layers blocked in full
``johnstone_iotlb_slow.lib``    timing model at SS, 0.63 V, 100 C
``johnstone_iotlb_fast.lib``    timing model at FF
``johnstone_iotlb.v``           final netlist, fill and taps aside
``johnstone_iotlb_*.spef``      extracted parasitics of each corner
``johnstone_iotlb_func.sdc``    ``func`` constraints as read after the tree
==============================  ======================================================

The timing models and the SDC are written from ``constraints/func.sdc`` read
with ``set_driving_cell`` turned off, because a driving cell on the clock
port is counted into every arc of a timing model. The ``shift`` mode is
handed off as ``constraints/shift.sdc``.

10.7.1 Timing model against the flat block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views stage ends by comparing each corner's late and early model with the
flat block (``scripts/model_check.py`` and ``scripts/model_check.tcl``). The
flat block is timed by OpenROAD on the final database and the corner's SPEF,
the model by OpenSTA on a wrapper with the block's ports. Both read
``constraints/func.sdc`` without drivers, derates and reset bounds, as the
model writer sets them aside, and the setup and hold slack of every port is
compared at the points below. The stage fails when either corner fails.

============  ==========================================  ===============  ==============
Point         Output loads                                Input slews      Checks compared
============  ==========================================  ===============  ==============
sdc           as in the SDC (4 fF)                        ideal            all
load_below    table index point below the SDC load        ideal            outputs
load_above    table index point above the SDC load        ideal            outputs
load_double   twice the SDC load (8 fF)                   ideal            outputs
slew_5        as in the SDC                               5 ps             inputs
slew_15       as in the SDC                               15 ps            inputs
slew_30       as in the SDC                               30 ps            inputs
============  ==========================================  ===============  ==============

A table's load is the port's load plus the pin's own capacitance, so an index
point is reached by setting the port load to the point less that capacitance.
An output whose capacitance lies above the point below, or whose table ends
below the point above, keeps the SDC load at that point. The flat block's
SPEF is read again after every change of the loads, because OpenSTA keeps the
reduced wires of a net across ``set_load``. At SS the slew at the internal
load of ``axi_awready`` read 27.8 ps at 4 fF after a first timing at 0 fF,
against 52.3 ps in a fresh session.

The model is built to hold at these points. Each delay table of an output
holds the flat block's arrival at every index point from the pin's
capacitance upward and at the SDC load, which is added to the index. The
writer's index doubles from point to point, so a pin of 11.5 to 23 fF on a
table that ends at 46.08 fF reaches only its 23.04 and 46.08 fF points. Wherever only two index points lie at or
above the pin's capacitance, their midpoint is measured and added as well
(36 timing groups at signoff-03), so that every output has three measured
points within its reach.

Each setup and hold check of an input other than the resets is a table over
input slews of 0, 5, 10, 20, 40 and 80 ps. Its value at each slew is the
writer's value moved by the change of the flat block's slack of that port
and transition, from the writer's conditions (no port loads, ideal input) to
the SDC loads at that slew. A port's slack is the least over its paths, so it
bends wherever the worst path changes, and such a bend can fall between two
index points. The flat slack is therefore also taken every 4 ps from 0 to
80 ps, and the sweep point that a table misses most is added to it until the
table holds every sweep point within 0.2 ps. At signoff-03 this added points
to 370 of the 2,248 input tables at SS and 569 at FF, and no table has more
than nine points. The comparison's 15 and 30 ps lie off the sweep, so no
added point falls on them. The limits are derived as follows.

* At the SDC point and at every index point each table value is the flat
  block's own figure, so only rounding may differ, and the limit is 1 ps
  either way.
* Between index points OpenSTA interpolates linearly, and a curve whose
  second derivative stays below f'' lies within h\ :sup:`2` f''/8 of its
  chord over an interval h. The limit widens by that amount, with f'' taken
  as the larger second difference of the table over the two triples of index
  points around the interval. The triples leave out the index points below
  the pin's capacitance, and the SDC load where it lies within a tenth of an
  index point, because the rounding of two close values would pass for a
  bend.
* A bend where the worst path changes has no second derivative to bound.
  The writer holds each input table within 0.2 ps of the flat block at every
  sweep point, and between two sweep points 4 ps apart a change of slope s
  moves the flat slack off the chord by at most s times 1 ps. The largest
  change of slope within 4 ps, in a sweep every 0.5 ps on the database of
  signoff-03, was 0.41 ps/ps at SS, so the two together stay inside the
  1 ps limit.
* A load or slew outside a table, an index out of order, or fewer than three
  measured index points around the point has no bound. The report shows
  ``no bound`` and the check fails.
* Inputs are not checked at the load points, nor outputs at the slew points.
  An input whose path passes a gate that also reads an output's net changes
  with that output's load, which no input arc can express, and the output
  arcs do not depend on the data inputs' slews. Both are reported.

The comparison on the final database of run signoff-03, with the views
built by the present writer, is summarized below as the model slack less the
flat slack over the checks that each point compares. Both corners passed, with
7,836 checks compared at each and none outside its limits.

===========  ============  ============
Point        SS, ps        FF, ps
===========  ============  ============
sdc          -0.0 to +0.0  -0.0 to +0.0
load_below   -0.0 to +0.0  -0.0 to +0.0
load_above   -0.0 to +0.0  -0.0 to +0.0
load_double  -0.3 to +0.5  -0.4 to +0.2
slew_5       -0.0 to +0.0  -0.0 to +0.0
slew_15      -0.2 to +0.2  -0.2 to +0.1
slew_30      -0.2 to +0.2  -0.2 to +0.1
===========  ============  ============

The interpolation bound widened the limits by at most 2.1 ps at SS
(``dma1_rsp_data[9]`` at ``load_double``) and 1.1 ps at FF
(``dma3_req_data[38]`` at ``slew_30``). At the load points the input setup
slack of ``axi_awvalid`` moved by up to 0.5 ps at SS and 0.4 ps at FF,
unchecked for the reason above.

The first views of signoff-03, built without the midpoints and the sweep,
failed at both corners. At ``load_double`` the outputs
``dma1_rsp_data[37]``, ``[55]`` and ``[58]`` differed by at most 0.3 ps but
had no bound. Their pins of 17.4, 19.1 and 17.2 fF reach only the 23.04 and
46.08 fF index points, and their SDC load (21.4, 23.1 and 21.2 fF with the
pin) lies within a tenth of 23.04 fF and is left out of the triples, so no
three measured points surrounded twice the SDC load. At FF the input hold of
``dma3_req_data[14]`` at 30 ps came out 1.5 ps below the flat slack, on the
safe side, against a 1.4 ps limit. Its worst hold path changes at 30.5 ps
from the store entry register ``q[14]``, behind two hold buffers whose delay
grows by 0.33 ps per ps of input slew, to ``head_bank[0]`` through a NAND2
whose delay hardly moves. The flat slack thus bends halfway between the 20
and 40 ps index points and lies 1.5 ps above the chord, while the second
differences of the table gave a bound of 0.4 ps. The sweep every 0.5 ps on
the same database, made outside the flow, found such bends at many inputs.
Per transition, the six-point tables were up to 3.7 ps pessimistic
(``dma2_req_data[58]`` setup at 60 ps, SS) and up to 0.8 ps optimistic
(``dma2_req_data[53]`` setup near 70 ps, FF). The present tables stay within
0.35 ps of every sample of that sweep at both corners.

The previous models of signoff-02, which held the
writer's driver slope and single input values, failed 351 checks at SS when
compared at these points with a 1 ps limit throughout, the worst at
``load_above``,
where ``scan_out[14]`` came out 45.1 ps optimistic because its port wire
adds about 2.4 ps/fF that the writer's lumped load leaves out. Their single
input values would also be 6.0 ps optimistic on ``axi_awvalid`` at a 20 ps
slew.

A copy of the SS model with five faults (``tests/cases/views_spoiled_model.py``
and ``tests/cases/model_check_no_bound.py``, target ``checks-model-bad`` of
``scripts/checks.mk``) fails as it must. The two faults at one table point
each fail only at the point that reads them, ``axi_rvalid`` 15 ps late at
``load_above`` and ``axi_wdata[3]`` 15 ps short at ``slew_5``, while both
ports pass at the SDC point. The fifth takes the 34.56 fF midpoint out of the
late tables of ``dma1_rsp_data[55]``, whose setup at ``load_double`` then
fails with no bound although it differs by 0.3 ps, while the port passes at
``load_above``.

The previous models also missed input setup at the SDC point at SS, by
1.3 ps on ``axi_awvalid`` and 1.5 ps on ``axi_wvalid``. Both misses came from
the writer, which sets the port loads aside while it times the inputs. ``axi_awvalid`` passes
the NAND2 ``_170911_``, whose other input is the ``axi_awready`` net, and the
NAND2's output slew comes from that input. Without the 4 fF on
``axi_awready`` the buffer ``place8710`` behind the NAND2 (21 loads) came out
1.26 ps faster, so the writer's setup value was -368.42 ps where the flat
block gives -367.16 ps. ``axi_wvalid`` meets ``axi_wready`` in the same way.
The moved input tables now carry these 1.3 and 1.5 ps.

The comparison does not cover the slew at the clock pins, which the model
ignores, so the clocks stay ideal at every point. Input slews above 80 ps and
loads above a table's last index point are extrapolated by the chip's timer
and are not compared either. The resets keep the
writer's single values, and index points below a pin's capacitance keep the
writer's values moved by the difference at the SDC load, although no load
can reach them. The second difference that sets the interpolation bound is
taken from the table under test, so a bend between two index points is not
seen, and a wrong value widens the limits next to it. For the inputs the
sweep bounds such a bend as derived above. The outputs have no sweep, because
every load needs its own SPEF read, so a bend between two of their measured
points is neither seen nor bounded. The spoiled ``axi_rvalid`` was 7.9 ps off
at ``load_double`` and passed there within 19.5 ps at signoff-03 for that
reason, and it was caught at its index point. Loads between the pin's
capacitance and the next index point interpolate against a value that the
writer gave and the flat block never confirmed. At signoff-03 the views stage
took about 14 minutes a corner with two threads, mostly in twelve SPEF reads,
and the comparison about 6 minutes a corner.

10.8 Supply feed
----------------

The block is fed from a bump array above it, for the static IR drop check of
sign-off (``[power]`` of ``signoff/johnstone_iotlb.toml``). The array is
given below.

====================  ==========================================================
Item                  Value
====================  ==========================================================
pitch along length    43.2 um (six M9 strap pitches)
pitch across          44.64 um
bump sites            13 columns by 3 rows, VDD and VSS alternating, 20 VDD
                      and 19 VSS
bump centres          x = 11.76 + 43.2 j, y = 22.32 + 44.64 r, VDD where j + r
                      is even
pad                   16 um, on the M9 strap of its own net under it
source points         three a pad on that strap, 6 um apart
====================  ==========================================================

The M9 straps run north to south in VSS and VDD pairs every 7.2 um, with
3.2 um between the straps of a pair as between the feed points, so each
pad lands on one strap of its net, and the straps between are fed through
M8. The top row of bumps stands 25.3 um from the north edge, along which
the macros draw 124 of the 167 mW.


10.9 State of the stages
------------------------

Every stage has run on the design from an empty build in run signoff-03
(``runs/signoff-03.rst``): synthesis to placement, the tree, global and
detailed routing (6 rounds to no violation), the ECO stage with its router
(one call to no violation), fill, extraction, GDS, sign-off, the own
checks and the views. The stage that decides the run's length is detailed
routing, 141 minutes at 32.3 GB with 8 threads beside other runs, and the
sign-off takes about 100 minutes more.

Run signoff-04 (``runs/signoff-04.rst``) lays out the RTL change of b7fb303
with the port buffers and the leaf targets of section 10.1.2, from an empty
build. Its stages through ``finish`` and the GDS have run on the flow
inputs of this commit, and its ECO ran the port leaf step and the router
sessions for the first time. It misses setup by 40.4 ps at SS, FF hold by
19.1 ps and the port skew limit by 4.3 ps, all from the skew of its tree
(106.5 ps at SS), so the tree is to be mended and the stages from it run
again.

Runs signoff-05 to signoff-07 kept the stages of signoff-04 through
placement and ran again from the tree (signoff-05), from the ECO
(signoff-06) and from the third ECO round (signoff-07). Every stage's
stamp in signoff-07 matches commit 73991e7, and its sign-off ended with
SIGNOFF PASS (``runs/signoff-07.rst``). The three ECO rounds and
``eco_fix`` took about 4 hours with their routing, and the sign-off 2
hours with 12 threads.

