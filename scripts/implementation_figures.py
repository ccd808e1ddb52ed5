# ============================================================================
# implementation_figures.py  Clock tree and area figures of one corner
# ============================================================================
import argparse
import glob
import json
import os
import re
import sys

from openroad import Design, Tech, Timing

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--corner", choices=["slow", "fast"], required=True)
parser.add_argument("--mode", choices=["func", "shift"], required=True)
parser.add_argument("--parasitics", required=True, help="SPEF file, or 'placement' for the placement estimate")
parser.add_argument("--liberty", required=True, help="folder of the corner's unpacked Liberty files")
parser.add_argument("--output", required=True)
parser.add_argument("--extra-sdc", default="")
parser.add_argument("--perturb", choices=["slvt"])
arguments = parser.parse_args()

CLOCKS = ("clk", "clk_axi")
CLOCK_PINS = ("CLK", "clk", "rclk", "wclk")
PS = 1e-12


def fail(message):
    sys.exit(f"implementation_figures: {message}")


for path in (arguments.odb, f"constraints/{arguments.mode}.sdc"):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
if arguments.parasitics != "placement" and not os.path.isfile(arguments.parasitics):
    fail(f"{arguments.parasitics} does not exist")
libraries = sorted(glob.glob(os.path.join(arguments.liberty, "*.lib")))
if len(libraries) < 5:
    fail(f"only {len(libraries)} Liberty files in {arguments.liberty}")

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    return design.evalTclString(command)


# ----------------------------------------------------------------------------
# Area and threshold voltage mix
# ----------------------------------------------------------------------------
def signal_pins(master):
    return any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


def physical_only(master):
    return master.isFiller() or master.getName().startswith(("FILLER", "DECAP")) or not signal_pins(master)


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
if arguments.perturb == "slvt":
    # Every third LVT or RVT logic cell takes its SLVT twin in memory, so the
    # share check sees about a third of the cells as SLVT.
    tcl(f"read_lef {platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef")
    db = design.getDb()
    swapped = 0
    for index, inst in enumerate(block.getInsts()):
        name = inst.getMaster().getName()
        if index % 3 or physical_only(inst.getMaster()) or not re.search(r"_ASAP7_75t_[LR]$", name):
            continue
        twin = db.findMaster(re.sub(r"_ASAP7_75t_[LR]$", "_ASAP7_75t_SL", name))
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    if swapped == 0:
        fail("the slvt perturbation swapped no cell")
    print(f"perturbation: {swapped} cells swapped to SLVT")

core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
placed_area = 0.0
macro_area = 0.0
threshold = {"L": 0, "R": 0, "SL": 0, "other": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
        continue
    if master.isFiller() or master.getName().startswith(("FILLER", "DECAP")):
        continue
    placed_area += area
    if physical_only(master):
        continue
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
    threshold[match.group(1) if match else "other"] += 1
logic_cells = sum(threshold.values())

# ----------------------------------------------------------------------------
# Liberty, constraints and parasitics
# ----------------------------------------------------------------------------
tcl("suppress_message STA 1212")
for library in libraries:
    tcl(f"read_liberty {library}")
tcl(f"source {platform}/setRC.tcl")

# Clock-path slew limits are collected as the SDC sets them, with the
# values converted to seconds and each clock by its source port.
tcl("""
set ::clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
        set value {}
        set objects {}
        set edges {}
        foreach word $args {
            if {$word in {-rise -fall}} {
                lappend edges [string range $word 1 end]
            } elseif {[string match -* $word]} {
                continue
            } elseif {$value eq {}} {
                set value $word
            } else {
                lappend objects {*}$word
            }
        }
        foreach object $objects {
            foreach source [get_property $object sources] {
                lappend ::clock_slew_limits "[get_full_name $source] [sta::time_ui_sta $value] [join $edges ,]"
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
""")
tcl("set ::clock_tree_built 1")
tcl(f"source constraints/{arguments.mode}.sdc")
if arguments.extra_sdc:
    tcl(f"source {arguments.extra_sdc}")
limits = [entry.split(" ") for entry in tcl("join $::clock_slew_limits {;}").split(";") if entry]

# Skew and insertion are the tree's own, so the derates that the SDC sets for
# path timing are taken off; the budget counts them separately.
tcl("unset_timing_derate")

if arguments.parasitics == "placement":
    tcl("estimate_parasitics -placement")
else:
    tcl(f"read_spef {arguments.parasitics}")

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# The network is traced from each clock port through combinational cells and
# through clock gates from CLK to GCLK, as the timer propagates a clock. It
# ends at register and macro pins, which are the sinks.
timing = Timing(design)


def clock_network(port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no clock port {port}")
    found = []
    seen = set()
    nets = [bterm.getNet()]
    while nets:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if not iterm.isInputSignal():
                found.append((iterm, False))
                continue
            if master.getName().startswith("ICG"):
                found.append((iterm, False))
                if iterm.getMTerm().getName() == "CLK":
                    nets += [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet()]
            elif master.isBlock() or design.isSequential(master):
                found.append((iterm, iterm.getMTerm().getName() in CLOCK_PINS))
            else:
                found.append((iterm, False))
                nets += [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet()]
    return found


pins = []
owner = {}
for clock in CLOCKS:
    for iterm, sink in clock_network(clock):
        key = (iterm.getInst().getId(), iterm.getMTerm().getName())
        if key in owner and owner[key] != clock:
            fail(f"{design.getITermName(iterm)} is on both clock trees")
        owner[key] = clock
        pins.append((iterm, clock, sink))
if not any(sink for _, _, sink in pins):
    fail("no register clock pin found on the clock trees")

figures = {
    "odb": arguments.odb,
    "corner": arguments.corner,
    "mode": arguments.mode,
    "parasitics": arguments.parasitics,
    "extra_sdc": arguments.extra_sdc,
    "perturb": arguments.perturb,
    "core_area_um2": core_area,
    "cell_area_um2": placed_area,
    "macro_area_um2": macro_area,
    "utilization_pct": 100.0 * (placed_area + macro_area) / core_area,
    "logic_cells": logic_cells,
    "threshold_cells": threshold,
    "slvt_pct": 100.0 * threshold["SL"] / max(logic_cells, 1),
    "clock_pins": len(pins),
    "clocks": {},
    "slew_limits": [],
}
for entry in limits:
    if len(entry) not in (2, 3):
        fail(f"unparsed clock-path slew limit: {' '.join(entry)}")
    if entry[0] not in CLOCKS:
        fail(f"a clock-path slew limit is set on a clock from {entry[0]}, which has no traced tree")
    figures["slew_limits"].append({"clock": entry[0], "limit_ps": float(entry[1]) / PS,
                                   "edges": entry[2] if len(entry) == 3 and entry[2] else "rise,fall"})

# ----------------------------------------------------------------------------
# Insertion delay of the register and macro clock pins
# ----------------------------------------------------------------------------
for clock in CLOCKS:
    sinks = [iterm for iterm, source, sink in pins if sink and source == clock]
    arrivals = [timing.getPinArrival(iterm, Timing.Rise, Timing.Max) / PS for iterm in sinks]
    arrivals = [value for value in arrivals if abs(value) < 1e6]
    figures["clocks"][clock] = {
        "sinks": len(sinks),
        "sinks_without_arrival": len(sinks) - len(arrivals),
        "insertion_min_ps": min(arrivals) if arrivals else None,
        "insertion_mean_ps": sum(arrivals) / len(arrivals) if arrivals else None,
        "insertion_max_ps": max(arrivals) if arrivals else None,
    }

# ----------------------------------------------------------------------------
# Skew over timed paths
# ----------------------------------------------------------------------------
# report_clock_skew is called without -clocks because the option fails in
# this OpenSTA build ("can't read clks"), and the report is split by clock.
work = os.path.dirname(os.path.abspath(arguments.output))
for check in ("setup", "hold"):
    report = os.path.join(work, f"skew_{arguments.corner}_{arguments.mode}_{check}.rpt")
    tcl(f"report_clock_skew -{check} -digits 2 > {report}")
    with open(report) as handle:
        text = handle.read()
    for block_text in re.split(r"(?m)^Clock ", text)[1:]:
        name = block_text.split()[0]
        values = {}
        for line in block_text.splitlines()[1:]:
            match = re.match(r"^\s*(-?[\d.]+)\s+(source latency|target latency|clock uncertainty|CRPR|"
                             r"setup skew|hold skew)\b", line)
            if match:
                values[match.group(2)] = float(match.group(1))
            elif line.strip() and not set(line.strip()) <= {"-"}:
                fail(f"unparsed line in {report}: {line.strip()}")
        if f"{check} skew" not in values or "clock uncertainty" not in values:
            fail(f"no {check} skew for {name} in {report}")
        entry = figures["clocks"].setdefault(name, {})
        entry[f"{check}_skew_ps"] = values[f"{check} skew"] - values["clock uncertainty"]
        entry[f"{check}_skew_report_ps"] = values[f"{check} skew"]

# ----------------------------------------------------------------------------
# Slew at every pin of the clock tree
# ----------------------------------------------------------------------------
slews = []
for iterm, clock, _ in pins:
    slews.append((timing.getPinSlew(iterm, Timing.Max) / PS, design.getITermName(iterm).replace("\\", ""), clock))
for clock in CLOCKS:
    bterm = block.findBTerm(clock)
    if bterm is not None:
        slews.append((timing.getPinSlew(bterm, Timing.Max) / PS, clock, clock))
figures["slew_max_ps"] = {clock: max((value for value, _, source in slews if source == clock), default=None)
                         for clock in CLOCKS}
over = []
for limit in figures["slew_limits"]:
    for value, name, clock in slews:
        if clock == limit["clock"] and value > limit["limit_ps"]:
            over.append({"pin": name, "clock": clock, "slew_ps": value, "limit_ps": limit["limit_ps"]})
over.sort(key=lambda entry: entry["limit_ps"] - entry["slew_ps"])
figures["slew_pins"] = len(slews)
figures["slew_over_count"] = len(over)
figures["slew_over"] = over[:20]

with open(arguments.output, "w") as handle:
    json.dump(figures, handle, indent=1)
print(f"implementation_figures: {arguments.output}")
