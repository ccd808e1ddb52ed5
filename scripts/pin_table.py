# ============================================================================
# pin_table.py  Pin map of the block from a DEF
# ============================================================================
import argparse
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--run", required=True, help="run that wrote the DEF, named in the table")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# PINS section
# ----------------------------------------------------------------------------
units = None
die = None
pins = []
with open(arguments.def_file) as source:
    for line in source:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif die is None and line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("PINS "):
            break
    else:
        sys.exit(f"pin_table: no PINS section in {arguments.def_file}")
    pin = None
    for line in source:
        line = line.strip()
        if line.startswith("END PINS"):
            break
        if line.startswith("- "):
            name = line.split()[1]
            direction = re.search(r"\+ DIRECTION (\w+)", line)
            use = re.search(r"\+ USE (\w+)", line)
            pin = {"name": name, "direction": direction and direction.group(1),
                   "use": use and use.group(1), "shapes": [], "origin": None}
            pins.append(pin)
        elif line.startswith("+ LAYER"):
            layer = line.split()[2]
            x1, y1, x2, y2 = (int(value) for value in re.findall(r"-?\d+", line.split(layer, 1)[1])[:4])
            pin["shapes"].append((layer, x1, y1, x2, y2))
        elif line.startswith(("+ PLACED", "+ FIXED")):
            x, y, orientation = re.match(r"\+ \w+ \( (-?\d+) (-?\d+) \) (\w+)", line).groups()
            if orientation != "N":
                sys.exit(f"pin_table: pin {pin['name']} has orientation {orientation}, only N is read")
            pin["origin"] = (int(x), int(y))
    else:
        sys.exit(f"pin_table: PINS section of {arguments.def_file} does not end")

if units is None or die is None or len(die) != 4 or die[0] != 0 or die[1] != 0:
    sys.exit("pin_table: no UNITS or no die area from the origin in the DEF")
if not pins:
    sys.exit("pin_table: the PINS section is empty")
die_width, die_height = die[2], die[3]


def microns(value):
    return value / units


# ----------------------------------------------------------------------------
# Signal pins by edge
# ----------------------------------------------------------------------------
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out"}

signals = []
supplies = defaultdict(list)
for pin in pins:
    if pin["origin"] is None or not pin["shapes"]:
        sys.exit(f"pin_table: pin {pin['name']} is not placed")
    x0, y0 = pin["origin"]
    boxes = [(layer, x0 + x1, y0 + y1, x0 + x2, y0 + y2) for layer, x1, y1, x2, y2 in pin["shapes"]]
    if pin["use"] in ("POWER", "GROUND"):
        supplies[pin["name"]] += boxes
        continue
    if len(boxes) != 1:
        sys.exit(f"pin_table: signal pin {pin['name']} has {len(boxes)} shapes")
    layer, x1, y1, x2, y2 = boxes[0]
    if y1 == 0:
        edge, position = "south", (x1 + x2) / 2
    elif y2 == die_height:
        edge, position = "north", (x1 + x2) / 2
    elif x1 == 0:
        edge, position = "west", (y1 + y2) / 2
    elif x2 == die_width:
        edge, position = "east", (y1 + y2) / 2
    else:
        sys.exit(f"pin_table: pin {pin['name']} does not touch the outline")
    match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
    port, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
    direction = DIRECTIONS.get(pin["direction"], str(pin["direction"]).lower())
    signals.append({"port": port, "bit": bit, "edge": edge, "layer": layer, "position": position,
                    "direction": direction, "size": (x2 - x1, y2 - y1)})

# Each port becomes runs of bits in ascending order at one edge, layer and
# step. A port whose bits are not evenly spaced is split where the step changes.
by_port = defaultdict(list)
for signal in signals:
    by_port[signal["port"]].append(signal)

rows = []
for port, bits in by_port.items():
    bits.sort(key=lambda signal: -1 if signal["bit"] is None else signal["bit"])
    run = [bits[0]]
    for signal in bits[1:]:
        same_place = signal["edge"] == run[0]["edge"] and signal["layer"] == run[0]["layer"]
        step = signal["position"] - run[-1]["position"]
        if same_place and signal["bit"] == run[-1]["bit"] + 1 and (
            len(run) == 1 or abs(step - (run[1]["position"] - run[0]["position"])) < 1
        ):
            run.append(signal)
        else:
            rows.append(run)
            run = [signal]
    rows.append(run)

edge_order = {"west": 0, "south": 1, "north": 2, "east": 3}


def row_key(run):
    # West pins are listed north to south, the others west to east.
    positions = [signal["position"] for signal in run]
    if run[0]["edge"] in ("west", "east"):
        return edge_order[run[0]["edge"]], -max(positions)
    return edge_order[run[0]["edge"]], min(positions)


rows.sort(key=row_key)

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    return "\n".join(lines + [rule, ""])


edge_rows = []
for edge in sorted({signal["edge"] for signal in signals}, key=edge_order.get):
    on_edge = [signal for signal in signals if signal["edge"] == edge]
    layers = sorted({signal["layer"] for signal in on_edge})
    sizes = sorted({signal["size"] for signal in on_edge})
    positions = sorted(signal["position"] for signal in on_edge)
    edge_rows.append([
        edge, ", ".join(layers), len(on_edge),
        ", ".join(f"{microns(width):.3f} x {microns(height):.3f}" for width, height in sizes),
        f"{microns(positions[0]):.3f} to {microns(positions[-1]):.3f}",
    ])

port_rows = []
for run in rows:
    first, last = run[0], run[-1]
    name = first["port"] if first["bit"] is None else (
        f"{first['port']}[{first['bit']}]" if len(run) == 1 else f"{first['port']}[{first['bit']}:{last['bit']}]")
    pitch = f"{microns(abs(run[1]['position'] - first['position'])):.3f}" if len(run) > 1 else ""
    port_rows.append([
        f"``{name}``", first["direction"], first["edge"], first["layer"], len(run),
        f"{microns(first['position']):.3f}", f"{microns(last['position']):.3f}" if len(run) > 1 else "", pitch,
    ])

supply_rows = []
for net, boxes in sorted(supplies.items()):
    layers = sorted({box[0] for box in boxes})
    centres = sorted((box[1] + box[3]) / 2 for box in boxes)
    widths = sorted({box[3] - box[1] for box in boxes})
    steps = sorted({round(second - first) for first, second in zip(centres, centres[1:])})
    spans = sorted({(box[2], box[4]) for box in boxes})
    supply_rows.append([
        net, ", ".join(layers), len(boxes), ", ".join(f"{microns(width):.3f}" for width in widths),
        f"{microns(centres[0]):.3f}", ", ".join(f"{microns(step):.3f}" for step in steps),
        ", ".join(f"{microns(low):.3f} to {microns(high):.3f}" for low, high in spans),
    ])

source_name = f"{os.path.basename(arguments.def_file)} of run {arguments.run}"
with open(arguments.output, "w") as output:
    output.write(".. " + "=" * 76 + "\n")
    output.write(f".. {os.path.basename(arguments.output)}  Pin map of the block, generated\n")
    output.write(".. " + "=" * 76 + "\n")
    output.write(f".. Written by scripts/pin_table.py from {source_name}.\n\n")
    output.write(
        f"The signal pins in {source_name} are summarized by edge below.\n"
        "Positions are pin centres in um from the die's south-west corner, x on the\n"
        "north and south edges and y on the west edge.\n\n"
    )
    output.write(table(["Edge", "Layer", "Pins", "Pin shape (um)", "Span (um)"], edge_rows))
    output.write(
        "\nEvery port is listed below by edge, the west edge from north to south and\n"
        "the others from west to east. First and last are the centres of the lowest\n"
        "and the highest bit, in um.\n\n"
    )
    output.write(table(["Port", "Dir", "Edge", "Layer", "Pins", "First", "Last", "Pitch"], port_rows))
    output.write(
        f"\nThe supply pins in {source_name} are the straps below, each\n"
        "running north to south. Centre is the x of the westmost strap.\n\n"
    )
    output.write(table(["Net", "Layer", "Straps", "Width (um)", "Centre (um)", "Pitch (um)", "Extent y (um)"],
                       supply_rows))
print(f"pin_table: {len(signals)} signal pins in {len(port_rows)} rows, "
      f"{sum(len(boxes) for boxes in supplies.values())} supply straps, written to {arguments.output}")
