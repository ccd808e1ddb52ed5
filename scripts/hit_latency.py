# ============================================================================
# hit_latency.py  Per-bank hit latency from the testbench's latency run
# ============================================================================
import argparse
import glob
import json
import os
import re
import sys

from record import ROOT, Record

BANKS = 8
LIMIT_CLOCKS = 7
BUILD_LIMIT_S = 1500
RUN_LIMIT_S = 600

parser = argparse.ArgumentParser()
parser.add_argument("--design", choices=["rtl", "netlist"], required=True)
parser.add_argument("--netlist")
parser.add_argument("--work", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--log", help="judge this bench log instead of building and running the bench")
parser.add_argument("--period-ns", default="0.889")
parser.add_argument("--threads", default="3")
parser.add_argument("--run", default="not named", help="run that produced the design, for the report")
arguments = parser.parse_args()

record = Record(f"HIT LATENCY {arguments.design.upper()}", "scripts/hit_latency.py", arguments.report)
say = record.say

# ----------------------------------------------------------------------------
# Bench build and latency run
# ----------------------------------------------------------------------------
os.makedirs(arguments.work, exist_ok=True)
if arguments.log:
    log = arguments.log
    say(f"design   {arguments.design}, from the log {log}")
else:
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    macros = sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.v")))
    if len(macros) != 4:
        say(f"expected 4 macro models in tb/macros, found {len(macros)}")
        record.finish(False)

    if arguments.design == "rtl":
        if "FLOW_HOME" not in os.environ:
            say("FLOW_HOME is not set")
            record.finish(False)
        kit_models = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell",
                                  "asap7sc7p5t_SEQ_RVT_TT_220101.v")
        sources = design["files"] + [kit_models]
        say("design   RTL of design.json")
        say(f"run      {arguments.run}")
    else:
        if not arguments.netlist or not os.path.isfile(arguments.netlist):
            say(f"netlist {arguments.netlist} does not exist")
            record.finish(False)
        cells = os.path.join(arguments.work, "cells", "cells.v")
        record.run([sys.executable, "scripts/cell_models.py", "--form", "liberty", "--output", cells],
                   os.path.join(arguments.work, "cell_models.log"), BUILD_LIMIT_S)
        sources = [arguments.netlist, cells]
        say(f"design   netlist {arguments.netlist}")
        say(f"run      {arguments.run}")

    objects = os.path.join(arguments.work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", arguments.threads, "--top-module", bench["top"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-CFLAGS", "-O0", "-Mdir", objects, "-o", bench["top"]]
    command += sources + macros + bench["files"]
    record.run(command, os.path.join(arguments.work, "build.log"), BUILD_LIMIT_S)

    log = os.path.join(arguments.work, "latency.log")
    status = record.run([os.path.join(objects, bench["top"]), "+test=latency", f"+period_ns={arguments.period_ns}"],
                        log, RUN_LIMIT_S, check=False)
    say(f"bench exit status {status}")

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
if not os.path.isfile(log):
    say(f"{log} does not exist")
    record.finish(False)
figures = {}
verdict = None
with open(log, errors="replace") as handle:
    for line in handle:
        match = re.match(r"^FIGURE (hit_latency_\w+) (-?\d+)\s*$", line.strip())
        if match:
            name = match.group(1)
            if name in figures:
                say(f"{name} printed twice")
                record.finish(False)
            figures[name] = int(match.group(2))
        elif line.startswith("FIGURE hit_latency"):
            say(f"unparsed figure line: {line.strip()}")
            record.finish(False)
        if line.strip() in ("BENCH PASS", "BENCH FAIL"):
            verdict = line.strip()

say()
say(f"{'bank':<8}{'clocks':>8}{'limit':>8}  result")
failed = 0
banks = []
for bank in range(BANKS):
    value = figures.get(f"hit_latency_bank{bank}")
    if value is None:
        say(f"{bank:<8}{'missing':>8}{LIMIT_CLOCKS:>8}  FAIL")
        failed += 1
        continue
    banks.append(value)
    result = "pass" if value <= LIMIT_CLOCKS else "FAIL"
    failed += result != "pass"
    say(f"{bank:<8}{value:>8}{LIMIT_CLOCKS:>8}  {result}")

largest = figures.get("hit_latency_max")
if largest is None:
    say(f"{'max':<8}{'missing':>8}{LIMIT_CLOCKS:>8}  FAIL")
    failed += 1
else:
    result = "pass" if largest <= LIMIT_CLOCKS and (len(banks) < BANKS or largest == max(banks)) else "FAIL"
    failed += result != "pass"
    say(f"{'max':<8}{largest:>8}{LIMIT_CLOCKS:>8}  {result}")
    if len(banks) == BANKS and largest != max(banks):
        say(f"hit_latency_max {largest} is not the largest bank figure {max(banks)}")

say()
say(f"bench verdict: {verdict or 'none printed'}")
if verdict != "BENCH PASS":
    say("the latency run did not end in BENCH PASS, so its figures are not taken")
    failed += 1
record.finish(failed == 0)
