# ============================================================================
# netlist.py  Flat gate netlist and LEF pin directions
# ============================================================================
import glob
import os
import re

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},]+?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


class NetlistError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def lef_directions(paths):
    """Pin directions by cell, from LEF files."""
    directions = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro is not None and pin is not None:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    return directions


def kit_lefs(flow_home):
    lef = os.path.join(flow_home, "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(lef, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += [os.path.join(lef, f"{macro}.lef")
              for macro in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64", "fakeram7_64x28")]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing or len(paths) < 5:
        raise NetlistError(f"kit LEF missing: {missing or lef}")
    return paths


class Netlist:
    def __init__(self, path, directions):
        if not os.path.isfile(path):
            raise NetlistError(f"{path} does not exist")
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)

        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.aliases = {}

        for match in INSTANCE.finditer(text):
            cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
            if cell in KEYWORDS:
                continue
            if cell not in directions:
                raise NetlistError(f"cell {cell} of {name} is in no LEF")
            self.cells[name] = cell
            connections = {}
            for pin, net in CONNECTION.findall(body):
                net = plain(net)
                connections[pin] = net
                direction = directions[cell].get(pin)
                if direction is None:
                    raise NetlistError(f"{cell} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.pins[name] = connections

        for target, source in ASSIGN.findall(text):
            self.aliases[plain(target)] = plain(source)

        if not self.cells:
            raise NetlistError(f"{path} holds no cell instances")

    def driver(self, net):
        """The instance and pin that drive a net, or None for a port or an open net."""
        seen = 0
        while net not in self.drivers and net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net, self.drivers.get(net)
