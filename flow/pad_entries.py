import os
import sys

import odb
from openroad import Design, Tech

# SETTINGS
# 30 um keeps every entry within the kit's widest unslotted top metal. The
# spacing to the other rail is TopMetal2's wide-metal rule.
ENTRY_WIDTH_UM = 30.0
MIN_WIDTH_UM = 20.0
MESH_REACH_UM = 4.0
SPACING_UM = 5.0
CUT_UM = 0.9
CUT_SPACE_UM = 1.06
ENCLOSURE_UM = 0.5

tech_session = Tech()
design = Design(tech_session)
design.readDb(os.environ["ENTRIES_IN"])
block = design.getBlock()
tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
tm1 = tech.findLayer("TopMetal1")
tm2 = tech.findLayer("TopMetal2")
tv2 = tech.findLayer("TopVia2")
spacing = round(SPACING_UM * dbu)


def um(value):
    return value / dbu


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]


def via_layers(box):
    via = box.getBlockVia()
    if via is not None and via.hasParams():
        params = via.getViaParams()
        return params.getBottomLayer(), params.getCutLayer(), params.getTopLayer()
    tech_via = box.getTechVia() if via is None else None
    if tech_via is not None:
        return tech_via.getBottomLayer(), None, tech_via.getTopLayer()
    layers = [shape.getTechLayer() for shape in via.getBoxes()]
    cut = [layer for layer in layers if layer.getType() == "CUT"]
    metal = sorted({layer.getRoutingLevel(): layer for layer in layers if layer.getType() == "ROUTING"}.items())
    return metal[0][1], cut[0] if cut else None, metal[-1][1]


def shapes_on(layer, nets):
    found = []
    for net in nets:
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    bottom, _, top = via_layers(box)
                    if layer in (bottom, top):
                        found.append(rect(box))
                elif box.getTechLayer() == layer:
                    found.append(rect(box))
    return found


# CORE RING
rings = {}
for net_name in ("VDD", "VSS"):
    rings[net_name] = [box for wire in block.findNet(net_name).getSWires() for box in wire.getWires()
                       if not box.isVia() and box.getWireShapeType() == "RING"]
    if not rings[net_name]:
        fail(f"no core ring on {net_name}")
ring_boxes = [rect(box) for boxes in rings.values() for box in boxes]
ring_outline = (min(b[0] for b in ring_boxes), min(b[1] for b in ring_boxes),
                max(b[2] for b in ring_boxes), max(b[3] for b in ring_boxes))

# FLOORPLAN PAD STRAPS
# The grid generator's straps toward the pad ring end on the pad ring's rails,
# beside the pads on the east and west and short of the core ring on the north
# and south. They are removed with their cuts and replaced by the entries.
removed = {"straps": 0, "cuts": 0, "pins": 0}
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    straps = []
    doomed = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getWireShapeType() != "STRIPE":
                continue
            if box.getTechLayer() in (tm1, tm2) and not inside(rect(box), ring_outline):
                straps.append(rect(box))
                doomed.append(box)
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() or via_layers(box)[1] != tv2:
                continue
            if not inside(rect(box), ring_outline) or any(inside(rect(box), strap) for strap in straps):
                doomed.append(box)
                removed["cuts"] += 1
    removed["straps"] += len(straps)
    for box in doomed:
        odb.dbSBox_destroy(box)

    # The grid generator also made each strap a shape of the rail's port
    for port in net.getBTerms():
        for pin in list(port.getBPins()):
            shapes = list(pin.getBoxes())
            stale = [shape for shape in shapes if rect(shape) in straps]
            for shape in stale:
                odb.dbBox_destroy(shape)
            removed["pins"] += len(stale)
            if stale and len(stale) == len(shapes):
                odb.dbBPin_destroy(pin)
print(f"entries: removed {removed['straps']} floorplan pad straps, {removed['cuts']} of their via arrays"
      f" and {removed['pins']} of their port shapes")


# VIA ARRAYS
def via_array(box):
    width = box[2] - box[0]
    height = box[3] - box[1]
    cut = round(CUT_UM * dbu)
    pitch = cut + round(CUT_SPACE_UM * dbu)
    enclosure = round(ENCLOSURE_UM * dbu)
    columns = (width - 2 * enclosure + pitch - cut) // pitch
    rows = (height - 2 * enclosure + pitch - cut) // pitch
    if columns < 1 or rows < 1:
        fail(f"no TopVia2 cut fits in {[um(v) for v in box]}")
    name = f"entry_via6_7_{width}_{height}_{rows}_{columns}"
    via = block.findVia(name)
    if via is None:
        via = odb.dbVia_create(block, name)
        via.setViaGenerateRule(tech.findViaGenerateRule("viagen67"))
        params = odb.dbViaParams()
        params.setBottomLayer(tm1)
        params.setCutLayer(tv2)
        params.setTopLayer(tm2)
        params.setXCutSize(cut)
        params.setYCutSize(cut)
        params.setXCutSpacing(pitch - cut)
        params.setYCutSpacing(pitch - cut)
        x_enclosure = (width - columns * pitch + pitch - cut) // 2
        y_enclosure = (height - rows * pitch + pitch - cut) // 2
        params.setXBottomEnclosure(x_enclosure)
        params.setYBottomEnclosure(y_enclosure)
        params.setXTopEnclosure(x_enclosure)
        params.setYTopEnclosure(y_enclosure)
        params.setNumCutRows(rows)
        params.setNumCutCols(columns)
        via.setViaParams(params)
    return via, rows * columns


def place_cuts(net, wire, box):
    # Same-rail vias under the new array go. The array stays inside the
    # crossing, where both metals are the entry's and the ring's or pin's.
    for old_wire in net.getSWires():
        for old in list(old_wire.getWires()):
            if old.isVia() and via_layers(old)[1] == tv2 and overlaps(rect(old), box):
                odb.dbSBox_destroy(old)
    via, cuts = via_array(box)
    odb.dbSBox_create(wire, via, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2, "IOWIRE")
    return cuts


# ENTRIES
def side_of(box):
    gaps = {
        "north": die.yMax() - box[3],
        "south": box[1] - die.yMin(),
        "east": die.xMax() - box[2],
        "west": box[0] - die.xMin(),
    }
    return min(gaps, key=gaps.get)


def pin_boxes(inst, pin_name, layer):
    transform = inst.getTransform()
    boxes = []
    for mpin in inst.getMaster().findMTerm(pin_name).getMPins():
        for shape in mpin.getGeometry():
            if shape.getTechLayer() != layer:
                continue
            corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.getX() for corner in corners)
            ys = sorted(corner.getY() for corner in corners)
            boxes.append((xs[0], ys[0], xs[1], ys[1]))
    return boxes


def free_span(low, high, blocked):
    spans = [(low, high)]
    for start, end in sorted(blocked):
        next_spans = []
        for span_low, span_high in spans:
            if end <= span_low or start >= span_high:
                next_spans.append((span_low, span_high))
                continue
            if start > span_low:
                next_spans.append((span_low, start))
            if end < span_high:
                next_spans.append((end, span_high))
        spans = next_spans
    return max(spans, key=lambda span: span[1] - span[0], default=None)


report = []
pads = sorted((inst.getName(), inst) for inst in block.getInsts()
              if inst.getName().startswith(("u_pad_vdd_", "u_pad_vss_")))
if len(pads) != 10:
    fail(f"{len(pads)} core supply pads, 10 expected")

for pad_name, inst in pads:
    net_name = "VDD" if "_vdd_" in pad_name else "VSS"
    net = block.findNet(net_name)
    other = block.findNet("VSS" if net_name == "VDD" else "VDD")
    side = side_of(rect(inst.getBBox()))
    vertical = side in ("north", "south")
    ring_layer = tm2 if vertical else tm1

    # Ring side and pad pin
    sides = [rect(box) for box in rings[net_name] if box.getTechLayer() == ring_layer]
    sides = [box for box in sides if (box[2] - box[0] > box[3] - box[1]) == vertical]
    if not sides:
        fail(f"{pad_name}: no {net_name} ring side on {ring_layer.getName()}")
    if side == "north":
        ring = max(sides, key=lambda box: box[3])
    elif side == "south":
        ring = min(sides, key=lambda box: box[1])
    elif side == "east":
        ring = max(sides, key=lambda box: box[2])
    else:
        ring = min(sides, key=lambda box: box[0])
    pin_layer = tm2 if net_name == "VDD" else tm1
    pins = pin_boxes(inst, net_name.lower(), pin_layer)
    if not pins:
        fail(f"{pad_name}: no {net_name.lower()} pin on {pin_layer.getName()}")
    core_centre = ((ring_outline[0] + ring_outline[2]) // 2, (ring_outline[1] + ring_outline[3]) // 2)
    pin = min(pins, key=lambda box: abs((box[1] + box[3]) // 2 - core_centre[1]) if vertical
              else abs((box[0] + box[2]) // 2 - core_centre[0]))

    # Entry layer: VSS crosses the VDD ring on the other top metal where the rings are TopMetal2
    entry_layer = tm1 if (net_name == "VSS" and vertical) else tm2

    # Span from the pin's outer edge to the ring's inner edge. On the east and
    # west the entry may run on over the inner ring to where the mesh stripes
    # start, because a ring side can have no stripe of its own rail for
    # hundreds of microns.
    if side == "north":
        spans = [(ring[1], pin[3])]
    elif side == "south":
        spans = [(pin[1], ring[3])]
    else:
        reach = round(MESH_REACH_UM * dbu)
        centre_x = (die.xMin() + die.xMax()) // 2
        side_rings = [rect(box) for boxes in rings.values() for box in boxes
                      if box.getTechLayer() == tm1 and box.yMax() - box.yMin() > box.xMax() - box.xMin()
                      and (box.xMax() < centre_x) == (side == "west")]
        if side == "east":
            spans = [(min(box[0] for box in side_rings) - reach, pin[2]), (ring[0], pin[2])]
        else:
            spans = [(pin[0], max(box[2] for box in side_rings) + reach), (pin[0], ring[2])]
    along = (pin[0], pin[2]) if vertical else (pin[1], pin[3])

    # Room between the other rail's shapes on the entry layer. The entry's
    # ends are flush with its own rail's shapes, so only its sides need room.
    choice = None
    for normal in spans:
        blocked = []
        region = (along[0] - spacing, normal[0], along[1] + spacing, normal[1]) if vertical \
            else (normal[0], along[0] - spacing, normal[1], along[1] + spacing)
        for box in shapes_on(entry_layer, [other]):
            if overlaps(box, region):
                blocked.append((box[0] - spacing, box[2] + spacing) if vertical else (box[1] - spacing, box[3] + spacing))
        span = free_span(along[0], along[1], blocked)
        if span is None or span[1] - span[0] < MIN_WIDTH_UM * dbu:
            continue
        width = min(span[1] - span[0], round(ENTRY_WIDTH_UM * dbu))
        centre = min(max((along[0] + along[1]) // 2, span[0] + width // 2), span[1] - width + width // 2)
        low = centre - width // 2
        entry = (low, normal[0], low + width, normal[1]) if vertical else (normal[0], low, normal[1], low + width)
        meets_mesh = any(overlaps(entry, rect(box)) for wire in net.getSWires() for box in wire.getWires()
                         if not box.isVia() and box.getWireShapeType() == "STRIPE"
                         and box.getTechLayer() in (tm1, tm2) and inside(rect(box), ring_outline))
        if choice is None or (meets_mesh and not choice[2]) or (meets_mesh == choice[2] and width > choice[1]):
            choice = (entry, width, meets_mesh)
    if choice is None:
        fail(f"{pad_name}: no {MIN_WIDTH_UM} um span free of {other.getName()} beside the pin")
    entry, width, meets_mesh = choice
    if not meets_mesh:
        fail(f"{pad_name}: the entry meets no {net_name} mesh stripe")
    normal = (entry[1], entry[3]) if vertical else (entry[0], entry[2])

    wire = odb.dbSWire_create(net, "ROUTED")
    odb.dbSBox_create(wire, entry_layer, *entry, "IOWIRE")

    # Cuts where the entry changes layer
    cut_boxes = []
    if entry_layer != ring_layer:
        cut_boxes.append((max(entry[0], ring[0]), max(entry[1], ring[1]), min(entry[2], ring[2]), min(entry[3], ring[3])))
    if entry_layer != pin_layer:
        cut_boxes.append((max(entry[0], pin[0]), max(entry[1], pin[1]), min(entry[2], pin[2]), min(entry[3], pin[3])))
    cuts = []
    for box in cut_boxes:
        cuts.append(place_cuts(net, wire, box))
    report.append((pad_name, side, entry_layer.getName(), um(width), um(normal[1] - normal[0]), cuts))

# REPORT
print("entries: pad          side   layer      width um  length um  TopVia2 cuts")
for pad_name, side, layer, width, length, cuts in report:
    print(f"entries: {pad_name:12} {side:6} {layer:10} {width:8.2f}  {length:9.2f}  {' + '.join(map(str, cuts)) or '-'}")

odb.write_db(block.getDataBase(), os.environ["ENTRIES_OUT"])
print(f"entries: written {os.environ['ENTRIES_OUT']}")
