#!/usr/bin/env python3
# ============================================================================
# path_table.py  Worst paths of a timing report, one line each
# ============================================================================
# Reads an OpenSTA report written with -format full_clock_expanded and lists
# the worst paths by slack with their start, end, logic depth (cells from the
# launching register's output to the endpoint) and clock skew (capture clock
# pin less launch clock pin, edges aside).
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--count", type=int, default=10)
arguments = parser.parse_args()

number = r"(-?[\d.]+)"
point = re.compile(r"^\s*(?:-?[\d.]+\s+)*?(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$")
edge = re.compile(rf"^\s+{number}\s+{number}\s+clock (\S+) \((rise|fall) edge\)$")
slack_line = re.compile(rf"^\s+{number}\s+slack \((MET|VIOLATED)\)$")

paths = []
current = None
with open(arguments.report) as handle:
    for line in handle:
        line = line.rstrip("\n")
        if line.startswith("Startpoint: "):
            current = {"start": line.split()[1], "edges": [], "pins": []}
        elif line.startswith("Endpoint: ") and current is not None:
            current["end"] = line.split()[1]
        elif current is not None and (found := edge.match(line)):
            current["edges"].append(float(found.group(2)))
            current["pins"].append([])
        elif current is not None and (found := point.match(line)) and current["pins"]:
            current["pins"][-1].append((found.group(2), float(found.group(1))))
        elif current is not None and (found := slack_line.match(line)):
            current["slack"] = float(found.group(1))
            paths.append(current)
            current = None

if not paths:
    sys.exit(f"path_table: no path in {arguments.report}")

# Paths under set_max_delay between ports have no clock edges and are left
# out; a path with one edge or an empty side is a report that was not read.
rows = []
for path in paths:
    if not path["edges"]:
        continue
    if len(path["edges"]) != 2 or not all(path["pins"]):
        sys.exit(f"path_table: path from {path['start']} not read whole")
    launch, capture = path["pins"]
    # The launch clock pin is the last point before the start's output, and
    # the capture clock pin is the last point of the capture clock.
    start_cell = path["start"]
    launch_clock = next((time for pin, time in launch if pin.startswith(start_cell + "/")), None)
    if launch_clock is None:
        # A port start has no clock pin: its arrival starts at the edge.
        launch_clock = path["edges"][0]
        depth = sum(1 for pin, _ in launch if re.search(r"/(Y|Q|QN|CON|SN)$", pin))
    else:
        index = next(i for i, (pin, _) in enumerate(launch) if pin.startswith(start_cell + "/"))
        depth = sum(1 for pin, _ in launch[index + 2:] if re.search(r"/(Y|Q|QN|CON|SN)$", pin))
    capture_clock = capture[-1][1] if capture else path["edges"][1]
    skew = (capture_clock - path["edges"][1]) - (launch_clock - path["edges"][0])
    rows.append((path["slack"], path["start"], path["end"], depth, skew))

rows.sort()
print(f"{'slack (ps)':>10}  {'depth':>5}  {'skew (ps)':>9}  start -> end")
for slack, start, end, depth, skew in rows[:arguments.count]:
    print(f"{slack:10.1f}  {depth:5d}  {skew:9.1f}  {start} -> {end}")
