# ============================================================================
# reset_unknown.py  Four-state check of control outputs after reset
# ============================================================================
import argparse
import glob
import json
import os
import re
import sys

from record import ROOT, Record

MIN_RESET_CYCLES = 8
CHECKED_CYCLES = 400
CONTROLS = 33
TIME_LIMIT_S = 900

parser = argparse.ArgumentParser()
parser.add_argument("--design", choices=["rtl", "netlist"], required=True)
parser.add_argument("--netlist")
parser.add_argument("--work", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--reset-cycles", type=int, default=MIN_RESET_CYCLES)
arguments = parser.parse_args()

os.makedirs(arguments.work, exist_ok=True)
record = Record(f"RESET UNKNOWN {arguments.design.upper()}", "scripts/reset_unknown.py", arguments.report)
say = record.say

# ----------------------------------------------------------------------------
# Design in a form that Icarus reads
# ----------------------------------------------------------------------------
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    say("FLOW_HOME is not set")
    record.finish(False)
macros = sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.v")))
if len(macros) != 4:
    say(f"expected 4 macro models in tb/macros, found {len(macros)}")
    record.finish(False)

# Icarus 13 does not read every SystemVerilog form of the RTL (named
# assignment patterns, loop-indexed struct members), so the RTL is elaborated
# by read_slang and written as Verilog. Its registers and multiplexers then
# spread an unknown as zero-delay gates would, which is stricter than the
# if-statements of the RTL.
if arguments.design == "rtl":
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    design_file = os.path.join(arguments.work, "rtl_elaborated.v")
    clock_gate_liberty = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM",
                                      "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")
    script = os.path.join(arguments.work, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib {clock_gate_liberty}\n")
        handle.write(f"read_verilog -lib {' '.join(macros)}\n")
        handle.write(f"read_slang --top {design['top']} {' '.join(design['files'])}\n")
        handle.write(f"hierarchy -check -top {design['top']}\n")
        handle.write("bwmuxmap\n")
        handle.write(f"write_verilog -noattr {design_file}\n")
    record.run(["yosys", "-q", "-s", script], os.path.join(arguments.work, "elaborate.log"), TIME_LIMIT_S,
               environment=dict(os.environ, TMPDIR="/tmp"))
    say(f"design   RTL of design.json, elaborated by read_slang into {design_file}")
else:
    if not arguments.netlist or not os.path.isfile(arguments.netlist):
        say(f"netlist {arguments.netlist} does not exist")
        record.finish(False)
    design_file = arguments.netlist
    say(f"design   netlist {design_file}")

cells = os.path.join(arguments.work, "cells.v")
record.run([sys.executable, "scripts/cell_models.py", "--form", "udp", "--output", cells],
           os.path.join(arguments.work, "cell_models.log"), TIME_LIMIT_S)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
program = os.path.join(arguments.work, "reset.vvp")
record.run(["iverilog", "-g2012", "-s", "checks_tb", "-o", program, "scripts/checks_tb.sv", design_file, cells]
           + macros, os.path.join(arguments.work, "compile.log"), TIME_LIMIT_S)
log = os.path.join(arguments.work, "reset_sim.log")
record.run(["vvp", "-n", program, "+test=reset", f"+cycles={CHECKED_CYCLES}",
            f"+reset_cycles={arguments.reset_cycles}"], log, TIME_LIMIT_S)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
say()
say(f"all state unknown at the start, rst_n and rst_axi_n low for {arguments.reset_cycles} clk cycles "
    f"(minimum {MIN_RESET_CYCLES}),")
say(f"then every control output sampled at each falling clk edge for {CHECKED_CYCLES} cycles, inputs idle")
if arguments.reset_cycles != MIN_RESET_CYCLES:
    say(f"perturbation: reset held {arguments.reset_cycles} cycles instead of {MIN_RESET_CYCLES}")
say()
results = []
verdict = None
with open(log) as handle:
    for line in handle:
        line = line.strip()
        if re.match(r"^\w+(\[\d+\])? (known|UNKNOWN) ", line):
            results.append(line)
        elif line in ("RESET CHECK PASS", "RESET CHECK FAIL"):
            verdict = line
for line in results:
    say(f"  {line}")
say()
if len(results) != CONTROLS or verdict is None:
    say(f"{len(results)} of {CONTROLS} control outputs reported, verdict {verdict}, see {log}")
    record.finish(False)
unknown = sum(1 for line in results if " UNKNOWN " in line)
say(f"{CONTROLS - unknown} of {CONTROLS} control outputs known in every cycle")
record.finish(unknown == 0 and verdict == "RESET CHECK PASS")
