#!/usr/bin/env python3
import argparse
import math
import re
import struct
import sys
import tomllib
import zlib
from collections import defaultdict
from pathlib import Path

import numpy

import current_density
from current_density import CheckError, Judged, Limits, SupplyGrid

MEMORY_CUTS = ("Via1", "Via2", "Via3", "Via4", "TopVia1")
TOP_LAYERS = ("TopMetal1", "TopVia2", "TopMetal2")
GROUPS = ("memory via stacks", "pad entries", "Metal5 straps", "TopMetal1 and TopMetal2 straps", "rails and channel stacks")

parser = argparse.ArgumentParser(description="Static IR and per-segment current of both core rails from a sign-off IR run.")
parser.add_argument("run", help="sign-off output folder with ir/, power/ and activity/")
parser.add_argument("--grid", required=True, help="supply wires, vias and landmarks from scripts/supply_grid.tcl")
parser.add_argument("--config", default="signoff/ces_chip.toml")
parser.add_argument("--label", required=True, help="name of the run in the report and pictures")
parser.add_argument("--out", required=True, help="folder for supply.txt and the drop maps")
parser.add_argument("--lef", default=current_density.DEFAULT_LEF)
parser.add_argument("--derate", type=float, default=0.6)
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--limit-pct", type=float, default=2.0, help="static drop allowed at the scaled power")
parser.add_argument("--entry-um", type=float, default=120.0, help="reach of a pad entry around its feed point")
parser.add_argument("--pixel-um", type=float, default=8.0)
parser.add_argument("--worst", type=int, default=3, help="segments listed per group and layer")
args = parser.parse_args()

run = Path(args.run)
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
lines = []


def say(text=""):
    lines.append(text)


def fail(text):
    sys.exit(f"SUPPLY REPORT FAIL: {text}")


# CONFIGURATION
config = tomllib.loads(Path(args.config).read_text())
limits_file = tomllib.loads(Path(config["include"]).read_text()) if "include" in config else {}
power = config.get("power")
if not power or "sources" not in power:
    fail(f"{args.config} has no [power] table with sources")
corners = config.get("corner", []) + limits_file.get("corner", [])
corner = power.get("corner") or next((entry["name"] for entry in corners if entry.get("role") == "typical"), None)
match = re.search(r"(\d+)p(\d+)V", corner or "")
if not match:
    fail(f"no supply voltage in the power corner {corner}")
volts = float(f"{match.group(1)}.{match.group(2)}")
memory_masters = [entry["name"] for entry in config.get("macro", [])]
budget_mw = power.get("macro_mw", {})


# WINDOW
def window_edge(value):
    if isinstance(value, (int, float)):
        return float(value)
    log = run / "activity" / "run.log"
    if not log.is_file():
        fail(f"{log} is missing, so the window edge {value} is unknown")
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 3 and words[:2] == ["FIGURE", value]:
            return float(words[2])
    fail(f"{log} prints no FIGURE {value}")


window = (window_edge(power["from_ns"]), window_edge(power["to_ns"]))


# POWER
solve_mw = {}
for net in ("VDD", "VSS"):
    log = run / "ir" / f"{net}.log"
    found = re.search(r"^Total power\s*:\s*(\S+) W", log.read_text() if log.is_file() else "", re.MULTILINE)
    if not found:
        fail(f"{log} gives no total power")
    solve_mw[net] = float(found.group(1)) * 1000

grid = SupplyGrid(args.grid)
ring_names = {name for kind, name, _ in grid.instances if kind in ("pad", "ring")}
table = run / "power" / "instances.tsv"
if not table.is_file():
    fail(f"{table} is missing")
simulated = defaultdict(float)
memory_sim = {}
with open(table) as stream:
    header = stream.readline().rstrip("\n").split("\t")
    if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
        fail(f"{table} is not an instance power table")
    for number, line in enumerate(stream, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            watts = float(fields[-1])
        except ValueError:
            fail(f"{table} line {number} does not parse")
        if fields[1] in memory_masters:
            memory_sim[fields[0]] = (fields[1], watts * 1000)
            simulated["memories"] += watts * 1000
        elif fields[0] in ring_names:
            simulated["pad ring"] += watts * 1000
        else:
            simulated["cells"] += watts * 1000
if not memory_sim:
    fail(f"{table} holds no memory of {', '.join(memory_masters)}")
memory_budget = sum(budget_mw.get(master, 0.0) for master, _ in memory_sim.values())
per_memory = sorted({budget_mw.get(master, 0.0) for master, _ in memory_sim.values()})
solved_mw = simulated["cells"] + simulated["memories"] + memory_budget
if any(abs(value - solved_mw) > 0.01 * solved_mw for value in solve_mw.values()):
    fail(f"the solver's logs give {solve_mw} mW, the power table and the budget {solved_mw:.1f} mW")

say(f"SUPPLY REPORT, run {args.label}")
say(f"Sign-off IR folder {run}, grid {args.grid}, {args.config} [power].")
say(f"Every figure is at {args.scale} times the workload's peak: currents and drops of the solve times {args.scale}.")
say()
say("POWER")
say(f"  workload         {power.get('workload', '')}, window {window[0]:,.0f} to {window[1]:,.0f} ns ({(window[1] - window[0]) / 1000:.1f} us),"
    f" edges {power['from_ns']} and {power['to_ns']}")
say(f"  corner           {corner}, {volts:.2f} V")
say(f"  solved           {solved_mw:.1f} mW ({solve_mw['VDD']:.0f} mW in ir/VDD.log), {args.scale * solved_mw:.1f} mW at {args.scale} x")
say(f"  logic cells      {simulated['cells']:.1f} mW simulated")
say(f"  memories         {len(memory_sim)} x {'/'.join(f'{value:g}' for value in per_memory)} mW budget"
    f" + {simulated['memories']:.2f} mW simulated = {memory_budget + simulated['memories']:.1f} mW (estimate)")
say(f"  pad ring         {simulated['pad ring']:.1f} mW simulated, left out of the solve")
say("  The memory budget is the power of a macro writing every cycle at the typical corner, not a simulated figure,")
say("  and the solve spreads it over the pins of the macro's abstract. Figures marked (E) rest on it directly.")
say()
say("  feed points (sign-off's sources, held at the ideal supply)")
feeds = {}
for net, points in power["sources"].items():
    feeds[net] = [(float(x), float(y)) for _, x, y in points]
    for layer, x, y in points:
        say(f"    {net:<4} {layer:<10} ({x:7.1f}, {y:7.1f})  {grid.place((x, y), net)}")
say()


# STATIC IR
limit_mv = 1000 * volts * args.limit_pct / 100
drops = {}
say(f"STATIC IR AT {args.scale} x PEAK (limit {args.limit_pct:g}%, {limit_mv:.1f} mV)")
say(f"  {'net':<5}{'worst mV':>9}{'%':>7}{'mean mV':>9}  where")
try:
    for net, ground in (("VDD", False), ("VSS", True)):
        rows = current_density.read_voltages(run / "ir" / f"{net}.voltage.csv")
        drop = numpy.array([(row[4] if ground else volts - row[4]) * 1000 * args.scale for row in rows])
        xy = numpy.array([(row[2], row[3]) for row in rows])
        names = [f"{row[0]}/{row[1]}" for row in rows]
        drops[net] = (xy, drop, names)
        value, (instance, terminal, x, y, _) = current_density.worst_drop(rows, volts, ground)
        say(f"  {net:<5}{1000 * value * args.scale:9.1f}{100 * value * args.scale / volts:7.2f}{drop.mean():9.1f}"
            f"  {instance}/{terminal} ({x:.1f}, {y:.1f})")
except CheckError as error:
    fail(str(error))
say()
say("  worst memory supply pin (E)")
for net, (xy, drop, names) in drops.items():
    pins = [(drop[index], names[index]) for index, name in enumerate(names) if name.split("/")[0] in memory_sim]
    if not pins:
        fail(f"ir/{net}.voltage.csv holds no memory pin")
    value, name = max(pins)
    say(f"    {net:<4} {value:5.1f} mV  {name}")
say()


# SEGMENTS
try:
    limits = Limits(args.lef, args.derate)
    judged = {net: Judged(grid, limits, net, current_density.read_currents(run / "ir" / f"{net}.current.csv", limits), args.scale)
              for net in ("VDD", "VSS")}
except CheckError as error:
    fail(str(error))


def group_of(net, layer, point):
    if layer in MEMORY_CUTS and grid.macro_at(point):
        return GROUPS[0]
    if layer in TOP_LAYERS and any(math.dist(point, feed) <= args.entry_um for feed in feeds.get(net, [])):
        return GROUPS[1]
    if layer == "Metal5":
        return GROUPS[2]
    if layer in TOP_LAYERS:
        return GROUPS[3]
    return GROUPS[4]


worst_layer = defaultdict(dict)               # layer -> net -> segment
worst_group = defaultdict(list)               # (group, layer) -> segments
counts = defaultdict(int)
for net, result in judged.items():
    if result.unplaced:
        fail(f"{net}: {len(result.unplaced)} segments lie on no grid wire or via and in no macro, pad or cell")
    by_group = defaultdict(list)
    for layer, ratio, milliamps, size, point in result.segments:
        counts[layer] += 1
        entry = (ratio, milliamps, size, point, net)
        if ratio > worst_layer[layer].get(net, (-1,))[0]:
            worst_layer[layer][net] = entry
        by_group[(group_of(net, layer, point), layer)].append(entry)
    for key, entries in by_group.items():
        worst_group[key].extend(sorted(entries, reverse=True)[:args.worst])


def estimate(point):
    return " (E)" if grid.macro_at(point) else ""


say(f"CURRENT DENSITY AT {args.scale} x PEAK (share of {100 * args.derate:.0f}% of the LEF's DCCURRENTDENSITY)")
say(f"  {'layer':<10}{'limit':>14}{'segments':>10}{'VDD':>8}{'VSS':>8}  worst")
for layer in limits.layers():
    if layer not in worst_layer:
        continue
    ratio, milliamps, size, point, net = max(worst_layer[layer].values())
    shares = "".join(f"{100 * worst_layer[layer][name][0]:7.1f}%" if name in worst_layer[layer] else f"{'-':>8}"
                     for name in ("VDD", "VSS"))
    say(f"  {layer:<10}{limits.per_unit[layer]:>7.3g} {limits.unit(layer):<6}{counts[layer]:>10}{shares}  {net} {milliamps:.3f} mA,"
        f" {size}, ({point[0]:.1f}, {point[1]:.1f}), {grid.place(point, net)}{estimate(point)}")
say()
for group in GROUPS:
    say(f"  {group}")
    for layer in limits.layers():
        for ratio, milliamps, size, point, net in sorted(worst_group.get((group, layer), []), reverse=True)[:args.worst]:
            say(f"    {layer:<10}{net:<5}{100 * ratio:6.1f}%  {milliamps:8.3f} mA  {size:<14} ({point[0]:7.1f}, {point[1]:7.1f})"
                f"  {grid.place(point, net)}{estimate(point)}")
    say()
say("  not judged (inside a cell, a macro's abstract or a pad ring cell, where the grid has no wire)")
for net, result in judged.items():
    for (layer, kind), (count, largest) in sorted(result.left_out.items()):
        say(f"    {net:<5}{layer:<10}{count:>7} segments inside {current_density.OUTSIDE_GRID[kind]}, largest {largest:.3f} mA")
say()


# DROP MAPS
FONT = {
    "A": ".###.#...##...#######...##...##...#", "B": "####.#...##...#####.#...##...#####.",
    "C": ".###.#...##....#....#....#...#.###.", "D": "####.#...##...##...##...##...#####.",
    "E": "######....#....####.#....#....#####", "F": "######....#....####.#....#....#....",
    "G": ".###.#...##....#.####...##...#.####", "H": "#...##...##...#######...##...##...#",
    "I": ".###...#....#....#....#....#...###.", "J": "..###...#....#....#....#.#..#..##..",
    "K": "#...##..#.#.#..##...#.#..#..#.#...#", "L": "#....#....#....#....#....#....#####",
    "M": "#...###.###.#.##.#.##...##...##...#", "N": "#...##...###..##.#.##..###...##...#",
    "O": ".###.#...##...##...##...##...#.###.", "P": "####.#...##...#####.#....#....#....",
    "Q": ".###.#...##...##...##.#.##..#..##.#", "R": "####.#...##...#####.#.#..#..#.#...#",
    "S": ".#####....#.....###.....#....#####.", "T": "#####..#....#....#....#....#....#..",
    "U": "#...##...##...##...##...##...#.###.", "V": "#...##...##...#.#.#..#.#...#....#..",
    "W": "#...##...##...##.#.##.#.##.#.#.#.#.", "X": "#...##...#.#.#...#...#.#.#...##...#",
    "Y": "#...##...#.#.#...#....#....#....#..", "Z": "#####....#...#...#...#...#....#####",
    "0": ".###.#...##..###.#.###..##...#.###.", "1": "..#...##....#....#....#....#...###.",
    "2": ".###.#...#....#...#...#...#...#####", "3": "####.....#....#.###.....#....#####.",
    "4": "...#...##..#.#.#..#.#####...#....#.", "5": "######....####.....#....##...#.###.",
    "6": ".###.#....#....####.#...##...#.###.", "7": "#####....#...#...#...#....#....#...",
    "8": ".###.#...##...#.###.#...##...#.###.", "9": ".###.#...##...#.####....#....#.###.",
    ".": "..........................##...##..", ",": "....................##....#...#....",
    "-": "...............#####...............", "%": "##..###..#...#...#...#...#..###..##",
    "m": "..........##.#.#.#.##.#.##.#.##.#.#", "(": "...#...#...#....#....#.....#.....#.",
    ")": ".#.....#.....#....#....#...#...#...", "/": "....#....#...#...#...#...#....#....",
    " ": "." * 35,
}
VIRIDIS = [(0.0, (68, 1, 84)), (0.13, (72, 36, 117)), (0.25, (59, 82, 139)), (0.38, (44, 114, 142)), (0.5, (33, 145, 140)),
           (0.63, (40, 174, 128)), (0.75, (94, 201, 98)), (0.88, (173, 220, 48)), (1.0, (253, 231, 37))]
OVER = (230, 30, 30)
BACKGROUND = (48, 48, 48)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


def colours(values):
    positions = [stop for stop, _ in VIRIDIS]
    values = numpy.clip(numpy.nan_to_num(values), 0, 1)
    rgb = numpy.stack([numpy.interp(values, positions, [colour[channel] for _, colour in VIRIDIS]) for channel in range(3)], axis=-1)
    return rgb.astype(numpy.uint8)


def text(image, left, top, words, colour, size=2):
    for character in words:
        glyph = FONT.get(character if character == "m" else character.upper(), FONT[" "])
        for index, bit in enumerate(glyph):
            if bit == "#":
                row, column = divmod(index, 5)
                image[top + row * size:top + (row + 1) * size, left + column * size:left + (column + 1) * size] = colour
        left += 6 * size
    return left


def rectangle(image, left, top, right, bottom, colour):
    image[top:bottom + 1, left] = colour
    image[top:bottom + 1, right] = colour
    image[top, left:right + 1] = colour
    image[bottom, left:right + 1] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


boxes = [box for _, _, box in grid.instances]
die = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))
pixel = args.pixel_um
columns = int(math.ceil((die[2] - die[0]) / pixel))
rows = int(math.ceil((die[3] - die[1]) / pixel))


def to_pixel(x, y):
    column = min(max(int((x - die[0]) / pixel), 0), columns - 1)
    return column, rows - 1 - min(max(int((y - die[1]) / pixel), 0), rows - 1)


say("DROP MAPS")
for net, (xy, drop, names) in drops.items():
    column_index = numpy.clip(((xy[:, 0] - die[0]) / pixel).astype(int), 0, columns - 1)
    row_index = rows - 1 - numpy.clip(((xy[:, 1] - die[1]) / pixel).astype(int), 0, rows - 1)
    flat = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(flat, row_index * columns + column_index, drop)
    field = numpy.where(numpy.isfinite(flat), flat, numpy.nan).reshape(rows, columns)

    # Memories are one voltage per pin in the abstract, so each is drawn
    # flat at its worst pin.
    for name, box in grid.macros:
        pins = [drop[index] for index, pin in enumerate(names) if pin.split("/")[0] == name]
        if pins:
            left, top = to_pixel(box[0], box[3])
            right, bottom = to_pixel(box[2], box[1])
            field[top:bottom + 1, left:right + 1] = max(pins)

    # Rows that no cell pin lands on take their neighbours' worst
    for _ in range(2):
        padded = numpy.pad(field, 1, constant_values=numpy.nan)
        neighbours = numpy.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                                  for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        with numpy.errstate(all="ignore"):
            filled = numpy.nanmax(numpy.where(numpy.isnan(neighbours), -numpy.inf, neighbours), axis=0)
        field = numpy.where(numpy.isnan(field) & numpy.isfinite(filled), filled, field)

    header, margin, bar_width, side = 28, 8, 16, 120
    image = numpy.zeros((header + rows + 2 * margin, columns + side + 2 * margin, 3), numpy.uint8)
    image[:] = BACKGROUND
    # The scale spans the rail's own range, so that the pattern shows
    low = math.floor(numpy.percentile(drop, 1))
    high = max(math.ceil(drop.max()), low + 1)
    plot = colours((field - low) / (high - low))
    plot[field > limit_mv] = OVER
    plot[numpy.isnan(field)] = BACKGROUND
    image[header + margin:header + margin + rows, margin:margin + columns] = plot
    text(image, margin, 8, f"{net} static drop at {args.scale:g} x peak, {args.label}", WHITE)

    def at(x, y):
        column, row = to_pixel(x, y)
        return margin + column, header + margin + row

    for name, box in grid.macros:
        left, top = at(box[0], box[3])
        right, bottom = at(box[2], box[1])
        rectangle(image, left, top, right, bottom, WHITE)
    for name, box in grid.pads:
        if f"_{net.lower()}_" in name:
            left, top = at(box[0], box[3])
            right, bottom = at(box[2], box[1])
            rectangle(image, left, top, right, bottom, WHITE)
    for x, y in feeds.get(net, []):
        column, row = at(x, y)
        image[row - 4:row + 5, column - 4:column + 5] = BLACK
        image[row - 2:row + 3, column - 2:column + 3] = WHITE
    worst = int(numpy.argmax(drop))
    column, row = at(*xy[worst])
    for step in range(-10, 11):
        for colour, offset in ((BLACK, 2), (WHITE, 1)):
            image[row + step, column - offset:column + offset + 1] = colour
            image[row - offset:row + offset + 1, column + step] = colour

    bar_left = margin + columns + 12
    bar_top = header + margin
    ramp = numpy.linspace(1, 0, rows)[:, None].repeat(bar_width, axis=1)
    image[bar_top:bar_top + rows, bar_left:bar_left + bar_width] = colours(ramp)
    for share in (1.0, 0.5, 0.0):
        row = bar_top + int(round((1 - share) * (rows - 1)))
        image[row, bar_left - 3:bar_left + bar_width + 3] = WHITE
        text(image, bar_left + bar_width + 6, min(max(row - 7, bar_top), bar_top + rows - 14),
             f"{low + share * (high - low):.1f} mV", WHITE)

    path = out / f"{net}_drop.png"
    write_png(path, image)
    say(f"  {path}: {columns} x {rows} pixels of {pixel:g} um, {low} to {high} mV from dark blue to yellow,"
        f" red above {limit_mv:.1f} mV; memories flat at their worst pin (E), white frames memories and {net} pads, squares the feed points,"
        f" the cross the worst drop ({drop[worst]:.1f} mV)")

(out / "supply.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"SUPPLY REPORT WRITTEN to {out}")
