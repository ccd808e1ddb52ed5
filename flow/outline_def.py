#!/usr/bin/env python3
# ============================================================================
# outline_def.py  Outline and pins DEF from the final DEF
# ============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("final_def")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.final_def) as handle:
    lines = handle.read().split("\n")

# Header up to the die area
header = []
for line in lines:
    header.append(line)
    if line.startswith("DIEAREA"):
        break
else:
    sys.exit(f"outline_def: {arguments.final_def} has no DIEAREA")
if not any(line.startswith("DESIGN ") for line in header):
    sys.exit(f"outline_def: {arguments.final_def} names no DESIGN ahead of DIEAREA")

# Pins section, with its count checked
starts = [index for index, line in enumerate(lines) if re.match(r"PINS \d+ ;", line)]
ends = [index for index, line in enumerate(lines) if line.strip() == "END PINS"]
if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
    sys.exit(f"outline_def: {arguments.final_def} has no single PINS section")
pins = lines[starts[0]:ends[0] + 1]
declared = int(pins[0].split()[1])
found = sum(1 for line in pins if line.lstrip().startswith("- "))
if found != declared:
    sys.exit(f"outline_def: PINS declares {declared} pins and holds {found}")

with open(arguments.output, "w") as handle:
    handle.write("\n".join(header + pins + ["END DESIGN", ""]))
print(f"outline_def: {arguments.output}, {found} pins, {header[-1].strip()}")
