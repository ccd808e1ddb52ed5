# johnstone-iotlb

johnstone_iotlb is the per-tenant IOTLB and translation governor of a SmartNIC.
It sits between the host-interface controller and four DMA engines, translates
the 48-bit I/O virtual address of every DMA request into a 52-bit physical
address, and fetches missing translations from the host over ATS. Eight
translation banks (256 sets by two ways each) lie around a request crossbar and
a return crossbar. A pending-translation tracker merges misses, a 128-entry
miss queue parks them per stream and replays them in order, and a governor
holds every function to its outstanding-request cap, its token rate and its
tenant class. The block is one flat level in ASAP7 with 19 SRAM macros, timed
at 1.125 GHz (889 ps).

![Routed layout](doc/images/routed.png)

The picture shows the routed layout of run signoff-07 (`runs/signoff-07.rst`),
drawn by `flow/routed_picture.py` from its final DEF: the 16 bank macros
along the north edge, the miss-queue register files and the governor SRAM
at the centre (blue), the standard-cell area (green), the clock trunk and
H-tree across the middle on M5 to M7 (dark red), the tap trees that leave
them (orange), and the signal wires on M5 to M7 (grey).

## Status

The RTL on main mends eleven faults at the DMA, ATS and register ports, each
of which broke a rule of the interface specification on legal input (design
review R34 to R44):

- an ATS request counted as sent when it entered the request queue, before
  its transfer on `ats_req` (R34);
- deferred miss-queue heads were skipped by the retry pointer, so one stalled
  port could stop the others (R35);
- paused or slow functions, or two stalled ports, could hold every tracker
  entry (R36);
- non-posted hits waited behind posted results held for order (R37);
- a register access got no clock of the configuration SRAM while the ports
  missed at full rate (R38);
- a stalled port's waiters merged onto other ports' entries stopped those
  ports (R39);
- an entry whose tokens a row write took away, or that had to request again
  after an invalidation, kept its entry without a token (R40);
- a function sent at about half its configured rate (R41);
- two ports reached only three quarters of the tracker (R42);
- a port's starved mark outlived the miss that set it, so two ports then
  reached a quarter of the tracker for up to 2,048 clocks (R43);
- a register read that arrived after a held `FUNC_CFG` write waited for
  `ats_req_ready` (R44).

None of these mends is in a finished layout. The RTL of R44 (e7c7732) is
being laid out in run signoff-12 (`runs/signoff-12.rst`), whose flow
inputs are those of 619decf, and which has reached detailed routing, not
sign-off. The last
finished layout is that of release 1.0 (run signoff-07 at 73991e7), whose
RTL has the faults of R34 to R37, and every implementation figure in the
second table below is of it. Main is not signed off: `make signoff` has not
completed on its RTL. Its state is as follows.

| Item | Result | Run |
|---|---|---|
| Bench, 12 runs with `+test=faults` | pass, 16 of 16 items (design rules and 12 runs) | mutcov9 (`signoff run --only design,bench,coverage,mutants` at cb305ce) |
| Sustained hits | 3,265 per 1,000 clocks (at least 3,000) | mutcov9 |
| Hit latency, RTL | 7 clocks on banks 0 to 7 | mutcov9 |
| Coverage | pass (at least 90%) | mutcov9 |
| Mutants | pass: 27 of 30 caught over all modules (26 needed) and 17 of 20 in control logic (14 needed) | mutcov9 |
| Cells after synthesis | 128,049 | signoff-12 |
| Starting utilization | miss: 49.5% against 47%, listed in `signoff/pending` | signoff-12 |
| Setup at SS after placement (ideal clocks) | 0.0 ps, hold +11.7 ps, utilization 53.6% | signoff-12 |
| Macro clocks | the configuration SRAM's clock one net up its leaf chain (`macro_clocks` stage), the other 18 macros on their leaves | signoff-12 |
| Setup at SS after the tree and its repair | -35.9 ps (TNS -1,564.3 ps), hold +3.9 ps at FF | signoff-12 |
| Global route and its repair | no overflow; setup -6.8 ps at SS, hold +7.8 ps | signoff-12 |
| Detailed routing | every net routed, 0 violations after 8 rounds, 0 antenna violations (7,133 s) | signoff-12 |
| Extracted routed wires, before the ECO rounds | setup -58.9 ps at SS (miss queue), hold +1.3 ps at FF, 837 pins over their slew limit with scan_en free (worst 476.5 ps of 320 ps, scan enables of clock gate copies); not yet traced or repaired | signoff-12 |
| ECO rounds, finish, GDS, sign-off, project's own netlist checks (hit latency on the routed netlist among them), views | not run to an end on any RTL with these mends | signoff-12 |

The cases of R38 to R44 were run at 16 and 48 tracker entries in Verilator
builds of the bench outside the sign-off command (verification section 6).
The clock insertion and skew targets of the implementation report stay
misses of release 1.0's layout in `signoff/pending`, and the CI step
`floorplan_check` reports the starting utilization as open, because that
miss stands there with its figure. No ECO or metal-change script of an
earlier layout became unneeded, since every ECO stage is a flow stage that
runs on any layout.

## Targets and measured results

The figures below are those of release 1.0 (run signoff-07 at 73991e7),
whose RTL predates the mends above. Each figure names the run that produced
it; runs are recorded in `runs/`.
SO marks sign-off's own figure and FI that of `finish`, which equals
sign-off's on the same extraction. Timing figures rest on the macros'
typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, func | 889 ps, slack >= 0 | +6.4 ps, no failing endpoint of 110,021 timed | signoff-07 (SO, extracted, 5% OCV) |
| Setup at TT and FF, func | slack >= 0 | +132.0 ps TT, +185.0 ps FF | signoff-07 (SO) |
| Hold at SS, TT and FF, func and shift | slack >= 0 | +24.2 ps SS, +12.8 ps TT, +3.0 ps FF | signoff-07 (SO) |
| Shift at 100 MHz | slack >= 0 | setup +360.2 ps at SS, hold as in func | signoff-07 (SO) |
| Clock insertion and skew | 300 ps and 30 ps (implementation report) | miss: clk pins at 391.7 to 441.9 ps at SS (setup skew 65.5 ps, hold skew 62.1 ps) and 268.9 to 308.0 ps at FF (43.0 and 44.6 ps); clk_axi hold skew 34.9 ps at SS | signoff-07, `make checks-netlist` |
| Port-register skew | within 44.45 ps of the mean | pass, worst 23.2 ps at SS, 19.4 ps at TT, 19.7 ps at FF | signoff-07 (SO clocks) |
| Clock pin slew | at most 60 ps at TT | pass, worst 57.68 ps, 0 of 25,221 pins over | signoff-07 (SO clocks) |
| clk_axi against clk (R11) | within 30 ps | clk_axi mean 6.8 ps before clk at SS, 7.0 ps at FF | signoff-07 (SO clock arrivals) |
| Slew, capacitance | within Liberty and SDC limits | pass at every corner and mode; worst slew 313.9 ps of 320 ps at SS, worst load 16.68 fF of 23.04 fF at FF | signoff-07 (SO electrical) |
| Port buffers | a buffer or pad at every digital port | pass, 0 ports without | signoff-07 (SO electrical) |
| Hit latency, RTL | at most 7 clocks, every bank | 7 on banks 0 to 7 | signoff-07, `make checks-rtl` |
| Hit latency, routed netlist | at most 7 clocks, every bank | 7 on banks 0 to 7 on `build/flow/final.v` | signoff-07, `make checks-netlist` |
| Sustained hits | at least 3 a clock | 3,259 per 1,000 clocks | signoff-07 (SO bench) |
| Cells | about 115,000 (specification section 10.4) | 116,677 standard cells after synthesis (sign-off's `synth_cells`; the Yosys statistics count 116,696 with the 19 macros); 124,953 placed, fill and taps aside | signoff-07 (SO) |
| Outline | at most 75,000 um2, 4:1 | 547.56 x 136.89 um, 74,955 um2 | signoff-07 (SO goals) |
| Utilization | 47% at the start | 52.7% final, fill aside | signoff-07 (SO) |
| SLVT share | at most 25% of cells | 5.1% of logic cells | signoff-07, implementation report |
| Routing layers | M1 to M7, M8 and M9 for power | M2 to M7 signals, 0 violations, no net above M7 | signoff-07 (SO routing) |
| Power | from the workload | 162.3 mW at TT, 124.1 mW of it in the macros (at their stated power) | signoff-07 (SO power) |
| Static IR drop | within 3% per rail | 2.09% on VDD (14.6 mV), 2.14% on VSS (15.0 mV), both at `governor.config_sram` | signoff-07 (SO ir) |
| DRC | no class beyond a stock block's | pass | signoff-07 (SO) |
| LVS | no error | pass (metal traced to the cells' pins; the kit has no LVS deck) | signoff-07 (SO) |
| Equivalence | final netlist equal to synthesized | proved for 453 outputs and 25,221 registers, with scan_en = 0 | signoff-07 (SO) |
| Gate-level bench | passes on both netlists | passes, 11 tests from four initial states | signoff-07 (SO gatesim) |
| Coverage | 90% lines and branches | 98.1% lines, 98.1% branches | signoff-07 (SO) |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | signoff-07 (SO) |
| Unknown outputs after reset | none | none on the RTL and on the routed netlist | signoff-07, `make checks-rtl`, `make checks-netlist` |
| Scan shift | every chain shifts | 16 of 16 chains flush on the routed netlist | signoff-07, `make checks-netlist` |
| Hand-off views | built by `make views`, model matches the flat block | all built, the outline and pins DEF too; the model comparison passes all 7,848 port checks at SS and at FF | signoff-07, `make -f flow/Makefile views` |
| Protocol models | no error, under 5 minutes each | pass: 4.49 M states in 71 s, 73,841 in 13 s | make model |

## Release 1.1 (deferred)

Release 1.1 was to redesign the clock tree toward the implementation
report's targets. Three trees were judged at the tree stage on release
1.0's placed database (runs cts-05, cts-06 and cts-07, implementation
section 10.1.4), and the flow on main builds the chosen one: the trunk and
H-tree of release 1.0 with one buffered level fewer, leaves trimmed once
more after the last slew sizing, and clock drivers sized to 55 ps at SS and
FF on the extracted wires. Its closure run signoff-08 (`make signoff` at
1bfe246, `runs/signoff-08.rst`) was stopped in detailed routing when the
release was deferred behind the RTL mends. Its last figures, setup +19.7 ps
and hold +8.0 ps at SS on the global route, are of release 1.0's RTL. The
300 ps insertion target lies below the floor of any tree from the west pin
at the 48 ps slew target that routing needs, about 325 ps at SS
(implementation section 10.1.1), and stays a listed miss.

## Release 1.0

Release 1.0 is the routed layout of run signoff-07 at commit 73991e7
(`runs/signoff-07.rst`, build under `/var/cache/johnstone-iotlb/run04` on
the build machine). `make signoff` at that commit kept every stage by its
content stamp, and both its recorded sign-off and the release run
(`signoff run signoff/johnstone_iotlb.toml --release`, 7,139 s) ended with
SIGNOFF PASS. The sign-off command refuses `--release` together with
`--record`, so the release run compares its figures with the record that
the commit holds, and all 25 were within 2%. Every target stands beside
its figure in the table above, each from signoff-07.

Closed in this release: setup and hold at every corner and mode, slew and
capacitance, the port-register skew and clock pin slew, port buffers,
static IR drop, DRC, LVS, routing, equivalence, the benches on both
netlists, coverage and mutants, and the project's own checks of reset,
scan flush and hit latency on the routed netlist.

Release 1.0 has the four faults of design review R34 to R37, which main's
RTL mends, and `make signoff` at a later commit rebuilds the mended RTL, not
this layout. The specification signs a design off when sign-off passes and
the project's own scripts pass, and `make signoff` at 73991e7 exited
non-zero for the tree targets below, so release 1.0 is not signed off in
full. Its last ECO stage, `eco_fix` (implementation section 10.4), mends
slew and hold by explicit edits judged on the extraction, and is a stage of
`make signoff` that runs on any layout.

Open in this release: the implementation report's tree targets (300 ps of
insertion, 30 ps of skew), which the tree's topology cannot reach
(`signoff/pending`, implementation section 10.1.1). `make views` built
every hand-off view on this layout, and its model comparison passes all
7,848 port checks at SS and at FF. `doc/releases.rst` and the integration
datasheet (`doc/integration.rst`) give the figures that chip integration
needs.

## Pre-release 0.9

Pre-release 0.9 is the routed layout of run signoff-02 (RTL 5be6880, flow
commits in `runs/signoff-02.rst`). It is not signed off and is not a
release: sign-off finds setup, hold and slew misses, and every item of
`signoff/pending` is open (setup and hold, slew, IR drop, the clock tree's
insertion and skew, and the views' timing model). The release run
(`signoff run signoff/johnstone_iotlb.toml --release`) on the same build did
not complete: its log ends at 2,137 s, after 22 of its 34 checks, when the
session that ran it stopped. Release 1.0 follows the closure of those items.
`make signoff` rebuilds the layout from a clean checkout, and `make views`
builds the hand-off views (GDS, LEF, Liberty at SS and FF, SPEF, netlists,
SDC per mode) into `build/flow/views`. `doc/releases.rst` gives the figures
against the targets.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file, and the macro wrappers |
| `tb/` | self-checking testbench and simulation models of the four macros |
| `model/` | Python reference model and case generator; Murphi protocol models in `model/murphi/` |
| `tests/cases/` | directed cases written by `model/make_cases.py` |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | synthesis, floorplan, scan, power grid, placement, clock tree, routing, finishing and view scripts, and the floorplan check |
| `scripts/` | the project's own checks: scan flush, four-state reset, hit latency and the implementation report |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, microarchitecture, verification, implementation, review table and integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the tools installed on its build machine: Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3, GNU make, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which judges every result.
Only its SIGNOFF PASS counts as signed off. `make model` also needs the Debian
package `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: everything below that CI runs, with a tally line at the end |
| `make lint` | Verilator lint of the RTL, stopping on every warning but unused bits |
| `make bench` | `signoff run --only lock,design,bench`: design rules and all bench runs on the RTL |
| `make mutants` | the sign-off mutant check |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/flow/` |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check` | the placed design against the floorplan and scan targets |
| `make model` | both Murphi models (outside CI, about 90 s) |
| `make checks-rtl` | the four-state reset check and the hit latency report on the RTL |
| `make signoff` | clock tree, routing, repair on extracted wires, GDS, `signoff run --record`, the project's own checks, then the views (outside CI, hours); with `RELEASE=1` sign-off applies the release bars and compares its figures with the committed record instead of writing one |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make views` | hand-off views from the final routed database, with the timing model compared against the flat block, and the outline and pins DEF |
| `make outline-def-bad` | the outline DEF writer on a pin section that misses a pin (must fail) |
| `make eco-route-bad` | the ECO routing stage on a 14-cell routed chain: clean, with a short (must fail), and with the short and one rip-up round |
| `make equiv-miss-queue` | the proof that the miss-queue change of b7fb303 keeps every output and next state, with controls that must fail |
| `make -f flow/Makefile picture` | the routed layout picture (`build/flow/reports/routed.png`) |
| `make -f flow/Makefile eco_route3` | timing and electrical repair on the extracted wires of the routed database, then detailed routing of the changed nets (`route_eco.odb`), in three rounds, each on the extraction of the round before (`route_eco3.odb`) |
| `make -f flow/Makefile eco_route_fix` | slew and hold mended by explicit edits judged on the extraction of `route_eco3.odb` (`flow/eco_fix.tcl`), then detailed routing of the changed nets (`route_eco_fix.odb`, which `finish` reads) |

The test command is `make ci` (run by `.ci/run`). The simulations run beside
the implementation on the cores that placement leaves free, and the three
steps that read the placed database run side by side once it is built. CI
places without the timing-driven round of global placement, which `make place`
and `make signoff` keep, so the database that CI places is not that of a
release. On a clean clone of 30f9496 with 8 threads for placement and 7 for
the simulations it took 32 minutes, 29 of them in placement, and ended with
`ci: 8 passed, 0 failed` (run ci-01). A rehearsal of `.ci/run` with an empty
`HOME` on a clean clone of 0c7b419 took 24 minutes and ended the same way. A run of `make ci` on a clean clone of 5180590
ended `ci: 8 passed, 0 failed` in about 27 minutes,
on a machine shared with two sign-off runs (placement 1,495 s). A rehearsal
of `.ci/run` with an empty `HOME` and `NUM_THREADS = 8` on a clean clone of
d1acae0 ended `ci: 9 passed, 0 failed` in 21 minutes on an otherwise idle
machine (placement 1,133 s). The same rehearsal on a clean clone of
dea6d56, whose CI inputs are those of this commit, ended `ci: 10 passed, 0
failed` in 25 minutes. On the mended RTL, a rehearsal of `.ci/run` with an
empty `HOME` on a clean clone of 5f6630f passed lint and `make bench` and
stopped in its place step, where repair_design could not buffer a net in
front of a marked output buffer (RSZ-3006). With that fixed (344cc22), the
place step on the same clone ended with `place: done`, and `early`,
`floorplan-check` (starting utilization reported open) and the spoiled
databases of `.ci/expect_fail.sh` then gave the required verdicts. On a
clean clone of 56a4dd4, with an empty `HOME`, `make mutants` (mutants open,
587 s), `make coverage`, `make outline-def-bad` and `make eco-route-bad`
exited 0. A rehearsal of `.ci/run` with an empty `HOME` on a clean clone of cb305ce, whose CI inputs are those of the landing commit, ended `ci: 10 passed, 0 failed` in 29 minutes (placement 1,543 s, mutants 543 s). The last line of its output counts the
passed and failed steps. Above it, each step's log is printed in step order
with its wall time and processor time.
