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

![Placed layout](doc/images/placed.png)

The picture shows run place-05 (runs/place-05.rst) after detailed placement:
the 16 bank macros along the north edge, the miss-queue register files and the
governor SRAM at the centre, and the DMA ports along the south edge.

## Status

The design is not signed off. The RTL is frozen at 5be6880
(doc/verification.rst section 9). Every flow stage has run on the design,
and `make signoff` has run once from a clean clone with an empty build, to a
GDS and a whole sign-off run (run signoff-01, `runs/signoff-01.rst`), with
verdict `SIGNOFF FAIL`. Faults found on the way were fixed by commits that
the run then went on with in the same clone, each stage kept by content
stamp; section 1 of the record names the commit of every stage. The GDS has no signal wires: the detailed router's first
round needs the machine's whole 47 GB (round 0 took 42 minutes on 4 threads
and left 50,657 violations), so `DRT_ROUNDS = -1` leaves detailed routing out
until it fits, and every check that needs extracted parasitics (timing,
power, IR) or wires (routing, LVS) stays open. The bench on both netlists,
equivalence, the RTL comparison, placement, macros, grid, antennas and DRC
pass, and so do the project's scan flush and hit latency checks on the
final netlist. Open items are listed in `signoff/pending`.

## Targets and measured results

Each figure names the run that produced it. Runs are recorded in `runs/`.
Timing figures rest on the macros' typical-only views and are estimates.
Sign-off's own timing checks have not run on this design, since the final
layout has no signal wires.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, func | 889 ps, slack >= 0 | -22.1 ps after repair at global-route parasitics; -50.3 ps after the tree, placement estimates; sign-off not run (no wires) | signoff-01 |
| Setup at FF | slack >= 0 | +26.0 ps after the tree, placement estimates | signoff-01 (cts stage) |
| Hold at SS and FF | slack >= 0 | -6.1 ps after repair at global-route parasitics; +5.1 ps SS and +1.5 ps FF after the tree | signoff-01 |
| Port budgets | DMA 311 ps, ATS 445 ps, AXI 890 ps | 13 port registers beyond the 44.5 ps skew limit at SS (worst 63.3 ps early) after the tree; sign-off's clocks check not run | signoff-01 (cts stage) |
| Clock insertion and skew | clk_axi to clk's insertion (R11) | clk 587 ps at SS, 373 ps at FF, skew 126 and 72 ps; clk_axi 622 and 345 ps | signoff-01 (cts stage) |
| Hit latency, RTL | at most 7 clocks, every bank | 7 on banks 0 to 7 | signoff-01 (bench), `make checks-rtl` |
| Hit latency, netlist | at most 7 clocks, every bank | 7 on banks 0 to 7 on the final netlist | signoff-01, `make checks-netlist` |
| Sustained hits | at least 3 a clock | 3259 per 1000 clocks | signoff-01 (bench) |
| Cells | about 50,000 (estimate) | 115,133 after synthesis; 127,083 placed, fill and taps aside | signoff-01 |
| Utilization | 47% at the start | 53.0% final, fill aside | signoff-01 |
| Outline | 4:1 | 547.6 x 136.9 um, 4.000:1 | signoff-01 |
| SLVT share | at most 25% of cells | 3.3% of logic cells in the final database | signoff-01, implementation report |
| Routing layers | M1 to M7, M8 and M9 for power | global routing on M2 to M7 without overflow; no signal wires in the final layout | signoff-01 |
| Static IR drop | within 3% per rail | not run: sign-off's power run needs extracted parasitics | signoff-01 |
| DRC | no error | no violation in 154 of 770 windows of a layout without signal wires | signoff-01 |
| LVS | no error | 129,297 of 129,419 nets open (no signal wires) | signoff-01 |
| Equivalence | final netlist equal to synthesized | proved, with scan_en = 0 | signoff-01 |
| Gate-level bench | passes on both netlists | passes | signoff-01 |
| Coverage | 90% lines and branches | 98.1% lines, 98.1% branches | signoff-01 |
| Mutants | 26 of 30, 14 of 20 | 25 of 30 (open, see `signoff/pending`), 16 of 20 | signoff-01 |
| Unknown outputs after reset | none | none on the RTL; on the final netlist `scan_out[0]` stays unknown (the restitched chain 0 ends on a register cleared by data, not by reset) | signoff-01, `make checks-rtl`, `make checks-netlist` |
| Scan shift | every chain shifts | 16 of 16 chains flush on the final netlist | signoff-01, `make checks-netlist` |
| Protocol models | no error, under 5 minutes each | pass: 4.49 M states in 71 s, 73,841 in 13 s | make model |

The layout picture above is of place-05, after detailed placement: the
final layout has no signal wires to show.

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
| `make signoff` | clock tree, routing, GDS, `signoff run --record`, the project's own checks, then the views (outside CI, hours) |
| `make cases` | regenerates `tests/cases/` from the reference model |

The test command is `make ci` (run by `.ci/run`). The simulations run beside
the implementation on the cores that placement leaves free, and the three
steps that read the placed database run side by side once it is built. CI
places without the timing-driven round of global placement, which `make place`
and `make signoff` keep, so the database that CI places is not that of a
release. On a clean clone of 30f9496 with 8 threads for placement and 7 for
the simulations it took 32 minutes, 29 of them in placement, and ended with
`ci: 8 passed, 0 failed` (run ci-01). The last line of its output counts the
passed and failed steps. Above it, each step's log is printed in step order
with its wall time and processor time.
