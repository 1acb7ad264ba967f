import math
import sys
import time
from collections import defaultdict

import odb
from openroad import Design, Tech

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
WEST_BRANCH = "core_clk_west_buffer"
# The detailed router draws a rule's wire at the default width and spacing
# inside a taper box around each cell pin: three tracks of the pin's layer
# beyond its access points, on that layer and the one above, with the box's
# edge on the next line of the router's grid. A narrow piece wholly within
# five tracks of the widest pitch of a pin, on such a layer, is that taper.
TAPER_TRACKS = 5
INDEX_BIN_UM = 10.0
REGION_BIN_UM = 100.0

started = time.time()
if len(sys.argv) != 2:
    sys.exit("usage: openroad -python -no_init -exit scripts/clock_trunks.py DATABASE.odb")
tech_session = Tech()
design = Design(tech_session)
design.readDb(sys.argv[1])
block = design.getBlock()
tech = design.getTech().getDB().getTech()
dbu = block.getDbUnitsPerMicron()
failures = []


def um(value):
    return value / dbu


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


def fail_to_run(message):
    print(f"FAIL  clock trunks: {message}")
    sys.exit(1)


layer_of = {}
for name in LAYERS:
    layer = tech.findLayer(name)
    if layer is None:
        fail_to_run(f"no layer {name} in the technology")
    layer_of[name] = layer
min_width = {name: layer.getWidth() for name, layer in layer_of.items()}
min_spacing = {name: layer.getSpacing() for name, layer in layer_of.items()}
need_width = {name: 2 * value for name, value in min_width.items()}
need_spacing = {name: 2 * value for name, value in min_spacing.items()}
taper_reach = TAPER_TRACKS * max(layer.getPitch() for layer in layer_of.values())
halo = max(need_spacing.values())


# TRUNK NETS
# The pad net and the chain of single buffers after it, down to the first
# net that feeds two or more cells, as the clock tree stage gives them the
# trunk rule. The west branch's buffer is no part of the trunk.
def pad_net(port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail_to_run(f"no port {port}")
    for iterm in bterm.getNet().getITerms():
        pin = iterm.getInst().findITerm("p2c")
        if pin is not None and pin.getNet() is not None:
            return pin.getNet()
    fail_to_run(f"no p2c pin on the pad of port {port}")


def loads(net):
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and iterm.getInst().getName() != WEST_BRANCH]


trunks = []
for port in ("core_clk", "utp_clk"):
    net = pad_net(port)
    trunks.append((port, net))
    for load in loads(net):
        buffer = load.getInst()
        while buffer.getMaster().getName().startswith("sg13g2_buf"):
            net = buffer.findITerm("X").getNet()
            trunks.append((port, net))
            following = loads(net)
            if len(following) != 1:
                break
            buffer = following[0].getInst()


# DRAWN SHAPES
# Segments and vias come from the wire's paths. Patches (RECT) are not among
# the path shapes, so they are read from the wire's opcodes: four values,
# relative to the last point, on the path's layer.
RECT_OPCODE = 14
OPCODE_MASK = 0x1F


def wire_patches(wire):
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE:
            offsets.append([wire.getData(index + k) for k in range(4)])
    if not offsets:
        return []
    patches = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    opcode = decoder.next()
    while opcode != decoder.END_DECODE:
        if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == decoder.POINT:
            point = decoder.getPoint()
        elif opcode == decoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode in (decoder.VIA, decoder.TECH_VIA):
            via = decoder.getVia() if opcode == decoder.VIA else decoder.getTechVia()
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif opcode == decoder.RECT:
            x1, y1, x2, y2 = offsets[len(patches)]
            patches.append((layer.getName(), (point[0] + min(x1, x2), point[1] + min(y1, y2),
                                              point[0] + max(x1, x2), point[1] + max(y1, y2))))
        opcode = decoder.next()
    if len(patches) != len(offsets):
        fail_to_run(f"net {wire.getNet().getName()}: {len(offsets)} patches in the opcodes, {len(patches)} decoded")
    return patches


via_boxes = {}


def via_landings(shape, via):
    """Metal boxes of a via, placed where its shape lies."""
    if via.getName() not in via_boxes:
        bounds = via.getBBox()
        via_boxes[via.getName()] = [
            (box.getTechLayer().getName(), box.xMin() - bounds.xMin(), box.yMin() - bounds.yMin(),
             box.xMax() - bounds.xMin(), box.yMax() - bounds.yMin())
            for box in via.getBoxes() if box.getTechLayer().getType() == "ROUTING"]
    x, y = shape.xMin(), shape.yMin()
    return [(layer, (x + x0, y + y0, x + x1, y + y1)) for layer, x0, y0, x1, y1 in via_boxes[via.getName()]]


def wire_shapes(wire):
    """Metal shapes of a wire as (kind, layer name, box), and the shapes of each via."""
    shapes = []
    vias = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                landings = []
                for layer, box in via_landings(shape, shape.getTechVia() or shape.getVia()):
                    landings.append(len(shapes))
                    shapes.append(("landing", layer, box))
                vias.append(landings)
            else:
                shapes.append(("segment", shape.getTechLayer().getName(),
                               (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    for layer, box in wire_patches(wire):
        shapes.append(("patch", layer, box))
    return shapes, vias


def gap(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def between(a, b):
    """Middle of the gap between two boxes, and the length they run alongside."""
    def axis(low_a, high_a, low_b, high_b):
        low, high = max(low_a, low_b), min(high_a, high_b)
        if low <= high:
            return (low + high) / 2, high - low
        return ((high_a + low_b) / 2 if high_a < low_b else (high_b + low_a) / 2), 0
    x, run_x = axis(a[0], a[2], b[0], b[2])
    y, run_y = axis(a[1], a[3], b[1], b[3])
    return (x, y), max(run_x, run_y)


def where(point):
    return f"({um(point[0]):.3f}, {um(point[1]):.3f}) um"


# PINS OF EACH TRUNK NET
def iterm_boxes(iterm):
    boxes = []
    for layer, rect in iterm.getGeometries():
        boxes.append((layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    return boxes


def in_taper(layer, box, pins):
    below = layer_of[layer].getLowerLayer().getLowerLayer().getName()
    for name, pin_boxes in pins.items():
        landing = [pin_box for pin_layer, pin_box in pin_boxes if pin_layer in (layer, below)]
        if "/" not in name or not landing:
            continue
        x0 = min(pin_box[0] for pin_box in landing) - taper_reach
        y0 = min(pin_box[1] for pin_box in landing) - taper_reach
        x1 = max(pin_box[2] for pin_box in landing) + taper_reach
        y1 = max(pin_box[3] for pin_box in landing) + taper_reach
        if box[0] >= x0 and box[1] >= y0 and box[2] <= x1 and box[3] <= y1:
            return True
    return False


# NARROW STRETCHES
# A segment under twice the minimum width is narrow wherever no wide shape
# of its own net (a segment or a via landing) spans it across.
def narrow_stretches(shapes):
    wide = defaultdict(list)
    for kind, layer, box in shapes:
        if layer in need_width and kind != "patch" and min(box[2] - box[0], box[3] - box[1]) >= need_width[layer]:
            wide[layer].append(box)
    stretches = []
    for kind, layer, box in shapes:
        if kind != "segment" or layer not in need_width:
            continue
        width = min(box[2] - box[0], box[3] - box[1])
        if width >= need_width[layer]:
            continue
        horizontal = box[2] - box[0] >= box[3] - box[1]
        low, high = (box[0], box[2]) if horizontal else (box[1], box[3])
        covers = []
        for other in wide[layer]:
            if horizontal and other[1] <= box[1] and other[3] >= box[3]:
                covers.append((max(low, other[0]), min(high, other[2])))
            elif not horizontal and other[0] <= box[0] and other[2] >= box[2]:
                covers.append((max(low, other[1]), min(high, other[3])))
        pieces = [(low, high)]
        for start, end in sorted(c for c in covers if c[0] < c[1]):
            next_pieces = []
            for piece_low, piece_high in pieces:
                if end <= piece_low or start >= piece_high:
                    next_pieces.append((piece_low, piece_high))
                    continue
                if start > piece_low:
                    next_pieces.append((piece_low, start))
                if end < piece_high:
                    next_pieces.append((end, piece_high))
            pieces = next_pieces
        for piece_low, piece_high in pieces:
            if horizontal:
                piece = (piece_low, box[1], piece_high, box[3])
            else:
                piece = (box[0], piece_low, box[2], piece_high)
            stretches.append((layer, piece, width, piece_high - piece_low))
    return stretches


# CONNECTED PINS
# Shapes that touch on a layer, and the two landings of each via, form one
# piece of metal. Every pin of the net must be on the same piece.
def unreached_pins(shapes, vias, pins):
    parent = list(range(len(shapes) + len(pins)))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(a, b):
        parent[find(a)] = find(b)

    for group in vias:
        for member in group[1:]:
            join(group[0], member)
    items = [(layer, box, number) for number, (_, layer, box) in enumerate(shapes)]
    pin_names = list(pins)
    for number, name in enumerate(pin_names):
        for layer, box in pins[name]:
            items.append((layer, box, len(shapes) + number))
    by_layer = defaultdict(list)
    for layer, box, node in items:
        by_layer[layer].append((box, node))
    for entries in by_layer.values():
        entries.sort(key=lambda entry: entry[0][0])
        for position, (box, node) in enumerate(entries):
            for other_box, other_node in entries[position + 1:]:
                if other_box[0] > box[2]:
                    break
                if touches(box, other_box):
                    join(node, other_node)
    roots = defaultdict(list)
    for number, name in enumerate(pin_names):
        roots[find(len(shapes) + number)].append(name)
    if len(roots) <= 1:
        return []
    largest = max(roots.values(), key=len)
    return sorted(name for group in roots.values() if group is not largest for name in group)


# TRUNK SHAPES
trunk_shapes = []     # (net id, kind, layer, box, taper)
summary = {}
for port, net in trunks:
    name = net.getName()
    wire = net.getWire()
    pins = {iterm.getInst().getName() + "/" + iterm.getMTerm().getName(): iterm_boxes(iterm)
            for iterm in net.getITerms()}
    for bterm in net.getBTerms():
        pins[bterm.getName()] = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                                 for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if wire is None:
        report(f"{port} trunk {name}", False, f"no routed wire ({len(pins)} pins)")
        continue
    shapes, vias = wire_shapes(wire)
    segments = [s for s in shapes if s[0] == "segment" and s[1] in need_width]
    length = sum(max(s[2][2] - s[2][0], s[2][3] - s[2][1]) - min(s[2][2] - s[2][0], s[2][3] - s[2][1])
                 for s in segments)
    widths = sorted({min(s[2][2] - s[2][0], s[2][3] - s[2][1]) for s in segments})
    tapers = []
    narrow = []
    for layer, piece, width, stretch in narrow_stretches(shapes):
        (tapers if in_taper(layer, piece, pins) else narrow).append((layer, piece, width, stretch))
    unreached = unreached_pins(shapes, vias, pins)
    summary[net.getId()] = {
        "port": port, "name": name, "segments": len(segments), "length": length, "widths": widths,
        "tapers": tapers, "narrow": narrow, "unreached": unreached, "pins": pins, "spacing": {},
        "rule": net.getNonDefaultRule().getName() if net.getNonDefaultRule() else "none",
    }
    for kind, layer, box in shapes:
        if layer in need_spacing:
            trunk_shapes.append((net.getId(), kind, layer, box, in_taper(layer, box, pins)))


# SPACING TO OTHER NETS
# The trunk shapes are indexed in bins, each grown by the spacing needed.
# Every other shape on Metal2 to Metal5 is then read once: signal wires,
# special wires, instance pins and obstructions, and port pins. A region
# index of coarse bins skips whatever lies far from every trunk.
index_bin = int(INDEX_BIN_UM * dbu)
region_bin = int(REGION_BIN_UM * dbu)
index = defaultdict(list)
regions = set()
for number, (_, _, layer, box, _) in enumerate(trunk_shapes):
    grow = need_spacing[layer]
    for gx in range((box[0] - grow) // index_bin, (box[2] + grow) // index_bin + 1):
        for gy in range((box[1] - grow) // index_bin, (box[3] + grow) // index_bin + 1):
            index[(layer, gx, gy)].append(number)
    for rx in range((box[0] - halo) // region_bin, (box[2] + halo) // region_bin + 1):
        for ry in range((box[1] - halo) // region_bin, (box[3] + halo) // region_bin + 1):
            regions.add((rx, ry))


def near_trunks(x0, y0, x1, y1):
    for rx in range(x0 // region_bin, x1 // region_bin + 1):
        for ry in range(y0 // region_bin, y1 // region_bin + 1):
            if (rx, ry) in regions:
                return True
    return False


swept = defaultdict(int)


def neighbour(layer, box, net_id, what):
    if layer not in need_spacing:
        return
    swept[layer] += 1
    seen = set()
    for gx in range(box[0] // index_bin, box[2] // index_bin + 1):
        for gy in range(box[1] // index_bin, box[3] // index_bin + 1):
            for number in index.get((layer, gx, gy), ()):
                if number in seen:
                    continue
                seen.add(number)
                trunk_id, kind, _, trunk_box, taper = trunk_shapes[number]
                if trunk_id == net_id:
                    continue
                distance = gap(trunk_box, box)
                if distance >= need_spacing[layer]:
                    continue
                misses = summary[trunk_id]["spacing"]
                key = (layer, what, taper)
                if key not in misses or distance < misses[key][0]:
                    point, run = between(trunk_box, box)
                    misses[key] = (distance, point, run, kind)


for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    for _, layer, box in wire_shapes(wire)[0]:
        neighbour(layer, box, net.getId(), f"net {net.getName()}")

for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not near_trunks(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()):
                continue
            if sbox.isVia():
                boxes = via_landings(sbox, sbox.getTechVia() or sbox.getBlockVia())
            else:
                boxes = [(sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))]
            for layer, box in boxes:
                neighbour(layer, box, net.getId(), f"special net {net.getName()}")

master_shapes = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in master_shapes:
        shapes = []
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in need_spacing:
                        shapes.append((mterm.getName(), layer.getName(), box))
        for box in master.getObstructions():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in need_spacing:
                shapes.append((None, layer.getName(), box))
        master_shapes[master.getName()] = shapes
    shapes = master_shapes[master.getName()]
    if not shapes:
        continue
    bounds = inst.getBBox()
    if not near_trunks(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax()):
        continue
    transform = inst.getTransform()
    for pin, layer, box in shapes:
        corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
        for corner in corners:
            transform.apply(corner)
        xs = sorted(corner.getX() for corner in corners)
        ys = sorted(corner.getY() for corner in corners)
        if pin is None:
            neighbour(layer, (xs[0], ys[0], xs[1], ys[1]), None, f"obstruction of {inst.getName()}")
            continue
        iterm = inst.findITerm(pin)
        owner = iterm.getNet() if iterm is not None else None
        neighbour(layer, (xs[0], ys[0], xs[1], ys[1]), owner.getId() if owner else None,
                  f"pin {inst.getName()}/{pin}")

for bterm in block.getBTerms():
    owner = bterm.getNet()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            if layer is not None:
                neighbour(layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                          owner.getId() if owner else None, f"port {bterm.getName()}")


# VERDICT
rules = ", ".join(f"{name} {um(need_width[name]):.2f} um wide and {um(need_spacing[name]):.2f} um apart"
                  for name in LAYERS)
print(f"      needed: {rules}")
print(f"      swept {sum(swept.values())} shapes of other nets near the trunks"
      f" ({', '.join(f'{name} {swept[name]}' for name in LAYERS)})")
total_segments = total_narrow = total_spacing = total_tapers = 0
for net_id, net in summary.items():
    title = f"{net['port']} trunk {net['name']}"
    spacing = [(key, value) for key, value in net["spacing"].items() if not key[2]]
    taper_spacing = [(key, value) for key, value in net["spacing"].items() if key[2]]
    total_segments += net["segments"]
    total_narrow += len(net["narrow"])
    total_spacing += len(spacing)
    total_tapers += len(net["tapers"])
    widths = ", ".join(f"{um(width):.2f}" for width in net["widths"]) or "none"
    taper_length = sum(stretch for *_, stretch in net["tapers"])
    ok = not net["narrow"] and not spacing and not net["unreached"] and net["segments"] > 0
    report(title, ok,
           f"rule {net['rule']}, {len(net['pins'])} pins, {net['segments']} segments, {um(net['length']):.1f} um,"
           f" widths {widths} um, {len(net['narrow'])} narrow stretches, {len(spacing)} spacing misses,"
           f" {len(net['tapers'])} pin tapers ({um(taper_length):.2f} um, {len(taper_spacing)} near neighbours)")
    for layer, piece, width, stretch in sorted(net["narrow"], key=lambda item: -item[3]):
        centre = ((piece[0] + piece[2]) / 2, (piece[1] + piece[3]) / 2)
        print(f"        narrow {net['name']} {layer} at {where(centre)}, {um(stretch):.3f} um long,"
              f" {um(width):.3f} um wide (at least {um(need_width[layer]):.3f})")
    for (layer, what, _), (distance, point, run, kind) in sorted(spacing, key=lambda item: item[1][0]):
        print(f"        spacing {net['name']} {layer} {kind} at {where(point)}, {um(distance):.3f} um from {what}"
              f" (at least {um(need_spacing[layer]):.3f}), alongside for {um(run):.3f} um")
    for layer, piece, width, stretch in net["tapers"]:
        centre = ((piece[0] + piece[2]) / 2, (piece[1] + piece[3]) / 2)
        print(f"        taper {net['name']} {layer} at {where(centre)}, {um(stretch):.3f} um long, {um(width):.3f} um wide")
    for (layer, what, _), (distance, point, run, kind) in taper_spacing:
        print(f"        taper spacing {net['name']} {layer} at {where(point)}, {um(distance):.3f} um from {what}")
    if net["unreached"]:
        print(f"        open {net['name']}: {', '.join(net['unreached'])} apart from the net's other pins")
print(f"{'FAIL' if failures else 'PASS'}  clock trunks: {len(trunks)} nets, {total_segments} segments,"
      f" {total_narrow} narrow stretches, {total_spacing} spacing misses, {total_tapers} pin tapers,"
      f" {len(failures)} nets failed ({time.time() - started:.0f} s)")
sys.exit(1 if failures else 0)
