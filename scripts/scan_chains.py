# ============================================================================
# scan_chains.py  Scan chains traced from the netlist
# ============================================================================
import argparse
import os
import re
import sys

from netlist import Netlist, NetlistError, kit_lefs, lef_directions

CHAINS = 16
AXI_CHAINS = {15}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICG")


def trace_clock(netlist, net):
    """The port behind a clock pin, through buffers, inverters and clock gates."""
    for _ in range(1000):
        net, found = netlist.driver(net)
        if found is None:
            return net
        name, pin = found
        cell = netlist.cells[name]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.pins[name]["A"]
        elif CLOCK_GATE.match(cell):
            net = netlist.pins[name]["CLK"]
        else:
            return f"{cell} {name}/{pin}"
    return "a loop"


def trace_chain(netlist, index):
    """Flops from scan_out back to scan_in, with the inversions on the way."""
    net = f"scan_out[{index}]"
    flops = []
    inverters = 0
    for _ in range(100000):
        net, found = netlist.driver(net)
        if found is None:
            if net == f"scan_in[{index}]":
                break
            raise NetlistError(f"chain {index} ends on net {net}, not scan_in[{index}]")
        name, pin = found
        cell = netlist.cells[name]
        if BUFFER.match(cell):
            net = netlist.pins[name]["A"]
        elif INVERTER.match(cell):
            inverters += 1
            net = netlist.pins[name]["A"]
        elif SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            net = netlist.pins[name]["SI"]
        else:
            raise NetlistError(f"chain {index} passes {cell} {name}/{pin}")
    else:
        raise NetlistError(f"chain {index} does not end")

    flops.reverse()
    clocks = sorted({trace_clock(netlist, netlist.pins[flop]["CLK"]) for flop in flops})
    return {
        "chain": index,
        "length": len(flops),
        "inverters": inverters,
        "inverting": (len(flops) + inverters) % 2 == 1,
        "clocks": clocks,
        "flops": flops,
    }


def stitch_report_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\d+)\s+(clk\w*)\s+(\d+)\s", line)
            if match:
                lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
            if line.startswith("total"):
                break
    return lengths


def trace(netlist_path, stitch_report=None):
    """Chains of a netlist and the problems found with them."""
    directions = lef_directions(kit_lefs(os.environ["FLOW_HOME"]))
    netlist = Netlist(netlist_path, directions)
    chains = [trace_chain(netlist, index) for index in range(CHAINS)]
    problems = []

    # Chain clocks
    for chain in chains:
        expected = "clk_axi" if chain["chain"] in AXI_CHAINS else "clk"
        if chain["length"] == 0:
            problems.append(f"chain {chain['chain']} holds no flop")
        if chain["clocks"] != [expected]:
            problems.append(f"chain {chain['chain']} is clocked from {', '.join(chain['clocks'])}, not {expected}")

    # Every scan flop on one chain
    on_chains = sum(chain["length"] for chain in chains)
    scan_flops = sum(1 for cell in netlist.cells.values() if SCAN_FLOP.match(cell))
    if on_chains != scan_flops:
        problems.append(f"{on_chains} flops on the chains, {scan_flops} scan flops in the netlist")

    # Lengths against the stitch report
    if stitch_report:
        if not os.path.isfile(stitch_report):
            raise NetlistError(f"{stitch_report} does not exist")
        reported = stitch_report_lengths(stitch_report)
        if len(reported) != CHAINS:
            problems.append(f"{stitch_report} lists {len(reported)} chains, not {CHAINS}")
        for chain in chains:
            clock, length = reported.get(chain["chain"], (None, None))
            if length != chain["length"] or clock not in chain["clocks"]:
                problems.append(f"chain {chain['chain']}: netlist {chain['length']} flops on "
                                f"{', '.join(chain['clocks'])}, stitch report {length} on {clock}")
    return netlist, chains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-report")
    arguments = parser.parse_args()

    try:
        _, chains, problems = trace(arguments.netlist, arguments.stitch_report)
    except (NetlistError, KeyError, OSError) as error:
        sys.exit(f"scan_chains: {error}")
    for chain in chains:
        print(f"chain {chain['chain']:2d}  {chain['clocks'][0]:<8} {chain['length']:5d} flops  "
              f"{chain['inverters']} inverters  {'inverting' if chain['inverting'] else 'non-inverting'}")
    for problem in problems:
        print(f"scan_chains: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
