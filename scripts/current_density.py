#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
BUCKET_UM = 50.0
TOLERANCE_UM = 0.001
NODE_PITCH_UM = 10.0   # the solver merges nodes up to this far apart
DBU_PER_UM = 1000      # sign-off writes its feed boxes in database units
OUTSIDE_GRID = {"macro": "macros", "ring": "pad ring cells", "cell": "cells"}
DEFAULT_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")


class CheckError(Exception):
    pass


# LIMITS FROM THE TECHNOLOGY LEF
# DCCURRENTDENSITY AVERAGE is mA per um of width on a routing layer and mA
# per cut on a cut layer.
class Limits:
    def __init__(self, lef, derate):
        self.derate = derate
        self.order = []
        self.per_unit = {}
        layer = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "TYPE" and layer:
                self.order.append((layer, words[1].rstrip(";")))
            elif len(words) >= 3 and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and layer:
                self.per_unit[layer] = float(words[2].rstrip(";")) * derate
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
        self.routing = [name for name, kind in self.order if kind == "ROUTING"]
        self.cut_between = {}
        for index, (name, kind) in enumerate(self.order):
            if kind == "CUT" and 0 < index < len(self.order) - 1:
                below, above = self.order[index - 1][0], self.order[index + 1][0]
                self.cut_between[(below, above)] = self.cut_between[(above, below)] = name
        if not self.per_unit or not self.cut_between:
            raise CheckError(f"no DCCURRENTDENSITY or no cut layers in {lef}")

    def layers(self):
        return [name for name, kind in self.order if kind in ("ROUTING", "CUT")]

    def unit(self, layer):
        return "mA/um" if layer in self.routing else "mA/cut"


# GRID
def bucket_of(point):
    return int(point[0] // BUCKET_UM), int(point[1] // BUCKET_UM)


def bucket_keys(x_min, y_min, x_max, y_max):
    for column in range(int(x_min // BUCKET_UM), int(x_max // BUCKET_UM) + 1):
        for row in range(int(y_min // BUCKET_UM), int(y_max // BUCKET_UM) + 1):
            yield column, row


def inside(point, box, margin=TOLERANCE_UM):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


class SupplyGrid:
    """Supply wires, vias and landmarks as scripts/supply_grid.tcl writes them."""

    def __init__(self, path):
        self.wires = defaultdict(lambda: defaultdict(list))   # (net, layer) -> bucket -> boxes
        self.vias = defaultdict(lambda: defaultdict(list))    # (net, cut layer) -> bucket -> via indices
        self.via_boxes = []                                    # (net, cut layer, box, cuts)
        self.landmarks = defaultdict(list)                     # bucket -> (kind, name, box)
        self.instances = []                                    # (kind, name, box) of macros, pads and ring cells
        if not Path(path).is_file():
            raise CheckError(f"no supply grid table {path}")
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header[:3] != ["kind", "net", "layer"]:
                raise CheckError(f"{path} is not a supply grid table")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    kind, net, layer = fields[:3]
                    box = tuple(float(value) for value in fields[3:7])
                    cuts = int(fields[7])
                    name = fields[8]
                    if kind not in ("wire", "via", "pad", *OUTSIDE_GRID) or len(box) != 4:
                        raise ValueError
                except (ValueError, IndexError):
                    raise CheckError(f"{path} line {number} does not parse: {line.strip()}")
                if kind == "wire":
                    for key in bucket_keys(*box):
                        self.wires[(net, layer)][key].append(box)
                elif kind == "via":
                    self.via_boxes.append((net, layer, box, cuts))
                    for key in bucket_keys(*box):
                        self.vias[(net, layer)][key].append(len(self.via_boxes) - 1)
                else:
                    for key in bucket_keys(*box):
                        self.landmarks[key].append((kind, name, box))
                    if kind != "cell":
                        self.instances.append((kind, name, box))
        self.pads = [(name, box) for kind, name, box in self.instances if kind == "pad"]
        self.macros = [(name, box) for kind, name, box in self.instances if kind == "macro"]
        if not self.pads or not self.macros:
            raise CheckError(f"{path} lists no supply pad or no macro")

    def outside_kind(self, start, end):
        """What holds a segment off the grid (each end inside an instance of one kind), or None."""
        for kind, kinds in (("macro", ("macro",)), ("ring", ("pad", "ring")), ("cell", ("cell",))):
            if all(any(entry[0] in kinds and inside(point, entry[2]) for entry in self.landmarks[bucket_of(point)])
                   for point in (start, end)):
                return kind
        return None

    def macro_at(self, point):
        return next((name for kind, name, box in self.landmarks[bucket_of(point)] if kind == "macro" and inside(point, box)), None)

    def place(self, point, net=""):
        macro = self.macro_at(point)
        if macro:
            return f"over {macro}"
        pads = [(name, box) for name, box in self.pads if net and f"_{net.lower()}_" in name] or self.pads
        distance, name = min((math.dist(point, centre(box)), name) for name, box in pads)
        return f"{distance:.0f} um from {name}"

    def wire_width(self, net, layer, start, end):
        # A wire is taken as wide as its narrow side. Overlapping wires
        # conduct together, so the widest one that holds the segment is the
        # narrowest the conductor can be. A segment from one wire into
        # another takes the narrower of the two.
        boxes = self.wires[(net, layer)]
        at_start = [box for box in boxes[bucket_of(start)] if inside(start, box)]
        at_end = [box for box in boxes[bucket_of(end)] if inside(end, box)]
        both = [box for box in at_start if inside(end, box)]
        if both:
            return max(min(box[2] - box[0], box[3] - box[1]) for box in both)
        if at_start and at_end:
            return min(max(min(box[2] - box[0], box[3] - box[1]) for box in ends) for ends in (at_start, at_end))
        return None

    def via_array(self, net, cut, start, end):
        # A via row belongs to the array that holds one of its nodes, else to
        # the nearest array within the solver's node pitch.
        for point in (start, end):
            for index in self.vias[(net, cut)][bucket_of(point)]:
                if inside(point, self.via_boxes[index][2]):
                    return index
        column, row = bucket_of(start)
        near = [(math.dist(start, centre(self.via_boxes[index][2])), index)
                for step_x in (-1, 0, 1) for step_y in (-1, 0, 1) for index in self.vias[(net, cut)][(column + step_x, row + step_y)]]
        if near and min(near)[0] <= NODE_PITCH_UM:
            return min(near)[1]
        return None


# SIGN-OFF FILES
def read_currents(path, limits):
    """Rows of an ir/NET.current.csv: (layer, start, layer, end, amperes)."""
    if not Path(path).is_file():
        raise CheckError(f"{path} is missing")
    rows = []
    with open(path) as stream:
        if stream.readline().strip() != CURRENT_HEADER:
            raise CheckError(f"{path} does not start with the solver's header")
        for number, line in enumerate(stream, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 7 or fields[0] not in limits.routing or fields[3] not in limits.routing:
                    raise ValueError
                values = [float(fields[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path} line {number} does not parse: {line.strip()}")
            rows.append((fields[0], (values[0], values[1]), fields[3], (values[2], values[3]), values[4]))
    if not rows:
        raise CheckError(f"{path} holds no segment")
    return rows


def read_voltages(path):
    """Rows of an ir/NET.voltage.csv: (instance, terminal, x, y, volts)."""
    if not Path(path).is_file():
        raise CheckError(f"{path} is missing")
    rows = []
    with open(path) as stream:
        if stream.readline().strip() != VOLTAGE_HEADER:
            raise CheckError(f"{path} does not start with the solver's header")
        for number, line in enumerate(stream, 2):
            # Instance names may hold commas, the other fields never do
            fields = line.strip().rsplit(",", 5)
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(fields[index]) for index in (3, 4, 5)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path} line {number} does not parse: {line.strip()}")
            rows.append((fields[0].replace("\\", ""), fields[1], values[0], values[1], values[2]))
    if not rows:
        raise CheckError(f"{path} holds no instance")
    return rows


def check_database(run, database):
    """The widths must come from the database that the IR solve read."""
    report = Path(run) / "report.json"
    if not report.is_file():
        raise CheckError(f"{report} is missing")
    inputs = json.loads(report.read_text()).get("inputs", {})
    read = {digest for name, digest in inputs.items() if name.endswith(".odb")}
    if not read:
        raise CheckError(f"{report} names no database among its inputs")
    digest = hashlib.sha256()
    with open(database, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in read:
        raise CheckError(f"the sign-off run in {run} read another database than {database}")


# SEGMENTS
class Judged:
    """Every grid segment of one net with its share of the derated limit."""

    def __init__(self, grid, limits, net, rows, scale):
        self.net = net
        self.segments = []                          # (layer, ratio, mA, size, point)
        self.left_out = defaultdict(lambda: [0, 0.0])   # (layer, kind) -> count, largest mA
        self.unplaced = []
        via_current = defaultdict(float)
        for layer0, start, layer1, end, amperes in rows:
            milliamps = abs(amperes) * 1000.0 * scale
            if layer0 != layer1:
                cut = limits.cut_between.get((layer0, layer1))
                if cut is None:
                    raise CheckError(f"{net}: a segment joins {layer0} and {layer1}, which no cut layer joins")
                found = grid.via_array(net, cut, start, end)
                if found is not None:
                    via_current[found] += milliamps
                else:
                    self.leave(grid, cut, start, end, milliamps)
                continue
            if start == end:
                continue
            width = grid.wire_width(net, layer0, start, end)
            if width is None:
                self.leave(grid, layer0, start, end, milliamps)
                continue
            point = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
            self.segments.append((layer0, milliamps / width / limits.per_unit[layer0], milliamps, f"{width:.2f} um wide", point))
        for index, milliamps in via_current.items():
            _, cut, box, cuts = grid.via_boxes[index]
            self.segments.append((cut, milliamps / cuts / limits.per_unit[cut], milliamps, f"{cuts} cuts", centre(box)))

    def leave(self, grid, layer, start, end, milliamps):
        kind = grid.outside_kind(start, end)
        if kind is None:
            self.unplaced.append((layer, start, milliamps))
            return
        self.left_out[(layer, kind)][0] += 1
        self.left_out[(layer, kind)][1] = max(self.left_out[(layer, kind)][1], milliamps)


def read_sources(path):
    """Sign-off's feed boxes, (layer, box in um), from the set ::so::sources line of its ir/NET.tcl."""
    if not Path(path).is_file():
        raise CheckError(f"{path} is missing")
    line = next((line for line in Path(path).read_text().splitlines() if line.startswith("set ::so::sources ")), None)
    if line is None:
        raise CheckError(f"{path} has no sources line")
    sources = [(layer, tuple(int(value) / DBU_PER_UM for value in corners))
               for layer, *corners in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)]
    if len(sources) != line.count("[list [list") + line.count("] [list ") and len(sources) != line.count('[list "') // 2:
        raise CheckError(f"{path}: the sources line does not parse: {line[:200]}")
    if not sources:
        raise CheckError(f"{path} lists no source")
    return sources


def judge_entries(grid, limits, net, rows, sources, scale):
    """Each feed's whole current on its entry wire and on every top via array on that wire."""
    entries = []
    for layer, box in sources:
        milliamps = 1000.0 * scale * sum(abs(amperes) for layer0, start, layer1, end, amperes in rows
                                         if (layer0 == layer and inside(start, box)) != (layer1 == layer and inside(end, box)))
        centre_point = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        wires = [wire for wire in grid.wires[(net, layer)][bucket_of(centre_point)] if inside(centre_point, wire)]
        if not wires:
            raise CheckError(f"{net}: no {layer} grid wire holds the feed at ({centre_point[0]:.1f}, {centre_point[1]:.1f})")
        wire = max(wires, key=lambda wire: min(wire[2] - wire[0], wire[3] - wire[1]))
        width = min(wire[2] - wire[0], wire[3] - wire[1])
        parts = [(layer, milliamps / width / limits.per_unit[layer], f"{width:.2f} um wide")]
        top = limits.routing[-2:]
        entry_cuts = {limits.cut_between[(top[0], top[1])]}
        for via_net, cut, via_box, cuts in grid.via_boxes:
            if via_net == net and cut in entry_cuts and via_box[0] < wire[2] and wire[0] < via_box[2] and via_box[1] < wire[3] \
                    and wire[1] < via_box[3]:
                parts.append((cut, milliamps / cuts / limits.per_unit[cut], f"{cuts} cuts"))
        entries.append((grid.place(centre_point, net).split(" from ")[-1], milliamps, parts))
    return entries


def worst_drop(rows, volts, ground):
    """Largest drop in volts and the row where it is."""
    worst = max(rows, key=lambda row: row[4] if ground else -row[4])
    return (worst[4] if ground else volts - worst[4]), worst


# CHECK
def main():
    parser = argparse.ArgumentParser(description="Current density of every supply wire and via against the derated DC limit,"
                                                 " from the per-segment currents of a sign-off IR run.")
    parser.add_argument("run", help="sign-off output folder with ir/NET.current.csv and ir/NET.voltage.csv")
    parser.add_argument("--grid", required=True, help="supply wires, vias and landmarks from scripts/supply_grid.tcl")
    parser.add_argument("--database", help="the database that the sign-off run read, to compare with its report.json")
    parser.add_argument("--power", nargs="*", default=["VDD"], help="power nets")
    parser.add_argument("--ground", nargs="*", default=["VSS"], help="ground nets")
    parser.add_argument("--lef", default=DEFAULT_LEF)
    parser.add_argument("--derate", type=float, default=0.6, help="share of the DC limit allowed")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on every current and drop")
    parser.add_argument("--volts", type=float, default=1.2, help="supply of the power nets")
    parser.add_argument("--worst", type=int, default=5, help="segments listed per layer")
    parser.add_argument("--entry-aim", type=float, default=0.45, help="share of the derated limit aimed at on the pad entries")
    args = parser.parse_args()

    failures = []

    def report(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            failures.append(name)

    try:
        if args.database:
            check_database(args.run, args.database)
        limits = Limits(args.lef, args.derate)
        grid = SupplyGrid(args.grid)
        nets = [(net, False) for net in args.power] + [(net, True) for net in args.ground]
        judged = []
        drops = []
        entries = []
        for net, ground in nets:
            folder = Path(args.run) / "ir"
            voltages = read_voltages(folder / f"{net}.voltage.csv")
            drops.append((net, *worst_drop(voltages, args.volts, ground)))
            rows = read_currents(folder / f"{net}.current.csv", limits)
            judged.append((Judged(grid, limits, net, rows, args.scale), len(rows)))
            sources = read_sources(folder / f"{net}.tcl")
            entries += [(net, *entry) for entry in judge_entries(grid, limits, net, rows, sources, args.scale)]
    except CheckError as error:
        sys.exit(f"CURRENT DENSITY FAIL: {error}")

    # PER NET
    for result, count in judged:
        detail = f"{count} rows, {len(result.segments)} grid wires and via arrays judged"
        if result.unplaced:
            layer, point, milliamps = max(result.unplaced, key=lambda entry: entry[2])
            detail += (f"; {len(result.unplaced)} segments lie on no grid wire or via and in no macro, pad or cell,"
                       f" up to {milliamps:.3f} mA on {layer} at ({point[0]:.1f}, {point[1]:.1f})")
        report(f"{result.net} segments", bool(result.segments) and not result.unplaced, detail)
    for net, drop, (instance, terminal, x, y, _) in drops:
        print(f"note: {net} drop at {args.scale} times the solve: {1000 * drop * args.scale:.1f} mV"
              f" ({100 * drop * args.scale / args.volts:.2f}%) at {instance}/{terminal} ({x:.1f}, {y:.1f}); sign-off judges the drop")

    # BY LAYER
    worst = defaultdict(list)
    counts = defaultdict(int)
    for result, _ in judged:
        for layer, ratio, milliamps, size, point in result.segments:
            worst[layer].append((ratio, milliamps, size, point, result.net))
            counts[layer] += 1
    for layer in worst:
        worst[layer] = sorted(worst[layer], reverse=True)[:args.worst]
    print(f"\n{'layer':<10} {'judged':>7} {'limit':>12} {'worst':>8}  segment")
    for layer in limits.layers():
        if layer not in worst:
            continue
        ratio, milliamps, size, point, net = worst[layer][0]
        print(f"{layer:<10} {counts[layer]:>7} {limits.per_unit[layer]:>6.3g} {limits.unit(layer):<6}{100 * ratio:>7.1f}%  "
              f"{net} {milliamps:.3f} mA, {size}, at ({point[0]:.1f}, {point[1]:.1f}), {grid.place(point, net)}")
    print()
    for layer in limits.layers():
        for ratio, milliamps, size, point, net in worst.get(layer, []):
            print(f"  {layer:<10} {net:<4} {100 * ratio:6.1f}%  {milliamps:8.3f} mA  {size:<14} ({point[0]:.1f}, {point[1]:.1f})"
                  f"  {grid.place(point, net)}")
    for result, _ in judged:
        for (layer, kind), (count, largest) in sorted(result.left_out.items()):
            print(f"note: {result.net}: {count} segments on {layer} lie inside {OUTSIDE_GRID[kind]} and are not judged"
                  f" (largest {largest:.3f} mA)")
    print()

    # PAD ENTRIES
    # Sign-off's feed box covers the pad end of each entry, so the entry and
    # its cuts are also judged with the pad's whole current.
    print(f"{'entry':<6} {'pad':<12} {'current':>10}  wire and cuts, share of the derated limit")
    worst_entry = 0.0
    for net, pad, milliamps, parts in entries:
        text = "  ".join(f"{layer} {size} {100 * ratio:.1f}%" for layer, ratio, size in parts)
        print(f"{net:<6} {pad:<12} {milliamps:7.1f} mA  {text}")
        worst_entry = max([worst_entry] + [ratio for _, ratio, _ in parts])
    print(f"note: worst pad entry {100 * worst_entry:.1f}% of the derated limit, against an aim of"
          f" {100 * args.entry_aim:.0f}%")
    print()
    report("pad entries", worst_entry <= 1.0, f"worst {100 * worst_entry:.1f}% of the derated limit")

    for layer in limits.layers():
        if layer in worst:
            report(f"{layer} within {100 * args.derate:.0f}% of the DC limit", worst[layer][0][0] <= 1.0,
                   f"worst {100 * worst[layer][0][0]:.1f}% of the derated limit")
    if not worst:
        report("segments", False, "no segment was judged")
    if failures:
        sys.exit(f"CURRENT DENSITY FAIL: {', '.join(failures)}")
    print("CURRENT DENSITY PASS")


if __name__ == "__main__":
    main()
