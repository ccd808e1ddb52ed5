#!/usr/bin/env python3
# ============================================================================
# views_spoiled_model.py  Timing model with two known faults
# ============================================================================
# The setup values of axi_awaddr grow by 25 ps, as when a driving cell on
# clk_axi is counted into the arcs, and the clock-to-output of
# dma0_rsp_valid comes 40 ps early, as in a model of the wrong corner.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()


def shift(block, kind, tables, offset):
    def move(match):
        values = ",".join(f"{float(value) + offset:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}"{values}")'
    def timing(match):
        if f"timing_type : {kind};" not in match.group(0):
            return match.group(0)
        return re.sub(rf'((?:{tables})\([^)]*\)\s*\{{(?:\s*index_1\([^)]*\);)?\s*values\()"([^"]*)"\)',
                      move, match.group(0))
    return re.sub(r"timing\(\) \{.*?\n      \}", timing, block, flags=re.S)


def spoil(pattern, kind, tables, offset):
    global text
    pins = list(re.finditer(rf'\n    pin\("({pattern})"\) \{{.*?\n    \}}', text, re.S))
    if not pins:
        sys.exit(f"views_spoiled_model: no pin matches {pattern}")
    for pin in reversed(pins):
        text = text[:pin.start()] + shift(pin.group(0), kind, tables, offset) + text[pin.end():]


spoil(r"axi_awaddr\[\d+\]", "setup_rising", "rise_constraint|fall_constraint", 25.0)
spoil(r"dma0_rsp_valid", "rising_edge", "cell_rise|cell_fall", -40.0)

with open(target, "w") as handle:
    handle.write(text)
