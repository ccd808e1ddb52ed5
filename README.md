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

The design is not signed off. The RTL, testbench, protocol models and the
flow through placement exist, and placement meets the core clock at the slow
corner with ideal clocks. The first clock tree (run cts-01) left setup at
-231 ps on clock-gate enables and needed 18,605 hold buffers, and global
routing of that database did not converge. No routed database, GDS or full
sign-off run exists yet. Open items are listed in `signoff/pending`.

## Targets and measured results

Each figure names the run that produced it. Runs are recorded in `runs/`.
Timing figures rest on the macros' typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, func | 889 ps, slack >= 0 | WNS +0.2 ps, TNS 0 after placement, ideal clocks; no routed database yet | place-05 |
| Hold at SS and FF | slack >= 0 | -2.4 ps at SS after placement, ideal clocks; FF not run | place-05 |
| Port budgets | DMA 311 ps, ATS 445 ps, AXI 890 ps | in the SDC from the mean clock arrival; `sdc` passes in `signoff --early`, slack at the ports not judged yet | place-02 |
| Hit latency, RTL | at most 7 clocks, every bank | 7 on banks 0 to 7 | make bench and `scripts/hit_latency.py`, commit 571870d and later |
| Hit latency, netlist | at most 7 clocks, every bank | 7 on banks 0 to 7 on the placed netlist; final netlist not run | place-05, `make -f scripts/checks.mk checks-placed` |
| Sustained hits | at least 3 a clock | 3259 per 1000 clocks | make bench, commit 571870d and later |
| Cells | about 50,000 (estimate) | 115,152 after synthesis, `TRACKER_ENTRIES` = 16 | place-05 |
| Utilization | 47% at the start | 46.8% after synthesis, 51.0% placed | place-05 |
| Outline | 4:1 | 547.6 x 136.9 um, 4.000:1 | place-05 |
| SLVT share | at most 25% of cells | 0.7% (872 cells) | place-05 |
| Routing layers | M1 to M7, M8 and M9 for power | grid on M1 to M9; no signal routing yet | place-05 |
| Static IR drop | within 3% per rail | not run | none |
| DRC and LVS | no error | not run | none |
| Coverage | 90% lines and branches | 98.1% lines, 98.1% branches | CI rehearsal on a clean clone of 106e6fc |
| Mutants | 26 of 30, 14 of 20 | 25 of 30 (open, see `signoff/pending`), 16 of 20 | CI rehearsal on a clean clone of 106e6fc |
| Unknown outputs after reset | none | none on the RTL and on the placed netlist; final netlist not run | `make checks-rtl`; place-05 with `checks-placed` |
| Protocol models | no error, under 5 minutes each | pass: 4.49 M states in 71 s, 73,841 in 13 s | make model |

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
| `make signoff` | clock tree, routing, GDS and views, then `signoff run` and the project's own checks (outside CI, hours) |
| `make cases` | regenerates `tests/cases/` from the reference model |

The test command is `make ci` (run by `.ci/run`). On a clean clone of 106e6fc
with 8 threads it took 64 minutes, 51 of them in placement, and ended with
`ci: 8 passed, 0 failed` (run place-05). The last line of its output counts the
passed and failed steps.
