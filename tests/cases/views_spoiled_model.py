#!/usr/bin/env python3
# ============================================================================
# views_spoiled_model.py  Timing model with four known faults
# ============================================================================
# The setup values of axi_awaddr grow by 25 ps, as when a driving cell on
# clk_axi is counted into the arcs, and the clock-to-output of
# dma0_rsp_valid comes 40 ps early, as in a model of the wrong corner. Two
# faults sit at one table point each, where only one point of the comparison
# reads them. The later clock-to-output of axi_rvalid at the index point
# above its load in the constraints comes 15 ps late, and the larger setup
# value of axi_wdata[3] at an input slew of 5 ps grows by 15 ps.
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

# Port load of axi_rvalid in constraints/common.tcl, in fF
SDC_LOAD_FF = 4.0


def spoil_point(pin, kind, pick, offset):
    """Moves one value of the worse of the rise and fall tables at the picked index point."""
    global text
    found = re.search(rf'\n    pin\("{re.escape(pin)}"\) \{{.*?\n    \}}', text, re.S)
    if not found:
        sys.exit(f"views_spoiled_model: no pin {pin}")
    block = found.group(0)
    capacitance = float(re.search(r"capacitance : ([\d.]+);", block).group(1))
    group = next((group for group in re.finditer(r"timing\(\) \{.*?\n      \}", block, re.S)
                  if f"timing_type : {kind};" in group.group(0)), None)
    if not group:
        sys.exit(f"views_spoiled_model: no {kind} group at {pin}")
    tables = []
    for table in re.finditer(r'(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\) \{\s*'
                             r'index_1\("([^"]*)"\);\s*values\("([^"]*)"\)', group.group(0)):
        axis = [float(value) for value in table.group(1).split(",")]
        values = [float(value) for value in table.group(2).split(",")]
        index = pick(axis, capacitance)
        tables.append((values[index], index, values, table))
    if not tables:
        sys.exit(f"views_spoiled_model: no table with an index in the {kind} group at {pin}")
    _, index, values, table = max(tables, key=lambda entry: entry[0])
    values[index] += offset
    spoiled = (group.group(0)[:table.start(2)] + ", ".join(f"{value:.5f}" for value in values) +
               group.group(0)[table.end(2):])
    block = block[:group.start()] + spoiled + block[group.end():]
    text = text[:found.start()] + block + text[found.end():]


spoil_point("axi_rvalid", "rising_edge",
            lambda axis, capacitance: next(index for index, load in enumerate(axis)
                                           if load > capacitance + SDC_LOAD_FF + 1e-4), 15.0)
spoil_point("axi_wdata[3]", "setup_rising", lambda axis, capacitance: axis.index(5.0), 15.0)

with open(target, "w") as handle:
    handle.write(text)
