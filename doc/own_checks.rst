.. ============================================================================
.. own_checks.rst  Scan, reset, latency and implementation checks
.. ============================================================================

===================================
johnstone_iotlb own sign-off checks
===================================

1 Overview
==========

johnstone_iotlb is signed off by the sign-off command, which judges the
testbench on RTL and netlists, equivalence, timing at both corners, electrical
rules, the power grid and the layout. Four scripts of the block's own cover
what the command does not measure. The scan chains are flushed on the final
netlist, the control outputs are checked for unknown values after reset in a
four-state simulation, the hit latency of every bank is reported on RTL and
netlist, and the final database is held to its area, threshold voltage and
clock tree targets.

The checks are listed below. Each script writes a report and exits with 1 when
a figure misses its target or when the check cannot run (a missing file or
tool, a crash, a time-out or a line that cannot be read).

=====================================  ===============  ==========================================================
Script                                 Design           Report in ``build/checks/``
=====================================  ===============  ==========================================================
``scripts/scan_flush.py``              final netlist    ``scan_flush.txt``
``scripts/reset_unknown.py``           RTL, netlist     ``reset_unknown_rtl.txt``, ``reset_unknown_netlist.txt``
``scripts/hit_latency.py``             RTL, netlist     ``hit_latency_rtl.txt``, ``hit_latency_netlist.txt``
``scripts/implementation_report.py``   final database   ``implementation.txt``
=====================================  ===============  ==========================================================

2 Running the checks
====================

The top Makefile includes ``scripts/checks.mk``, whose targets are given
below. Each target runs all of its scripts and then fails if any of them
failed, so every report is written.

==================  ===========================================================================
Target              Content
==================  ===========================================================================
``checks-rtl``      reset check and latency run on the RTL of ``design.json``
``checks-netlist``  scan flush, reset check and latency run on the final netlist, implementation
                    report on the final database with the SPEF of each corner
``checks-placed``   the ``checks-netlist`` scripts on the placed database and a netlist written
                    from it, with placement parasitics, into ``build/checks_dev/``
``checks-bad``      every bad input of section 7, which must each fail (``scripts/bad_inputs.sh``)
==================  ===========================================================================

The paths are make variables, so the same scripts run on any database. Their
defaults are given below.

===================  ========================================  ===================================================
Variable             Default                                   Use
===================  ========================================  ===================================================
``FINAL_NETLIST``    ``build/flow/final.v``                    netlist of the scan, reset and latency checks
``FINAL_ODB``        ``build/flow/final.odb``                  database of the implementation report
``FINAL_SPEF_SLOW``  ``build/flow/final.spef``                 parasitics of the slow corner
``FINAL_SPEF_FAST``  ``build/flow/final.spef``                 parasitics of the fast corner
``STITCH_REPORT``    ``build/flow/reports/scan_chains.txt``    chain lengths and clocks to compare with
``PLACED_ODB``       ``build/flow/place.odb``                  database of ``checks-placed``
``CHECKS_THREADS``   3                                         Verilator build jobs
===================  ========================================  ===================================================

The kit's cell models are never copied into the repository.
``scripts/cell_models.py`` writes run-time models under the build folder, in
two forms. The Icarus form is the kit's Verilog with its RVT names repeated
for LVT and SLVT, and with a 20 ps delay on every flop output, so that a flop
behind a clock buffer or clock gate does not take the new value of a flop
nearer the clock pin in a zero-delay simulation. The Verilator form takes the
cell functions from the kit's typical Liberty through Yosys, with the clock
gates and the cells without function written by the script. The macros use
the models in ``tb/macros/``.

3 Scan shift flush
==================

``scripts/scan_chains.py`` traces every chain in the netlist from
``scan_out[i]`` back to ``scan_in[i]``, through buffers and inverters to the
QN pin of each SDFH flop and on from its SI pin. It counts the flops and
inverters of each chain and finds the clock port of each flop through the
clock buffers and gates. The trace fails if a chain passes any other cell,
ends on another net, holds no flop or mixes clocks, if chains 0 to 14 are not
on ``clk`` and chain 15 on ``clk_axi``, if a scan flop is on no chain, or if a
length or clock differs from the stitch report.

The flush then runs in Icarus on the netlist, four-state and from unknown
flop contents. ``scan_en`` is high, both resets are inactive and every
functional input is low. ``clk`` and ``clk_axi`` both carry the 10 ns shift
clock, as in the shift mode constraints. Each chain is fed its own pattern of
runs of 1 to 15 equal bits, for the length of the longest chain plus 256
cycles, and ``scan_out`` is sampled after every clock edge.

The SDFH cell stores its scan input and drives only QN, so a chain of n flops
and m inverters returns the bit that entered n - 1 cycles earlier, inverted
when n + m is odd. A chain passes when every sample from cycle n - 1 on
equals that bit with that parity and none is unknown. A chain that fails
without unknowns is also matched against lengths up to 8 flops away and both
parities, and the closest fit is reported.

4 Control outputs after reset
=============================

The testbench ``scripts/checks_tb.sv`` starts with every flop, latch and
memory unknown. Both resets are held low for 8 ``clk`` cycles with both clocks
running, the minimum of the interface specification, section 6, and are then
released together. Every valid input is low and every ready input is high.
The 33 control outputs below are sampled at each falling edge of ``clk`` for
400 cycles after the release, which covers initialization (256 clocks after
the 2-clock synchronizer).

=========  =====  ==========================================================================
Group      Bits   Outputs
=========  =====  ==========================================================================
DMA        8      ``dma0_req_ready`` to ``dma3_req_ready``, ``dma0_rsp_valid`` to
                  ``dma3_rsp_valid``
ATS        4      ``ats_req_valid``, ``ats_cpl_ready``, ``ats_inv_ready``, ``ats_icpl_valid``
AXI4-Lite  5      ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``,
                  ``axi_rvalid``
scan       16     ``scan_out[15:0]``
=========  =====  ==========================================================================

The check passes when no output is unknown or floating in any sampled cycle.
Icarus 13 does not read every SystemVerilog form of the RTL (named assignment
patterns and loop-indexed struct members), so for the RTL run the sources of
``design.json`` are elaborated by Yosys ``read_slang`` and written as Verilog.
Registers and multiplexers of that form spread an unknown as zero-delay gates
do, which is stricter than an if-statement in the RTL. The netlist run takes
the netlist as it is.

5 Hit latency
=============

``scripts/hit_latency.py`` builds the testbench with Verilator, on the RTL of
``design.json`` or on a netlist with the Verilator form of the cell models,
and runs ``+test=latency`` at a ``clk`` period of 0.889 ns. The latency run
hits every bank from every port, posted and not, one request at a time, and
prints ``FIGURE hit_latency_bank0`` to ``bank7`` and ``FIGURE
hit_latency_max``. The script passes when all nine figures are printed once,
each is at most 7 clocks, the maximum equals the largest bank figure, and the
run ends in ``BENCH PASS``. The limit of 7 clocks is the specification's. With
``--log`` the script judges a saved bench log instead.

6 Implementation report
=======================

``scripts/implementation_report.py`` opens one OpenROAD session for each
corner and mode (slow and fast, ``func`` and ``shift``). Each session reads the
database, the corner's Liberty (SS or FF for LVT, RVT and SLVT, and the
macros' typical view at both), the mode's SDC and the SPEF of that corner.
Each session runs ``scripts/implementation_figures.py``.

The clock network is traced from the ``clk`` and ``clk_axi`` ports through
combinational cells and through clock gates from CLK to GCLK, up to the
register and macro clock pins. The insertion delay of a clock is the rising
arrival at those pins. The skew is that of ``report_clock_skew`` for setup and
for hold, less the clock uncertainty, so that it is the latency difference
after pessimism removal. The SDC's derates are taken off for these figures,
because the budget of the specification, section 10.1, counts skew and clock
derate apart.

The targets below are checked. Each miss fails the script.

=========================  ====================  ==============================================================
Figure                     Target                Source
=========================  ====================  ==============================================================
utilization                45% to 57%            implementation document, section 8 (cells, taps and macros
                                                 over the core), as for the placed design
SLVT share                 at most 25%           specification, section 10.4, of the logic cells
skew                       at most 30 ps         specification, section 10.1 (skew between launch and capture
                                                 registers), setup and hold of ``clk`` and ``clk_axi`` at each
                                                 corner
``clk`` insertion          at most 300 ps        specification, section 10.1 (the insertion that the clock
                                                 derate term assumes), latest pin at each corner
``clk_axi`` insertion      within 30 ps of       specification, section 6.1 (``clk_axi`` built to the
                           ``clk``               insertion of ``clk``), means at each corner, with the skew
                                                 budget
clock tree slew            the SDC's limit       ``set_max_transition -clock_path``, where the SDC of the mode
                                                 sets one, every tree pin at each corner
clock pin slew             at most 60 ps         requirements of the sign-off's clock check (60 ps at TT), held
                                                 here at SS and FF, so that the tree built for the slow corner
                                                 is judged there; every pin of the clock network in each mode
=========================  ====================  ==============================================================

Where the SDC of a mode sets ``set_max_transition -clock_path``, the session
records each limit as the SDC sets it and reads the slew at every pin of that
clock's network, at each corner and in each mode. These are the clock ports,
the inputs and outputs of buffers, inverters and clock gates, and the register
and macro clock pins. A limit set for the rise or fall edge alone is held
against the larger of both slews. Neither ``func.sdc`` nor ``shift.sdc`` sets
such a limit at present, so the report lists the largest slews and judges
none of them.

7 Bad inputs
============

Each script was seen to fail on the bad inputs below, in the run of
``make checks-bad`` given in section 8. ``scripts/bad_inputs.sh`` requires
both the failure and the report line of the spoiled item.

==============================  ================================================================
Script                          Bad input and the report line seen
==============================  ================================================================
``scan_flush.py``               ``--perturb scan_enable`` ties the SE pin of flop 791 of chain 7
                                low in a copy of the netlist. Chain 7 gave 257 unknown samples
                                and failed, the other 15 chains passed.
``scan_flush.py``               ``--perturb stitch_report`` makes chain 3 one flop short in a
                                copy of the stitch report. The trace reported ``chain 3:
                                netlist 1581 flops on clk, stitch report 1580 on clk``.
``reset_unknown.py``            ``--reset-cycles 1`` holds the resets for one cycle only.
                                ``ats_req_valid`` was unknown in 398 cycles, 10 other DMA, ATS
                                and AXI outputs in the first cycle, and 7 of 33 outputs stayed
                                known.
``hit_latency.py``              ``tests/cases/checks_latency_missing_bank.txt`` is a latency log
                                without the figure of bank 5, which was reported missing.
``hit_latency.py``              ``tests/cases/checks_latency_over_limit.txt`` has bank 3 at 8
                                clocks and ends in ``BENCH FAIL``. Bank 3 and the maximum
                                failed, and the verdict was not taken.
``implementation_report.py``    ``--perturb slvt`` swaps every third LVT or RVT logic cell to its
                                SLVT twin in memory. The SLVT share was 33.3%, a miss.
``implementation_report.py``    ``--extra-sdc tests/cases/checks_clock_slew_limit.sdc`` sets a
                                5 ps clock-path limit on both clocks. All 25,135 tree pins were
                                over it at each corner and in each mode.
``implementation_report.py``    ``--extra-sdc tests/cases/checks_clock_pin_slew.sdc`` puts 60 fF
                                on the ``clk`` and ``clk_axi`` ports of the tree database of
                                cts-04 (E2). The worst clock pin slew read 475.3 ps at SS in
                                ``func``, a miss.
==============================  ================================================================

8 Results
=========

8.1 Runs
--------

The final netlist and database do not exist yet, so ``make checks-netlist``
fails on its missing files, as it must. The scripts were run on the RTL and
on the placed database of run place-02, whose netlist is written from it by
``checks-placed``. The runs below gave the figures of this section. Each
used at most 3 cores.

===========================================  ====================================================  ========
Command                                      Design                                                Wall (s)
===========================================  ====================================================  ========
``make -f scripts/checks.mk checks-rtl``     RTL of commit 96e0b9f                                 48
``make -f scripts/checks.mk checks-placed``  ``build/flow/place.odb`` of run place-02 (RTL of      652
                                             commit db1f12a) and its netlist
``make -f scripts/checks.mk checks-bad``     the same                                              722
``make -f scripts/checks.mk checks-rtl``     RTL of commit 14ee8bb                                 33
===========================================  ====================================================  ========

Within ``checks-placed`` the scan flush took 188 s, the netlist reset check
29 s, the netlist latency run 167 s (most of it the Verilator build) and the
implementation report 267 s. In the first ``checks-rtl`` run the reset check
took 20 s and the latency run 28 s. The second run reused most of the
Verilator build.

8.2 Figures
-----------

The results of these runs are given below. Both ``checks-rtl`` runs gave the
same figures.

=============================  ======  ==================================================================
Check                          Pass    Result
=============================  ======  ==================================================================
scan flush, placed netlist     yes     16 of 16 chains with no mismatch and no unknown. Chains 0 to 14
                                       hold 1581 or 1582 flops on ``clk`` and chain 15 holds 97 on
                                       ``clk_axi``, with the parity of their lengths.
reset, RTL                     no      28 of 33 outputs known. ``dma0_rsp_valid`` to ``dma3_rsp_valid``
                                       are unknown from cycle 6 and ``ats_req_valid`` from cycle 10.
reset, placed netlist          no      25 of 33 outputs known. Every DMA, ATS and AXI output is known.
                                       ``scan_out`` of chains 0, 1, 2, 8 and 11 to 14 is unknown in
                                       every cycle.
hit latency, RTL               yes     7 clocks on banks 0 to 7, maximum 7
hit latency, placed netlist    yes     7 clocks on banks 0 to 7, maximum 7
utilization, placed            yes     51.7%
SLVT share, placed             yes     0.0% of 111,494 logic cells (28,815 LVT, 82,679 RVT)
clock trees, placed            no      No tree is built. At the slow corner the latest ``clk`` pin is at
                                       67.9 ns and the slew on the unbuffered net reaches 158 ns, so
                                       every skew and insertion target is missed.
=============================  ======  ==================================================================

8.3 Findings
------------

The reset check fails on the RTL because of two registers that are left out
of reset. In ``iotlb_tracker.sv`` the reset branch clears ``check_valid`` and
``commit_valid`` but not ``verify_valid``, so ``commit_valid`` is unknown in
the first clock after reset. The index ``commit_entry`` is not reset either,
so ``wait_issue[commit_entry]`` and then ``do_issue`` are unknown, and the ATS
request count never becomes known again. In ``iotlb_miss_queue.sv`` the
replay valid vector is formed as ``PORTS'(r1_valid) << r1_port``. A shift by
the unreset ``r1_port`` is unknown even while ``r1_valid`` is low, and it
reaches every ``dmaP_rsp_valid`` through the output queue. In the gates both
terms are masked by the known zero, so the netlist outputs are known.
Resetting ``verify_valid`` and forming the replay vector by a decoder gated
with ``r1_valid`` would clear both.

The reset check fails on the netlist at ``scan_out``. Each chain ends on the
flop that the stitch places last, and chains 0, 1, 2, 8 and 11 to 14 end on
data registers without reset (chain 0 on
``g_bank[0].bank.g_modify[1].entry_vpn[21]``). The other chains end on
registers that are reset or loaded during initialization. Ending each chain on
a reset register, or gating ``scan_out`` with ``scan_en``, would clear it.

The RTL was changed after these findings: ``verify_valid`` is reset, the
replay valid vector is selected by ``r1_valid`` before the shift, and the
commit check uses the one-hot commit mask. One more unknown then remained in
the ``read_slang`` form. The allocation decision was taken under the
configuration row, which is unknown until its first read after reset, and
the multiplexer that ``read_slang`` builds from the if-chain passes that
unknown. The decision is now cleared while ``m2_valid`` is low. With these
changes ``make -f scripts/checks.mk checks-rtl`` passes both checks on the
RTL (33 of 33 outputs known). The scan stitch now ends every chain on a
register with a synchronous reset.

``make -f scripts/checks.mk checks-placed`` was then run on the placed
database of run place-05 (RTL 106e6fc, CI on a clean clone) with
``CHECKS_DEV=build/checks_p05``. The flush passed on all 16 chains (chains 0
to 14 of 1,674 or 1,675 flops on ``clk``, chain 15 of 97 on ``clk_axi``), the
reset check found all 33 control outputs known in every cycle, and the
latency run gave 7 clocks on every bank. The implementation report failed on
the clock figures, because that database has no clock tree.

The implementation figures of the placed database show only that the script
runs, since there is no clock tree. To try the tree figures and the
simulations on a real tree, a clock tree was built on the placed database
with the default ``clock_tree_synthesis`` in ``build/checks_dev/``, outside
the flow. On its netlist the flush passed on all 16 chains, the latency run
gave 7 clocks on every bank, and the reset check gave the same 8 unknown
``scan_out`` bits. Its report traced 35,906 clock tree pins, 23,742 ``clk``
and 97 ``clk_axi`` sinks, and a ``clk_axi`` insertion of 103 to 108 ps at the
slow corner. That tree is not the project's, and its figures are not results.

9 Not covered
=============

The following is not checked, or only in part.

* The scripts have not run on a final netlist or database, which do not
  exist yet. No SPEF has been read, and every clock figure above rests on
  placement parasitics.
* The flush checks shifting only. Capture through the functional logic is
  not simulated, and no pattern set or fault coverage is made. The netlists
  run hold SDFH flops only, and a chain with falling-edge flops has not been
  simulated.
* The reset check drives idle inputs only. Resets in mid-traffic and each
  reset alone are covered by the testbench (``+test=resets``).
* The RTL is simulated in the form that ``read_slang`` elaborates, not as
  written.
* A clock-path slew limit for one edge is held against the larger slew of
  both edges, which is stricter than the SDC.
* The utilization band is that of the placed design, and clock tree and hold
  buffers of the final database count against it.
* Insertion and skew are judged in ``func`` only. In ``shift`` the timer gave
  no clock arrival at 17,676 ``clk`` register pins of the development tree,
  and ``check_setup`` reports 22,107 unconstrained endpoints on the placed
  database in that mode, 17,668 of them SI pins. The shift constraints are
  timed by the sign-off command.

10 Results on the final netlist of signoff-01
=============================================

``make signoff`` ran the checks on the final netlist and database of run
signoff-01 (``runs/signoff-01.rst`` section 6). The scan flush passed on all
16 chains and the hit latency was 7 clocks on every bank. The four-state
reset check failed: ``scan_out[0]`` stayed unknown, because the restitched
chain 0 ends on a register that Yosys named for a synchronous clear whose
source is a data condition, not the reset; the end rule must trace the
clear to the synchronized reset. The implementation report passed
utilization (53.3%) and the SLVT share (3.3%) and missed its clock skew and
insertion targets on placement estimates, since the layout has no signal
wires to extract. Each miss stands in ``signoff/pending``.
