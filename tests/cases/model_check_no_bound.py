#!/usr/bin/env python3
# ============================================================================
# model_check_no_bound.py  Model with one output table beyond bounding
# ============================================================================
# The pin of dma1_rsp_data[55] (19.1 fF) reaches only the writer's 23.04 and
# 46.08 fF index points, and the views writer measures their midpoint as
# well. Without it the tables hold no three measured points around twice the
# SDC load, so the comparison has no bound there and must fail that point.
import re
import sys

PIN = "dma1_rsp_data[55]"
MIDPOINT_FF = 34.56

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

found = re.search(rf'\n    pin\("{re.escape(PIN)}"\) \{{.*?\n    \}}', text, re.S)
if not found:
    sys.exit(f"model_check_no_bound: no pin {PIN} in {source}")
removed = 0


def without_midpoint(match):
    global removed
    axis = [value.strip() for value in match.group(2).split(",")]
    values = [value.strip() for value in match.group(4).split(",")]
    kept = [index for index, value in enumerate(axis) if abs(float(value) - MIDPOINT_FF) > 1e-3]
    if len(kept) == len(axis):
        return match.group(0)
    removed += 1
    return (match.group(1) + ", ".join(axis[index] for index in kept) + match.group(3) +
            ", ".join(values[index] for index in kept) + match.group(5))


block = re.sub(r'(index_1\(")([^"]*)("\);\s*values\(")([^"]*)("\))', without_midpoint, found.group(0))
if not removed:
    sys.exit(f"model_check_no_bound: no table of {PIN} holds the {MIDPOINT_FF} fF midpoint")
text = text[:found.start()] + block + text[found.end():]

with open(target, "w") as handle:
    handle.write(text)
print(f"model_check_no_bound: {PIN}, midpoint {MIDPOINT_FF} fF taken out of {removed} tables")
