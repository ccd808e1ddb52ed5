# ============================================================================
# check_floorplan.py  Placed database against floorplan and scan targets
# ============================================================================
import argparse
import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument(
    "--perturb",
    choices=["halo", "orient", "east_pin", "chain", "outline"],
    help="spoil the database in memory first, to see the check fail",
)
parser.add_argument("--pending", help="open items list, signoff/pending unless given")
arguments = parser.parse_args()

TARGET_UTILIZATION = float(os.environ.get("UTILIZATION", "47"))
UTILIZATION_BAND = (TARGET_UTILIZATION - 2.0, TARGET_UTILIZATION + 10.0)
ASPECT = 4.0
ASPECT_TOLERANCE = 0.01
HALO = 2.0
ASYNC_PORTS = ("rst_n", "rst_axi_n")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
misses = []


details = {}


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
    details[name] = detail
    if not passed:
        misses.append(name)


def um(value):
    return value / dbu


def plain(name):
    return name.replace("\\", "")


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


def find_macro(master, position=0):
    found = sorted((inst for inst in macros if inst.getMaster().getName() == master), key=lambda inst: inst.getName())
    return found[position]


# ----------------------------------------------------------------------------
# Perturbations for the failing run
# ----------------------------------------------------------------------------
if arguments.perturb == "halo":
    victim = next(inst for inst in cells if inst.getMaster().getName().startswith("SDF"))
    box = find_macro("fakeram_256x64").getBBox()
    victim.setLocation(box.xMax() + int(0.5 * dbu), box.yMin())
elif arguments.perturb == "orient":
    inst = find_macro("fakeram_256x128")
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0")
elif arguments.perturb == "east_pin":
    bterm = block.findBTerm("dma3_rsp_valid")
    for bpin in bterm.getBPins():
        odb.dbBPin_destroy(bpin)
    die = block.getDieArea()
    bpin = odb.dbBPin_create(bterm)
    layer = design.getTech().getDB().getTech().findLayer("M4")
    odb.dbBox_create(bpin, layer, die.xMax() - 192, die.yMin() + 10000, die.xMax(), die.yMin() + 10024)
    bpin.setPlacementStatus("PLACED")
elif arguments.perturb == "chain":
    inst = next(inst for inst in cells if inst.getMaster().getName().startswith("SDF"))
    inst.findITerm("SI").disconnect()
elif arguments.perturb == "outline":
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 40 * dbu, die.yMax()))

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
die = block.getDieArea()
core = block.getCoreArea()
aspect = die.dx() / die.dy()
check(
    "outline",
    abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE,
    f"die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, {aspect:.3f}:1",
)

core_area = um(core.dx()) * um(core.dy())
macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in macros)
cell_area = sum(
    um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
    for inst in cells
    if not inst.getMaster().getName().startswith(("FILLER", "DECAP"))
)
utilization = 100.0 * (cell_area + macro_area) / core_area
check(
    "utilization",
    UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1],
    f"{utilization:.1f}% of the core (cells, taps and macros), band {UTILIZATION_BAND[0]:.0f} to {UTILIZATION_BAND[1]:.0f}%",
)

floorplan_report = os.path.join(os.path.dirname(os.path.abspath(arguments.database)), "reports", "floorplan.txt")
with open(floorplan_report) as handle:
    found = re.search(r"^utilization\s+([\d.]+) %", handle.read(), re.M)
if found is None:
    sys.exit(f"check_floorplan: no utilization line in {floorplan_report}")
check(
    "starting utilization",
    abs(float(found.group(1)) - TARGET_UTILIZATION) <= 1.0,
    f"{float(found.group(1)):.1f}% after synthesis, target {TARGET_UTILIZATION:.0f}%",
)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
legal = True
for inst in macros:
    box = inst.getBBox()
    inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
    fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
    if not inside or not fixed:
        legal = False
        print(f"      {plain(inst.getName())} inside core {inside}, fixed {fixed}")
for index, first in enumerate(macros):
    for second in macros[index + 1 :]:
        a, b = first.getBBox(), second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            legal = False
            print(f"      {plain(first.getName())} overlaps {plain(second.getName())}")
check("macro legality", legal, f"{len(macros)} macros inside the core, fixed, apart")

halo = int(HALO * dbu)
intruders = []
for inst in macros:
    box = inst.getBBox()
    x0, y0, x1, y1 = box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo
    for cell in cells:
        if not cell.isPlaced():
            continue
        other = cell.getBBox()
        if other.xMin() < x1 and x0 < other.xMax() and other.yMin() < y1 and y0 < other.yMax():
            intruders.append(f"{plain(cell.getName())} near {plain(inst.getName())}")
for intruder in intruders[:5]:
    print(f"      {intruder}")
check("macro keep-out", not intruders, f"{len(intruders)} cells within {HALO} um of a macro")

# Pins of the west macro of a pair face east (R180), of the east one west (MX).
orientation = {"fakeram_256x64": {"R180"}, "fakeram_256x128": {"MX"}, "fakeram7_64x28": {"MX"}}
wrong = []
for inst in macros:
    master = inst.getMaster().getName()
    allowed = orientation.get(master)
    if allowed is None:
        register_files = sorted(
            (other for other in macros if other.getMaster().getName() == master), key=lambda other: other.getBBox().xMin()
        )
        allowed = {"R180"} if inst == register_files[0] else {"MX"}
    if inst.getOrient() not in allowed:
        wrong.append(f"{plain(inst.getName())} {inst.getOrient()}")
    if core.yMax() - inst.getBBox().yMax() > int(0.05 * dbu):
        wrong.append(f"{plain(inst.getName())} not flush north")
for item in wrong:
    print(f"      {item}")
check("macro orientation", not wrong, "pin edges face their channel, address pins south, flush north")

centre = sum(inst.getBBox().xMin() for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64") / 2
misplaced = []
for inst in macros:
    master = inst.getMaster().getName()
    if master not in ("fakeram_256x64", "fakeram_256x128"):
        continue
    bank = int(re.findall(r"bank\w*?[\[_]?(\d+)", plain(inst.getName()))[0])
    west = inst.getBBox().xMax() < centre
    if west != (bank < 4):
        misplaced.append(plain(inst.getName()))
check("bank slices", not misplaced, "banks 0 to 3 west of the miss engine, 4 to 7 east")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def edge_of(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None, None, None
    box = boxes[0]
    if box.yMin() <= die.yMin():
        return "south", box.xMin(), box.getTechLayer().getName()
    if box.yMax() >= die.yMax():
        return "north", box.xMin(), box.getTechLayer().getName()
    if box.xMin() <= die.xMin():
        return "west", box.yMin(), box.getTechLayer().getName()
    if box.xMax() >= die.xMax():
        return "east", box.yMin(), box.getTechLayer().getName()
    return "inside", None, box.getTechLayer().getName()


def wanted_edge(name):
    if name.startswith("dma"):
        return "south"
    if name.startswith("ats_"):
        return "north"
    if name in ("VDD", "VSS"):
        return None
    return "west"


misplaced = []
positions = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    edge, position, layer = edge_of(bterm)
    wanted = wanted_edge(name)
    if wanted is None:
        continue
    if edge != wanted:
        misplaced.append(f"{name} on {edge}")
    positions[name] = position
    if layer not in ("M4", "M5", "M6", "M7"):
        misplaced.append(f"{name} on {layer}")
for item in misplaced[:5]:
    print(f"      {item}")
check("pin edges", not misplaced, f"{len(positions)} signal pins, DMA south, ATS north, the rest west, none east")

order = []
for dma in range(4):
    names = []
    for field in ("req", "rsp"):
        names += [f"dma{dma}_{field}_valid", f"dma{dma}_{field}_ready"]
        names += sorted(
            (name for name in positions if name.startswith(f"dma{dma}_{field}_data[")),
            key=lambda name: int(name.split("[")[1].rstrip("]")),
        )
    order += names
ascending = all(positions[a] < positions[b] for a, b in zip(order, order[1:]))
quarters = all(
    dma * die.dx() / 4 <= positions[f"dma{dma}_req_valid"] and positions[f"dma{dma}_rsp_data[79]"] <= (dma + 1) * die.dx() / 4
    for dma in range(4)
)
check("DMA pin order", ascending and quarters, "port 0 westmost, each on its quarter, bits west to east")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_port(net, through_gates):
    for _ in range(1000):
        if net is None:
            return None
        found = driver(net)
        if found is None:
            return None
        if isinstance(found, odb.dbBTerm):
            return found.getName()
        inst = found.getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) == 1:
            net = inputs[0].getNet()
        elif through_gates and inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        else:
            return None
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net is not None else []


def follow_buffers(net):
    """Scan flops reached from a net, through buffers and inverters."""
    found = []
    for iterm in loads(net):
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("SDF") and iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif len([pin for pin in inst.getITerms() if pin.isInputSignal()]) == 1 and not inst.getMaster().getName().startswith("SDF"):
            for output in inst.getITerms():
                if output.isOutputSignal():
                    found += follow_buffers(output.getNet())
    return found


def reaches_port(net, port):
    for bterm in net.getBTerms():
        if bterm.getName() == port:
            return True
    for iterm in loads(net):
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("SDF"):
            continue
        if len([pin for pin in inst.getITerms() if pin.isInputSignal()]) == 1:
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None and reaches_port(output.getNet(), port):
                    return True
    return False


scan_flops = {inst.getName(): inst for inst in cells if inst.getMaster().getName().startswith("SDF")}
plain_flops = [inst for inst in cells if re.match(r"(DFF|ASYNC|DHL|DLL)", inst.getMaster().getName())]
chained = set()
problems = []
lengths = []
for chain in range(16):
    clock_wanted = "clk_axi" if chain == 15 else "clk"
    bterm = block.findBTerm(f"scan_in[{chain}]")
    heads = follow_buffers(bterm.getNet()) if bterm is not None and bterm.getNet() is not None else []
    if len(heads) != 1:
        problems.append(f"scan_in[{chain}] reaches {len(heads)} scan inputs")
        lengths.append(0)
        continue
    current, length = heads[0], 0
    while True:
        if current.getName() in chained:
            problems.append(f"chain {chain} loops at {plain(current.getName())}")
            break
        chained.add(current.getName())
        length += 1
        clock = source_port(current.findITerm("CLK").getNet(), True)
        if clock != clock_wanted:
            problems.append(f"chain {chain} holds {plain(current.getName())} on {clock}")
        if current.findITerm("SE").getNet() is None or source_port(current.findITerm("SE").getNet(), False) != "scan_en":
            problems.append(f"{plain(current.getName())} SE not on scan_en")
        output = current.findITerm("QN").getNet()
        following = [inst for inst in follow_buffers(output)]
        if output is not None and reaches_port(output, f"scan_out[{chain}]"):
            if source_port(current.findITerm("D").getNet(), False) in ASYNC_PORTS:
                problems.append(f"chain {chain} ends on synchronizer first stage {plain(current.getName())}")
            break
        if len(following) != 1:
            problems.append(f"chain {chain} breaks after {plain(current.getName())} ({len(following)} scan loads)")
            break
        current = following[0]
    lengths.append(length)
unchained = len(scan_flops) - len(chained)
if unchained:
    problems.append(f"{unchained} scan flops on no chain")
if plain_flops:
    problems.append(f"{len(plain_flops)} flops without scan, first {plain(plain_flops[0].getName())}")
for problem in problems[:6]:
    print(f"      {problem}")
check(
    "scan chains",
    not problems,
    f"16 chains, chain 15 on clk_axi, lengths {min(lengths[:15])} to {max(lengths[:15])} on clk and {lengths[15]} on clk_axi",
)

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
with open(os.path.join(ROOT, "signoff", "johnstone_iotlb.limits.toml"), "rb") as handle:
    routing = tomllib.load(handle)["routing"]
settings = []
for script in ("place_global.tcl", "place.tcl"):
    with open(os.path.join(ROOT, "flow", script)) as handle:
        settings += re.findall(r"set_routing_layers -signal (M\d+)-(M\d+) -clock (M\d+)-(M\d+)", handle.read())
signal_top = {found[1] for found in settings} | {found[3] for found in settings}
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None:
                    supply_layers.add(layer.getName())
supply_pins = {
    box.getTechLayer().getName()
    for bterm in block.getBTerms()
    if bterm.getSigType() in ("POWER", "GROUND")
    for bpin in bterm.getBPins()
    for box in bpin.getBoxes()
}
layers_ok = (
    bool(settings)
    and signal_top == {routing["top_layer"]}
    and max(supply_layers, key=lambda name: int(name[1:])) == routing["top_supply_layer"]
    and {"M8", "M9"} <= supply_layers
    and supply_pins == {routing["top_supply_layer"]}
)
check(
    "routing layers",
    layers_ok,
    f"signal and clock up to {sorted(signal_top)}, supply on {sorted(supply_layers, key=lambda name: int(name[1:]))}, "
    f"supply pins on {sorted(supply_pins)}",
)

# ----------------------------------------------------------------------------
# Open items
# ----------------------------------------------------------------------------
# A miss listed in signoff/pending under floorplan_NAME, with its figure in
# the reason, is reported as open and does not fail the check. A row whose
# item passes, or whose reason lacks the figure, fails it.
pending_path = arguments.pending or os.path.join(ROOT, "signoff", "pending")
pending = {}
with open(pending_path) as handle:
    for line in handle:
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.strip().partition(" ")
            pending[key] = reason.strip()

open_items = []
for key, reason in pending.items():
    if not key.startswith("floorplan_"):
        continue
    name = key[len("floorplan_"):].replace("_", " ")
    if name not in details:
        print(f"FAIL  {name:<22} pending row {key} names no item of this check")
        misses.append(key)
    elif name not in misses:
        print(f"FAIL  {name:<22} pending row {key} stands under an item that passes")
        misses.append(key)
    elif details[name].split()[0] not in reason:
        print(f"FAIL  {name:<22} pending row {key} does not give the figure {details[name].split()[0]}")
        misses.append(key)
    else:
        misses.remove(name)
        open_items.append(name)
        print(f"OPEN  {name:<22} listed in {os.path.relpath(pending_path, ROOT)} as {key}")

if misses:
    print(f"check_floorplan: {len(misses)} misses: {', '.join(misses)}")
    sys.exit(1)
if open_items:
    print(f"check_floorplan: all targets held but {len(open_items)} open: {', '.join(open_items)}")
else:
    print("check_floorplan: all targets held")
