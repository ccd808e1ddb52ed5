# ============================================================================
# cell_models.py  Run-time ASAP7 cell models for netlist simulation
# ============================================================================
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--form", choices=["udp", "liberty"], required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--clock-to-q-ns", type=float, default=0.02)
arguments = parser.parse_args()

flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    sys.exit("cell_models: FLOW_HOME is not set")
platform = os.path.join(flow_home, "platforms", "asap7")
work = os.path.dirname(os.path.abspath(arguments.output))
os.makedirs(work, exist_ok=True)
FLAVOURS = ("R", "L", "SL")
LIBERTY_DATES = {"SIMPLE": "211120", "INVBUF": "220122", "AO": "211120", "OA": "211120", "SEQ": "220123"}


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"cell_models: {path} is missing")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def one(pattern):
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        sys.exit(f"cell_models: {len(found)} files match {pattern}")
    return found[0]


# ----------------------------------------------------------------------------
# Kit Verilog with UDPs, for Icarus
# ----------------------------------------------------------------------------
# Flop outputs move a little after the clock edge. With zero delays, a flop
# behind a clock buffer or a clock gate would otherwise take the new value of
# a flop that sits closer to the clock pin.
def udp_models():
    models = os.path.join(platform, "verilog", "stdcell")
    sources = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
    flop_output = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)
    delay = f"#{arguments.clock_to_q_ns} " if arguments.clock_to_q_ns > 0 else ""
    text = []
    for name in sources:
        source = flop_output.sub(rf"\1buf {delay}(\2, \3);", read(os.path.join(models, name)))

        # The kit ships RVT models only. LVT and SLVT cells share their function.
        for flavour in FLAVOURS:
            text.append(f"// {name}, {flavour}VT names\n")
            text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source))
    return "".join(text)


# ----------------------------------------------------------------------------
# Functions from Liberty, for Verilator
# ----------------------------------------------------------------------------
# Yosys leaves out the clock gates, whose Liberty holds a state table, and the
# cells without function, so both are written here.
def liberty_models():
    liberty = os.path.join(platform, "lib", "NLDM")
    script = []
    for flavour in FLAVOURS:
        for group, date in LIBERTY_DATES.items():
            source = one(os.path.join(liberty, f"asap7sc7p5t_{group}_{flavour}VT_TT_nldm_{date}.lib*"))
            unpacked = os.path.join(work, f"{group}_{flavour}VT_TT.lib")
            with open(unpacked, "w") as handle:
                handle.write(read(source))
            script.append(f"read_liberty -ignore_miss_func {unpacked}")
    functions = os.path.join(work, "cells_from_liberty.v")
    script.append(f"write_verilog -noattr {functions}")
    script_file = os.path.join(work, "cells_from_liberty.ys")
    with open(script_file, "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", script_file], env=dict(os.environ, TMPDIR="/tmp"),
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.exit(f"cell_models: yosys failed\n{result.stdout}")
    text = [read(functions)]

    kit_verilog = read(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v"))
    gates = sorted(set(re.findall(r"^module (ICG\w+)_ASAP7_75t_R\b", kit_verilog, re.MULTILINE)))
    empty = sorted(set(re.findall(r"^module (\w+)_ASAP7_75t_R\b",
                                  read(os.path.join(platform, "verilog", "stdcell", "empty.v")), re.MULTILINE)))
    if not gates or not empty:
        sys.exit("cell_models: no clock gate or physical cell names in the kit Verilog")
    for flavour in FLAVOURS:
        for gate in gates:
            text.append(f"""
module {gate}_ASAP7_75t_{flavour} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
""")
        for cell in empty:
            text.append(f"\nmodule {cell}_ASAP7_75t_{flavour};\nendmodule\n")
    return "".join(text)


text = udp_models() if arguments.form == "udp" else liberty_models()
with open(arguments.output, "w") as handle:
    handle.write(f"// generated by scripts/cell_models.py --form {arguments.form} from the ASAP7 views in $FLOW_HOME\n")
    handle.write(text)
print(f"cell_models: {arguments.output}")
