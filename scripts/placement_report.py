# Where each unit's cells lie: share of cell area in the north, middle and
# south channels, and for each circuit the mean distance of its cells from the
# pin edge of its own macro row. Reads a placed database and the unit list
# that flow/unit_groups.py writes.
import collections
import re
import sys

import odb

database_file, groups_file = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

units = {}
with open(groups_file) as groups:
    for line in groups:
        unit, name = line.rstrip("\n").split(" ", 1)
        units[name] = unit
if not units:
    sys.exit("placement report: the unit list is empty")

# MACRO ROWS AND CHANNELS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if len(macros) != 12:
    sys.exit(f"placement report: {len(macros)} macros, expected 12")
rows = sorted({(inst.getBBox().yMin() / dbu, inst.getBBox().yMax() / dbu) for inst in macros})
channels = {
    "north": (rows[3][1], core.yMax() / dbu),
    "middle": (rows[1][1], rows[2][0]),
    "south": (core.yMin() / dbu, rows[0][0]),
}
pin_edge = {}
for inst in macros:
    match = re.search(r"gen_circuit\\?\[(\d)\\?\]", inst.getName())
    if not match:
        sys.exit(f"placement report: macro {inst.getName()} belongs to no circuit")
    box = inst.getBBox()
    pins_down = inst.getOrient() == "R0"
    pin_edge[f"circuit{match.group(1)}"] = (box.yMin() if pins_down else box.yMax()) / dbu


def channel_of(y):
    for name, (low, high) in channels.items():
        if low <= y < high:
            return name
    return "between rows"


# CELLS
area = collections.defaultdict(collections.Counter)
distance = collections.defaultdict(float)
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isCore() or master.isFiller():
        continue
    box = inst.getBBox()
    y = (box.yMin() + box.yMax()) / 2 / dbu
    cell_area = master.getWidth() * master.getHeight() / dbu / dbu
    unit = units.get(inst.getName(), "unassigned")
    area[unit][channel_of(y)] += cell_area
    area["all cells"][channel_of(y)] += cell_area
    if unit in pin_edge:
        distance[unit] += cell_area * abs(y - pin_edge[unit])

# REPORT
width = (core.xMax() - core.xMin()) / dbu
places = ["north", "middle", "south", "between rows"]
print("unit | cell area um2 | " + " | ".join(places) + " | mean distance from own pin edge um")
for unit in sorted(area):
    total = sum(area[unit].values())
    shares = " | ".join(f"{100 * area[unit][place] / total:.1f}%" for place in places)
    mean = f"{distance[unit] / total:.0f}" if unit in pin_edge else "-"
    print(f"{unit} | {total:.0f} | {shares} | {mean}")
for name, (low, high) in channels.items():
    print(f"density {name} channel | {100 * area['all cells'][name] / ((high - low) * width):.1f}% of {high - low:.0f} um")
