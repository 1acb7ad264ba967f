#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

KIT_CELLS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"

parser = argparse.ArgumentParser(description="SDF that gives every flip-flop of a netlist a clock-to-output delay.")
parser.add_argument("netlist", help="gate-level netlist of ces_chip")
parser.add_argument("sdf", help="file to write")
parser.add_argument("--delay", type=float, default=0.1, help="clock-to-output delay in ns")
args = parser.parse_args()

# FLIP-FLOP CELLS OF THE KIT
# A flip-flop is a model with a path from the rising clock to an output.
# The clock gates' path goes to GCLK and must stay at zero.
if not KIT_CELLS.is_file():
    sys.exit(f"flop delay SDF: no cell models at {KIT_CELLS}")
flop_outputs = {}
for name, body in re.findall(r"^module (\w+)\b(.*?)^endmodule", KIT_CELLS.read_text(), re.S | re.M):
    outputs = sorted(set(re.findall(r"\(posedge CLK => \((Q\w*)\s*:", body)))
    if outputs:
        flop_outputs[name] = outputs
if not flop_outputs:
    sys.exit("flop delay SDF: no flip-flop found among the kit's cell models")

# INSTANCES IN THE NETLIST
netlist = Path(args.netlist)
if not netlist.is_file():
    sys.exit(f"flop delay SDF: no netlist {netlist}")
instance = re.compile(r"^\s*(" + "|".join(sorted(flop_outputs)) + r")\s+(\\\S+|\w+)\s*\(", re.M)
flops = instance.findall(netlist.read_text())
if not flops:
    sys.exit(f"flop delay SDF: no flip-flop instance in {netlist}")


# Escaped Verilog names lose their backslash in the simulator, and every
# character of them that is not a word character is escaped in SDF.
def sdf_name(verilog_name):
    return re.sub(r"(\W)", r"\\\1", verilog_name.lstrip("\\"))


# SDF
lines = ["(DELAYFILE", '(SDFVERSION "3.0")', '(DESIGN "ces_chip")', "(TIMESCALE 1ns)"]
for cell, name in flops:
    paths = " ".join(f"(IOPATH (posedge CLK) {output} ({args.delay}) ({args.delay}))" for output in flop_outputs[cell])
    lines.append(f'(CELL (CELLTYPE "{cell}") (INSTANCE {sdf_name(name)}) (DELAY (ABSOLUTE {paths})))')
lines.append(")")
Path(args.sdf).parent.mkdir(parents=True, exist_ok=True)
Path(args.sdf).write_text("\n".join(lines) + "\n")

counts = {}
for cell, _ in flops:
    counts[cell] = counts.get(cell, 0) + 1
print(f"flop delay SDF: {len(flops)} flip-flops get {args.delay} ns from clock to output ("
      + ", ".join(f"{cell} {count}" for cell, count in sorted(counts.items())) + ")")
