"""Supply feed points for the sign-off power check, read from a database with its grid.

Usage: openroad -python -no_init -exit scripts/supply_sources.py DATABASE.odb

Prints the sources.VDD and sources.VSS lines of the [power] table. Each rail is
fed where a TopMetal2 strap of the core ring runs into the pad ring: for each
VSS pad the strap that enters it, for each VDD pad the strap nearest to it
(the VDD straps join the pad ring's own rail beside the pad). The point lies
4 um short of the strap's end inside the ring.
"""
import re
import sys

from openroad import Design, Tech

LAYER = "TopMetal2"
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


def straps(net):
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer() is None or box.getTechLayer().getName() != LAYER:
                continue
            found.append(box)
    return found


def feed_point(pad, boxes):
    box = pad.getBBox()
    side = side_of(box)
    vertical = side in ("north", "south")
    centre = (box.xMin() + box.xMax()) / 2 if vertical else (box.yMin() + box.yMax()) / 2
    if side == "north":
        entering = [b for b in boxes if b.yMax() > box.yMin() and b.yMin() < box.yMin()]
    elif side == "south":
        entering = [b for b in boxes if b.yMin() < box.yMax() and b.yMax() > box.yMax()]
    elif side == "east":
        entering = [b for b in boxes if b.xMax() > box.xMin() and b.xMin() < box.xMin()]
    else:
        entering = [b for b in boxes if b.xMin() < box.xMax() and b.xMax() > box.xMax()]
    if not entering:
        sys.exit(f"FAIL  {pad.getName()}: no {LAYER} strap enters the pad ring beside it")

    def along(b):
        return (b.xMin() + b.xMax()) / 2 if vertical else (b.yMin() + b.yMax()) / 2

    strap = min(entering, key=lambda b: abs(along(b) - centre))
    inset = INSET_UM * dbu
    if side == "north":
        return um(along(strap)), um(strap.yMax() - inset)
    if side == "south":
        return um(along(strap)), um(strap.yMin() + inset)
    if side == "east":
        return um(strap.xMax() - inset), um(along(strap))
    return um(strap.xMin() + inset), um(along(strap))


for rail in ("VDD", "VSS"):
    net = block.findNet(rail)
    if net is None:
        sys.exit(f"FAIL  no net {rail}")
    boxes = straps(net)
    pattern = re.compile(rf"u_pad_{rail.lower()}_(\d+)$")
    pads = sorted((int(m.group(1)), inst) for inst in block.getInsts()
                  if (m := pattern.match(inst.getName())))
    if not pads:
        sys.exit(f"FAIL  no {rail} pads")
    points = [feed_point(inst, boxes) for _, inst in pads]
    text = ", ".join(f'["{LAYER}", {x:.1f}, {y:.1f}]' for x, y in points)
    print(f"sources.{rail} = [{text}]")
