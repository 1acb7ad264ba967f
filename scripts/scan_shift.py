#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CHAINS = 8
PERIOD_NS = 40.0
SEED = 20
# UTP_RESET, TRIB_RESET and CIRCUIT_RESET[3:0]. UTP_RESET reaches its reset
# through ces_core's utp_reset_held_q, which takes the bit while reassembly
# is between cells, so that flop stands for it; the others are their register
# bits in spi_regs.
SOFTWARE_RESETS = 6
SOFTWARE_RESET_FLOPS = r"u_core\.(u_regs\.(trib_reset|circuit_reset(_q)?\[[0-3]\])(_q)?|utp_reset_held_q)\$"

parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a placed or routed database.")
parser.add_argument("odb", help="database whose chains are traced")
parser.add_argument("--out", default="build/checks/scan", help="work folder")
parser.add_argument("--record", help="the flow's scan_chains.tsv, compared with the traced order")
parser.add_argument("--netlist", help="simulate this netlist instead of the one written from the database")
parser.add_argument("--patterns", help="comma-separated names of the patterns to shift, default all")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
failures = []
started = time.time()


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


def finish():
    print(f"scan shift: {time.time() - started:.0f} s")
    if failures:
        sys.exit(f"SCAN SHIFT FAIL: {', '.join(failures)}")
    print("SCAN SHIFT PASS")
    sys.exit(0)


# TRACE THE CHAINS
if not Path(args.odb).is_file():
    sys.exit(f"SCAN SHIFT FAIL: no database {args.odb}")
netlist = Path(args.netlist) if args.netlist else out / "ces_chip.v"
environment = dict(os.environ, SCAN_ODB=args.odb, SCAN_OUT_DIR=str(out))
if not args.netlist:
    environment["SCAN_NETLIST"] = str(netlist)
trace = subprocess.run(["openroad", "-no_init", "-exit", str(Path(__file__).parent / "scan_chains.tcl")],
                       env=environment, capture_output=True, text=True)
(out / "trace.log").write_text(trace.stdout + trace.stderr)
for line in trace.stdout.splitlines():
    if line.startswith(("scan trace:", "FAIL", "note:")):
        print(line)
report("chain trace", trace.returncode == 0 and netlist.is_file(), f"openroad exit {trace.returncode}, see {out}/trace.log")
if failures:
    finish()

chains = [[] for _ in range(CHAINS)]
for line in (out / "chains.tsv").read_text().splitlines()[1:]:
    chain, position, flop = line.split("\t")
    if int(position) != len(chains[int(chain)]):
        sys.exit(f"SCAN SHIFT FAIL: chains.tsv out of order at {line}")
    chains[int(chain)].append(flop)
reset_sources = set((out / "reset_sources.txt").read_text().split())
chained_sources = sum(1 for chain in chains for flop in chain if flop in reset_sources)
report("reset sources", 0 < chained_sources == len(reset_sources),
       f"{len(reset_sources)} flops reach an asynchronous reset, {chained_sources} of them on chains")
software = sorted(flop for flop in reset_sources if re.match(SOFTWARE_RESET_FLOPS, flop))
report("software reset bits", len(software) == SOFTWARE_RESETS,
       f"{len(software)} of the {SOFTWARE_RESETS} CONTROL reset bits among them")

# STITCH RECORD
if args.record:
    recorded = [[] for _ in range(CHAINS)]
    for line in Path(args.record).read_text().splitlines()[1:]:
        chain, position, _, flop = line.split("\t")
        recorded[int(chain)].append(flop.replace("\\", ""))
    for index in range(CHAINS):
        same = recorded[index] == chains[index]
        first = next((position for position, pair in enumerate(zip(recorded[index], chains[index])) if pair[0] != pair[1]),
                     min(len(recorded[index]), len(chains[index])))
        report(f"chain {index} order", same,
               f"{len(chains[index])} flops as recorded" if same else f"differs from the stitch record at position {first}")

# PATTERNS
# Every flop that reaches an asynchronous reset is shifted as 1 and as 0
# against the opposite value elsewhere. Alternating bits tell any two
# neighbours apart, and a flush of zeros unloads the random pattern.
position_of = {flop: position for chain in chains for position, flop in enumerate(chain)}
longest = max(len(chain) for chain in chains)
generator = random.Random(SEED)
patterns = {
    "ones": lambda flop: 1,
    "reset_set": lambda flop: int(flop in reset_sources),
    "reset_clear": lambda flop: int(flop not in reset_sources),
    "alternating": lambda flop: position_of[flop] % 2,
    "random": lambda flop: generator.getrandbits(1),
}
if args.patterns:
    chosen = args.patterns.split(",")
    if not set(chosen) <= set(patterns):
        sys.exit(f"SCAN SHIFT FAIL: patterns are {', '.join(patterns)}, not {args.patterns}")
    patterns = {name: patterns[name] for name in chosen}
stream = []
for rule in patterns.values():
    bits = [[rule(flop) for flop in chain] for chain in chains]
    for cycle in range(longest):
        word = 0
        for index, chain in enumerate(chains):
            position = longest - 1 - cycle
            if position < len(chain) and bits[index][position]:
                word |= 1 << index
        stream.append(word)
stream += [0] * longest
(out / "stream.hex").write_text("".join(f"{word:02x}\n" for word in stream))

# CELL MODELS
# Icarus clocks a gated or buffered branch a delta cycle after the tree's
# root, so a flop there would take its neighbour's new value. Every
# flip-flop output gets a 0.1 ns delay to avoid that race.
cells = (KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v").read_text()
cells, delayed = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #0.1 (\1, \2);", cells)
(out / "sg13g2_stdcell_delayed.v").write_text(cells)
flop_models = re.findall(r"module (sg13g2_sdfrbpq_\d)\b.*?endmodule", cells, re.S)
patched = all("buf #0.1 (Q," in body for body in re.findall(r"module sg13g2_sdfrbpq_\d\b.*?endmodule", cells, re.S))
report("cell models", delayed > 0 and flop_models and patched, f"{delayed} flip-flop outputs delayed")

# TESTBENCH
lines = [
    "`timescale 1ns/10ps",
    "module scan_shift_tb;",
    "  reg clock = 1'b0;",
    "  reg [7:0] scan_in = 8'h00;",
    "  reg [7:0] stream [0:%d];" % (len(stream) - 1),
    "  wire [15:0] rx_data;",
    "  integer cycle;",
    "  integer position;",
    "  integer errors = 0;",
    "  integer state_errors = 0;",
    "  integer compared = 0;",
    "",
    f"  always #{PERIOD_NS / 2} clock = ~clock;",
    "",
    "  ces_chip dut (",
    "    .core_clk(clock), .utp_clk(clock), .trib_clk(clock), .rst_n(1'b1), .test_mode(1'b1), .scan_en(1'b1),",
    "    .spi_sclk(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso(), .irq_n(),",
    "    .utp_rx_addr(5'd31), .utp_rx_enb_n(1'b1), .utp_rx_data(rx_data), .utp_rx_soc(), .utp_rx_prty(), .utp_rx_clav(),",
    "    .utp_tx_addr(5'd31), .utp_tx_enb_n(1'b1), .utp_tx_data({8'h00, scan_in}), .utp_tx_soc(1'b0), .utp_tx_prty(1'b0),",
    "    .utp_tx_clav(), .trib_sync(1'b0), .trib_add_data(8'h00), .trib_add_valid(1'b0), .trib_drop_data(), .trib_drop_valid()",
    "  );",
    "",
]
for index, chain in enumerate(chains):
    length = len(chain)
    lines.append(f"  reg [{length - 1}:0] model_{index};")
    lines.append(f"  wire [{length - 1}:0] state_{index};")
    for position, flop in enumerate(chain):
        lines.append(f"  assign state_{index}[{position}] = dut.\\{flop} .Q;")
    lines.append("")

lines += [
    "  initial begin",
    f"    $readmemh(\"{(out / 'stream.hex').resolve()}\", stream);",
]
for index, chain in enumerate(chains):
    lines.append(f"    model_{index} = {{{len(chain)}{{1'bx}}}};")
lines += [
    f"    for (cycle = 0; cycle < {len(stream)}; cycle = cycle + 1) begin",
    "      @(negedge clock);",
]
for index, chain in enumerate(chains):
    last = len(chain) - 1
    lines += [
        f"      if (model_{index}[{last}] !== 1'bx) begin",
        "        compared = compared + 1;",
        f"        if (rx_data[{index}] !== model_{index}[{last}]) begin",
        "          errors = errors + 1;",
        f"          if (errors <= 20) $display(\"OUT chain {index} cycle %0d got %b expected %b\", cycle, rx_data[{index}], model_{index}[{last}]);",
        "        end",
        "      end",
    ]
lines += [
    f"      if (cycle % {longest} == 0 && cycle > 0) begin",
]
for index, chain in enumerate(chains):
    lines += [
        f"        if (state_{index} !== model_{index}) begin",
        "          state_errors = state_errors + 1;",
        f"          $display(\"STATE chain {index} differs after pattern %0d\", cycle / {longest} - 1);",
        f"          for (position = 0; position < {len(chain)}; position = position + 1)",
        f"            if (state_{index}[position] !== model_{index}[position])",
        f"              $display(\"FLOP chain {index} position %0d got %b expected %b\", position, state_{index}[position], model_{index}[position]);",
        "        end",
    ]
lines += [
    "      end",
    "      scan_in = stream[cycle];",
]
for index, chain in enumerate(chains):
    if len(chain) > 1:
        lines.append(f"      model_{index} = {{model_{index}[{len(chain) - 2}:0], scan_in[{index}]}};")
    else:
        lines.append(f"      model_{index} = scan_in[{index}];")
lines += [
    "    end",
    "    $display(\"RESULT %0d errors in %0d output bits, %0d chain states wrong\", errors, compared, state_errors);",
    "    $finish;",
    "  end",
    "endmodule",
    "",
    "// Bond pads are drawn cells with no function.",
    "module bondpad_70x70 (inout pad);",
    "endmodule",
]
testbench = out / "scan_shift_tb.v"
testbench.write_text("\n".join(lines) + "\n")

# SIMULATION
simulation = out / "scan_shift.vvp"
sources = [
    testbench,
    netlist,
    out / "sg13g2_stdcell_delayed.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
# The memory model's timing branch takes its inputs from $setuphold's delayed
# signals, which Icarus leaves undriven, so its functional branch is used.
build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(simulation), *map(str, sources)],
                       capture_output=True, text=True)
(out / "iverilog.log").write_text(build.stdout + build.stderr)
errors = [line for line in (build.stdout + build.stderr).splitlines() if "error" in line.lower()]
report("compile", build.returncode == 0 and not errors, f"iverilog exit {build.returncode}" + (f", {errors[0]}" if errors else ""))
if failures:
    finish()

run = subprocess.run(["vvp", "-n", str(simulation)], capture_output=True, text=True)
(out / "vvp.log").write_text(run.stdout + run.stderr)
result = re.search(r"^RESULT (\d+) errors in (\d+) output bits, (\d+) chain states wrong$", run.stdout, re.M)
for line in run.stdout.splitlines():
    if line.startswith(("OUT", "STATE")):
        print(line)
flop_lines = [line for line in run.stdout.splitlines() if line.startswith("FLOP")]
for line in flop_lines[:10]:
    chain, position = map(int, re.findall(r"chain (\d+) position (\d+)", line)[0])
    print(f"{line} ({chains[chain][position]})")
if not result:
    report("simulation", False, f"vvp exit {run.returncode}, no result line; see {out}/vvp.log")
    finish()
expected_bits = sum(len(stream) - len(chain) for chain in chains)
report("scan out", int(result[1]) == 0 and int(result[2]) == expected_bits,
       f"{result[1]} errors in {result[2]} bits (expected {expected_bits}) over {len(patterns)} patterns")
report("chain state", int(result[3]) == 0,
       f"{result[3]} of {len(patterns) * CHAINS} loaded chains differ from their pattern ({', '.join(patterns)})")
for index, chain in enumerate(chains):
    print(f"chain {index}: {len(chain)} flops, first {chain[0]}, last {chain[-1]}")
finish()
