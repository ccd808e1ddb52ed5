# ============================================================================
# floorplan.py  Outline, macro slices, pins and taps
# ============================================================================
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
reports = os.environ["REPORTS"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
utilization = float(os.environ["UTILIZATION"]) / 100.0

tech = Tech()
design = Design(tech)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::flow_message") != "0":
        sys.exit(f"floorplan: {command.split()[0]}: {design.evalTclString('set ::flow_message')}")


tcl("source flow/kit.tcl")
tcl("read_kit_lef")
design.readVerilog(os.path.join(build, "synth.v"))
design.link("johnstone_iotlb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_OFFSET, M4_PITCH = 0.012, 0.048
M5_OFFSET, M5_PITCH = 0.012, 0.048

# Core to die margin on every side, whole rows and sites
MARGIN = 2.16

# Macro keep-out, also the row cut around each macro
HALO = 2.0

# West end for the AXI slave, clock entry and reset synchronizers
WEST_END = 21.6

# Distance between the non-pin edges of neighbouring slices
SLICE_GAP = 2.0

# Narrowest useful bank channel between the facing pin edges
MIN_CHANNEL = 8.0


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def area_um2(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
cell_area = 0.0
macro_area = 0.0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += area_um2(master)
        macros.append(inst)
    else:
        cell_area += area_um2(master)

# The outline was fixed at RTL freeze (4:1 at the 47% starting utilization)
# and is a limit of the specification (die_area_um2), so it is no longer
# derived from the synthesized area.
die_width = 547.560
die_height = 136.890
core_width = die_width - 2 * MARGIN
core_height = die_height - 2 * MARGIN

core = (MARGIN, MARGIN, MARGIN + core_width, MARGIN + core_height)
tcl(
    "initialize_floorplan -site asap7sc7p5t"
    f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}"
)
tcl(f"source {platform}/openRoad/make_tracks.tcl")

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Eight bank slices and the miss-engine slice share the length east of the
# west end equally: banks 0 to 3, the miss engine, then banks 4 to 7.
slice_width = snap_down((core_width - WEST_END) / 9.0, SITE_WIDTH)


def slice_origin(position):
    return core[0] + WEST_END + position * slice_width


def bank_position(bank):
    return bank if bank < 4 else bank + 1


def master_size(name):
    master = design.getDb().findMaster(name)
    return master.getWidth() / dbu, master.getHeight() / dbu


tag_width, tag_height = master_size("fakeram_256x64")
data_width, data_height = master_size("fakeram_256x128")
channel = slice_width - SLICE_GAP - tag_width - data_width
if channel < MIN_CHANNEL:
    sys.exit(f"floorplan: bank channel {channel:.2f} um is under {MIN_CHANNEL} um; the core is too short")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro has its pins on the west edge of its R0 view, with the address
# near the top. The west macro of a pair is turned R180 and the east one
# mirrored MX, so both pin edges face the channel between them and the
# address pins come down toward the south band.


def plain_name(inst):
    return inst.getName().replace("\\", "")


def bank_of(inst):
    found = set(re.findall(r"bank\w*?[\[_]?(\d+)", plain_name(inst)))
    if len(found) != 1:
        sys.exit(f"floorplan: no single bank index in {plain_name(inst)}")
    return int(found.pop())


def pin_offset(master, orientation):
    """Lowest y that puts the macro's M4 signal pins on M4 tracks."""
    for mterm in master.getMTerms():
        if mterm.getSigType() == "SIGNAL":
            centre = mterm.getBBox().yCenter() / dbu
            break
    if orientation in ("MX", "R180"):
        centre = master.getHeight() / dbu - centre
    return (M4_OFFSET - centre) % M4_PITCH


def place(inst, x, top, orientation):
    master = inst.getMaster()
    offset = pin_offset(master, orientation)
    y = snap_down(top - master.getHeight() / dbu - offset, M4_PITCH) + offset
    tcl(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation} -exact")
    inst.setPlacementStatus("FIRM")


by_master = {}
for inst in macros:
    by_master.setdefault(inst.getMaster().getName(), []).append(inst)

expected = {"fakeram_256x64": 8, "fakeram_256x128": 8, "fakeregfile_128x64": 2, "fakeram7_64x28": 1}
for name, count in expected.items():
    found = len(by_master.get(name, []))
    if found != count:
        sys.exit(f"floorplan: {found} instances of {name}, expected {count}")
if len(macros) != sum(expected.values()):
    sys.exit(f"floorplan: {len(macros)} macros, expected {sum(expected.values())}")

placements = []
top = core[3]
for role, master in (("tag", "fakeram_256x64"), ("data", "fakeram_256x128")):
    banks = sorted(by_master[master], key=bank_of)
    if [bank_of(inst) for inst in banks] != list(range(8)):
        sys.exit(f"floorplan: {master} banks are {[bank_of(inst) for inst in banks]}")
    for inst in banks:
        x0 = slice_origin(bank_position(bank_of(inst)))
        if role == "tag":
            x, orientation = x0 + SLICE_GAP / 2, "R180"
        else:
            x, orientation = x0 + slice_width - SLICE_GAP / 2 - data_width, "MX"
        placements.append((inst, snap_down(x, SITE_WIDTH), orientation))

centre = slice_origin(4)
rf_width, _ = master_size("fakeregfile_128x64")
config_width, _ = master_size("fakeram7_64x28")
register_files = sorted(by_master["fakeregfile_128x64"], key=plain_name)
placements.append((register_files[0], snap_down(centre + SLICE_GAP / 2, SITE_WIDTH), "R180"))
placements.append((register_files[1], snap_down(centre + slice_width - SLICE_GAP / 2 - rf_width, SITE_WIDTH), "MX"))
placements.append(
    (by_master["fakeram7_64x28"][0], snap_down(centre + (slice_width - config_width) / 2, SITE_WIDTH), "MX")
)

# Flush with the north core edge, less the part of a track that lines the
# pins up with M4
for inst, x, orientation in placements:
    place(inst, x, top, orientation)

# Every macro inside the core and clear of the others
for index, (inst, _, _) in enumerate(placements):
    box = inst.getBBox()
    core_box = block.getCoreArea()
    if not (core_box.xMin() <= box.xMin() and box.xMax() <= core_box.xMax()
            and core_box.yMin() <= box.yMin() and box.yMax() <= core_box.yMax()):
        sys.exit(f"floorplan: {plain_name(inst)} lies outside the core")
    for other, _, _ in placements[index + 1 :]:
        second = other.getBBox()
        if box.xMin() < second.xMax() and second.xMin() < box.xMax() and box.yMin() < second.yMax() and second.yMin() < box.yMax():
            sys.exit(f"floorplan: {plain_name(inst)} overlaps {plain_name(other)}")

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tcl(
    "tapcell -distance 25"
    " -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L"
    f" -halo_width_x {HALO} -halo_width_y {HALO}"
)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# South carries the DMA ports, north the ATS ports, west the AXI port,
# clocks, resets and scan. The east edge has no pins.


def bus(name):
    bits = []
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", bterm.getName())
        if match:
            bits.append((int(match.group(1)), bterm.getName()))
    if not bits:
        sys.exit(f"floorplan: no port {name}")
    return [bit_name for _, bit_name in sorted(bits)]


def port(name):
    if block.findBTerm(name) is None:
        sys.exit(f"floorplan: no port {name}")
    return [name]


def stream(prefix, data=True):
    names = port(prefix + "_valid") + port(prefix + "_ready")
    return names + (bus(prefix + "_data") if data else [])


def track_pitch(span, count, pitch):
    return max(pitch, snap_down(span / count, pitch))


def place_row(names, centre_x, pitch, edge):
    length = (len(names) - 1) * pitch
    start = snap_down(centre_x - length / 2 - M5_OFFSET, M5_PITCH) + M5_OFFSET
    y = 0.0 if edge == "south" else die_height
    for index, name in enumerate(names):
        x = start + index * pitch
        tcl(
            f"place_pin -pin_name {{{name}}} -layer M5 -location {{{x:.3f} {y:.3f}}}"
            " -pin_size {0.024 0.192} -force_to_die_boundary -placed_status"
        )


def place_column(names, centre_y, pitch):
    length = (len(names) - 1) * pitch
    start = snap_down(centre_y + length / 2 - M4_OFFSET, M4_PITCH) + M4_OFFSET
    for index, name in enumerate(names):
        y = start - index * pitch
        tcl(
            f"place_pin -pin_name {{{name}}} -layer M4 -location {{0 {y:.3f}}}"
            " -pin_size {0.192 0.024} -force_to_die_boundary -placed_status"
        )


# DMA ports on their quarters of the south edge, port 0 westmost
quarter = die_width / 4
for dma in range(4):
    names = stream(f"dma{dma}_req") + stream(f"dma{dma}_rsp")
    place_row(names, (dma + 0.5) * quarter, track_pitch(0.6 * quarter, len(names), M5_PITCH), "south")

# ATS ports above the miss-engine slice
ats = stream("ats_req") + stream("ats_cpl") + stream("ats_inv") + stream("ats_icpl")
place_row(ats, centre + slice_width / 2, track_pitch(0.9 * slice_width, len(ats), M5_PITCH), "north")

# West edge, north to south: AXI channels, clocks and resets, scan
west = []
for channel_name, fields in (
    ("aw", ["addr"]),
    ("w", ["data", "strb"]),
    ("b", ["resp"]),
    ("ar", ["addr"]),
    ("r", ["data", "resp"]),
):
    west += port(f"axi_{channel_name}valid") + port(f"axi_{channel_name}ready")
    for field in fields:
        field_name = f"axi_{channel_name}{field}"
        west += bus(field_name) if block.findBTerm(field_name) is None else port(field_name)
west += port("clk_axi") + port("clk") + port("rst_axi_n") + port("rst_n") + port("scan_en")
for chain_in, chain_out in zip(bus("scan_in"), bus("scan_out")):
    west += [chain_in, chain_out]
place_column(west, die_height / 2, track_pitch(0.6 * die_height, len(west), M4_PITCH))

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------
# Both stages of each reset synchronizer are locked at the west end on the
# row of their reset pin, so the asynchronous pin-to-flop wire stays short.
# Room is left for the wider scan flop that replaces each of them.
SCAN_FLOP_WIDTH = 1.35


def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def flops_behind(net):
    """Flops whose D input the net reaches through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("DFF") and iterm.getMTerm().getName() == "D":
            found.append(inst)
        elif len([pin for pin in inst.getITerms() if pin.isInputSignal()]) == 1:
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found += flops_behind(output.getNet())
    return found


def free_site(row, width):
    """West-most x on the row where a cell of the given width fits."""
    y = row.getOrigin()[1]
    taken = sorted(
        (inst.getBBox().xMin(), inst.getBBox().xMax())
        for inst in block.getInsts()
        if inst.isPlaced() and inst.getBBox().yMin() <= y < inst.getBBox().yMax()
    )
    x = row.getOrigin()[0] + int(round(1.08 * dbu))
    site = int(round(SITE_WIDTH * dbu))
    for start, end in taken:
        if x + width <= start:
            break
        if end > x:
            x = -(-end // site) * site
    return x


for reset in ("rst_n", "rst_axi_n"):
    first = flops_behind(block.findBTerm(reset).getNet())
    if len(first) != 1:
        sys.exit(f"floorplan: {reset} reaches {len(first)} flops, expected one synchronizer stage")
    second = flops_behind(first[0].findITerm("QN").getNet())
    if len(second) != 1:
        sys.exit(f"floorplan: the first stage behind {reset} feeds {len(second)} flops")
    pin_y = block.findBTerm(reset).getBPins()[0].getBBox().yMin()
    row = min(block.getRows(), key=lambda row: abs(row.getOrigin()[1] - pin_y))
    x = free_site(row, int(round(2 * SCAN_FLOP_WIDTH * dbu)))
    for stage, inst in enumerate(first + second):
        inst.setOrient(row.getOrient())
        inst.setLocation(x + stage * int(round(SCAN_FLOP_WIDTH * dbu)), row.getOrigin()[1])
        inst.setPlacementStatus("LOCKED")

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    sys.exit(f"floorplan: {len(unplaced)} ports without a pin, first {unplaced[0]}")

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
odb.write_db(block.getDataBase(), os.path.join(build, "floorplan.odb"))

with open(os.path.join(reports, "floorplan.txt"), "w") as report:
    report.write("# generated by flow/floorplan.py\n")
    rows = [
        ("cell area after synthesis", f"{cell_area:10.1f} um2"),
        ("macro area", f"{macro_area:10.1f} um2"),
        ("target utilization", f"{utilization * 100:10.1f} %"),
        ("die", f"{die_width:10.3f} x {die_height:.3f} um"),
        ("core", f"{core_width:10.3f} x {core_height:.3f} um"),
        ("outline ratio", f"{die_width / die_height:10.3f}"),
        ("utilization", f"{(cell_area + macro_area) / (core_width * core_height) * 100:10.1f} %"),
        ("west end", f"{WEST_END:10.3f} um"),
        ("slice width", f"{slice_width:10.3f} um"),
        ("bank channel", f"{channel:10.3f} um"),
        ("south band under data", f"{core_height - data_height:10.3f} um"),
        ("rows under tag", f"{core_height - tag_height:10.3f} um"),
    ]
    for label, value in rows:
        report.write(f"{label:<26}{value}\n")
    report.write("\n")
    for inst, _, _ in placements:
        box = inst.getBBox()
        report.write(
            f"{plain_name(inst):<48} {inst.getMaster().getName():<20} {inst.getOrient():<5}"
            f" {box.xMin() / dbu:9.3f} {box.yMin() / dbu:8.3f} {box.xMax() / dbu:9.3f} {box.yMax() / dbu:8.3f}\n"
        )
print(open(os.path.join(reports, "floorplan.txt")).read())
