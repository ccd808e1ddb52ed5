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

The picture shows the routed layout of run signoff-03 (`runs/signoff-03.rst`),
drawn by `flow/routed_picture.py` from its final DEF: the 16 bank macros
along the north edge, the miss-queue register files and the governor SRAM
at the centre (blue), the standard-cell area (green), the clock trunk and
H-tree across the middle on M5 to M7 (dark red), the tap trees that leave
them (orange), and the signal wires on M5 to M7 (grey).

## Status

The design is not signed off. Run signoff-06 (`runs/signoff-06.rst`) is
the layout of signoff-05 with its ECO run again in two rounds, each on the
extraction of the round before, and without pin swaps. Its sign-off ended
with SIGNOFF FAIL: the clocks class passed every item and failed only on a
pending row that it no longer needed (removed since), and two classes are
open, both within a picosecond or a few of their limits:

- setup at SS misses by 0.6 ps on one endpoint and FF hold by 0.2 ps at an
  SRAM data input (`signoff/pending`);
- five scan enable pins of split clock gates read up to 332.3 ps against
  a 320 ps slew limit, on a net that the first round's slew repair made.

Every clock pin is within 60 ps at TT (worst 57.68 ps), the port registers
lie within 23.2 ps of the mean at SS, and every port has its buffer.
DRC, LVS, routing, equivalence, the benches and IR drop pass. A third ECO
round is on main for the setup miss. The hold miss and the slews need the
ECO's hold and slew repair to judge on the extraction (section 7 of the
run record).

Run signoff-05 (`runs/signoff-05.rst`) mended the tree (skew 53.2 ps at
SS, against 106.5 ps) and reached `finish` with setup -36.8 ps at SS, all
of it on nets that its single ECO round had judged on the estimate.

Run signoff-04 (`runs/signoff-04.rst`) reached `finish` with setup -40.4 ps
at SS, FF hold -19.1 ps and the port registers of `g_port[2]` at +48.7 ps,
all traced to the tree's skew (106.5 ps), and its ECO's estimate was 44 ps
optimistic (`runs/eco-04.rst`).

The last complete sign-off is that of signoff-03 (`runs/signoff-03.rst`),
which ended open on three classes:

* **slack:** setup missed by 62.9 ps at SS on 5 endpoints, all in the miss
  queue's cone from `chosen_port` to `chosen_ready_seen` and `chosen`,
  which b7fb303 removes. Hold passed at every corner.
* **electrical:** 362 ports met logic with no buffer. The place stage now
  gives every switching port a BUFx4f at its pin (981 in signoff-04).
* **clocks:** 3 of 25,221 clock pins read over 60 ps at TT (worst 81.4 ps),
  on two split clock gates whose nets detoured (78 um routed against 42 um
  of Steiner length). Drivers of two or three loads are now held to 40 ps
  in the tree, and the ECO stage sizes every clock driver whose loads read
  over 75 ps at SS on the extracted wires.

Static IR drop, DRC, LVS, the SDC checks, equivalence, the bench on both
netlists, coverage, mutants, crossings, the grid and the power run passed
in signoff-03. The project's own checks passed on its routed netlist (scan
flush of 16 chains, reset, hit latency of 7 clocks on every bank), while
the implementation report misses its tree targets (skew 67.2 ps and latest
pin 439.2 ps at SS against 30 and 300 ps, clock pin slew 111.1 ps at SS).
The views' model comparison, which failed 6 checks at SS and 7 at FF on
signoff-03, passes all 7,836 checks at each corner on the same database
with the model writer's midpoint index and slew fit (implementation section
10.7.1). The ECO's router now runs each rip-up round in a session of its
own, and `make eco-route-bad` shows it failing on a drawn short and clearing
the short in a second session.

Every open item stands in `signoff/pending` with its figure and cause.

## Targets and measured results

Each figure names the run that produced it; runs are recorded in `runs/`.
SO marks sign-off's own figure and FI that of `finish`, which equals
sign-off's on the same extraction. Timing figures rest on the macros'
typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, func | 889 ps, slack >= 0 | -0.6 ps, 1 of 54,604 endpoints | signoff-06 (SO, extracted, 5% OCV) |
| Setup at FF | slack >= 0 | +185.0 ps | signoff-06 (SO) |
| Hold at SS, TT and FF | slack >= 0 | +24.2 ps SS, +12.8 ps TT, -0.2 ps FF (one SRAM data input) | signoff-06 (SO) |
| Clock insertion and skew | 300 ps and 30 ps (implementation report) | latest clk pin 441.9 ps, setup skew 65.5 ps at SS; 308.0 and 43.0 ps at FF | signoff-06, `make checks-netlist` |
| Port-register skew | within 44.45 ps of the mean at SS | pass, worst 23.2 ps at SS, 19.7 ps at FF | signoff-06 (SO clocks) |
| Clock pin slew | at most 60 ps at TT | pass, worst 57.68 ps, 0 of 25,221 pins over | signoff-06 (SO clocks) |
| clk_axi against clk (R11) | within 30 ps | +8.5 ps at SS, +6.5 ps at FF | signoff-03, implementation report |
| Slew, capacitance | within Liberty and SDC limits | capacitance passes; 5 scan enable pins over the 320 ps slew limit at SS and FF (4 at TT), worst 332.3 ps | signoff-06 (SO electrical) |
| Port buffers | a buffer or pad at every digital port | pass, 0 ports without | signoff-06 (SO electrical) |
| Hit latency, RTL | at most 7 clocks, every bank | 7 on banks 0 to 7 | signoff-03, `make checks-rtl` |
| Hit latency, routed netlist | at most 7 clocks, every bank | 7 on banks 0 to 7 on `build/flow/final.v` | signoff-06, `make checks-netlist` |
| Sustained hits | at least 3 a clock | 3,259 per 1,000 clocks | signoff-03 (bench) |
| Cells | about 115,000 (specification section 10.4) | 114,776 after synthesis; 124,834 placed, fill and taps aside | signoff-03 |
| Outline | at most 75,000 um2, 4:1 | 547.56 x 136.89 um, 74,956 um2 | signoff-03 |
| Utilization | 47% at the start | 52.8% final, fill aside | signoff-03, implementation report |
| SLVT share | at most 25% of cells | 5.0% of logic cells | signoff-03, implementation report |
| Routing layers | M1 to M7, M8 and M9 for power | M2 to M7 signals; 0 violations after 6 rounds, and after the ECO's 5; sign-off's routing check passes | signoff-03 (routing check: branch without ECO) |
| Power | from the workload | 160 mW in sign-off's drop run (macros at their stated power) | signoff-03 without ECO (SO ir) |
| Static IR drop | within 3% per rail | 2.08% on VDD (14.5 mV), 2.14% on VSS (15.0 mV), both at `governor.config_sram` | signoff-03 without ECO (SO) |
| DRC | no class beyond a stock block's | pass | signoff-03 (SO) |
| LVS | no error | pass (metal traced to the cells' pins; the kit has no LVS deck) | signoff-03 (SO) |
| Equivalence | final netlist equal to synthesized | proved, with scan_en = 0 | signoff-03 (SO) |
| Gate-level bench | passes on both netlists | passes | signoff-03 (SO) |
| Coverage | 90% lines and branches | pass | signoff-03 (SO) |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | signoff-03 (SO) |
| Unknown outputs after reset | none | none on the RTL and on the routed netlist | signoff-06, `make checks-rtl`, `make checks-netlist` |
| Scan shift | every chain shifts | 16 of 16 chains flush on the routed netlist | signoff-03, `make checks-netlist` |
| Hand-off views | built by `make views`, model matches the flat block | all built; the comparison failed 6 checks at SS and 7 at FF, and with the writer's midpoint index and slew fit it passes all 7,836 at each corner on the same database | signoff-03, `make -f flow/Makefile views`; the fix on views rebuilt by hand |
| Protocol models | no error, under 5 minutes each | pass: 4.49 M states in 71 s, 73,841 in 13 s | make model |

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
| `make signoff` | clock tree, routing, repair on extracted wires, GDS, `signoff run --record`, the project's own checks, then the views (outside CI, hours) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make views` | hand-off views from the final routed database, with the timing model compared against the flat block |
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
d1acae0, whose CI inputs are those of this commit, ended `ci: 9 passed, 0
failed` in 21 minutes on an otherwise idle machine (placement 1,133 s). The last line of its output counts the
passed and failed steps. Above it, each step's log is printed in step order
with its wall time and processor time.
