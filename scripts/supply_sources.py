"""Supply feed points for the sign-off power check, read from a database with its grid.

Usage: openroad -python -no_init -exit scripts/supply_sources.py DATABASE.odb

Prints the sources.VDD and sources.VSS lines of the [power] table. Each rail is
fed at its five pads' own pins, where the pad's entry (flow/pad_entries.py)
lands on the pin: 4 um inside the entry's outer end, on the entry's layer.
"""
import re
import sys

from openroad import Design, Tech

INSET_UM = 4.0

if len(sys.argv) != 2:
    sys.exit(__doc__.strip().splitlines()[2])
tech_session = Tech()
design = Design(tech_session)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return value / dbu


def side_of(box):
    gaps = {
        "north": die.yMax() - box.yMax(),
        "south": box.yMin() - die.yMin(),
        "east": die.xMax() - box.xMax(),
        "west": box.xMin() - die.xMin(),
    }
    return min(gaps, key=gaps.get)


def entries(net):
    return [box for swire in net.getSWires() for box in swire.getWires()
            if not box.isVia() and box.getWireShapeType() == "IOWIRE"]


def feed_point(pad, boxes):
    box = pad.getBBox()
    landing = [b for b in boxes if b.xMin() < box.xMax() and b.xMax() > box.xMin()
               and b.yMin() < box.yMax() and b.yMax() > box.yMin()]
    if len(landing) != 1:
        sys.exit(f"FAIL  {pad.getName()}: {len(landing)} entries land on the pad, 1 expected")
    entry = landing[0]
    side = side_of(box)
    inset = INSET_UM * dbu
    x_mid = um((entry.xMin() + entry.xMax()) / 2)
    y_mid = um((entry.yMin() + entry.yMax()) / 2)
    layer = entry.getTechLayer().getName()
    if side == "north":
        return layer, x_mid, um(entry.yMax() - inset)
    if side == "south":
        return layer, x_mid, um(entry.yMin() + inset)
    if side == "east":
        return layer, um(entry.xMax() - inset), y_mid
    return layer, um(entry.xMin() + inset), y_mid


for rail in ("VDD", "VSS"):
    net = block.findNet(rail)
    if net is None:
        sys.exit(f"FAIL  no net {rail}")
    boxes = entries(net)
    pattern = re.compile(rf"u_pad_{rail.lower()}_(\d+)$")
    pads = sorted((int(m.group(1)), inst) for inst in block.getInsts()
                  if (m := pattern.match(inst.getName())))
    if not pads:
        sys.exit(f"FAIL  no {rail} pads")
    points = [feed_point(inst, boxes) for _, inst in pads]
    text = ", ".join(f'["{layer}", {x:.1f}, {y:.1f}]' for layer, x, y in points)
    print(f"sources.{rail} = [{text}]")
