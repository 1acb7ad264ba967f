# Unit of every standard cell, for the placement fences of unit_fences.tcl.
# Registers and macros take the unit of their instance path. Other cells
# take the unit that holds most of their neighbours over nets of up to 20
# pins, if that unit has at least the given share of them (60% unless
# given), so that each unit's logic goes with its registers.
import collections
import re
import sys

import odb

database_file, output_file = sys.argv[1], sys.argv[2]
share = float(sys.argv[3]) if len(sys.argv) > 3 else 0.6
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()

PATTERNS = [
    (re.compile(r"u_core\.gen_circuit\[(\d)\]\."), "circuit{}"),
    (re.compile(r"u_core\.u_utp_rx\."), "utp_rx"),
    (re.compile(r"u_core\.u_trib\."), "trib"),
]


def unit_of(name):
    name = name.replace("\\", "")
    for pattern, unit in PATTERNS:
        match = pattern.match(name)
        if match:
            return unit.format(*match.groups())
    return "core"


def is_register(master):
    return master.isSequential() or master.getName().startswith("sg13g2_sdfrbp")


# SEEDS
label = {}
movable = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    if master.isBlock() or is_register(master):
        label[name] = unit_of(name)
    elif master.isCore() and not master.isFiller() and inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        movable.append(name)
seeds = set(label)

# NEIGHBOURS
neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    names = [iterm.getInst().getName() for iterm in net.getITerms()]
    if len(names) < 2 or len(names) > 20:
        continue
    for name in names:
        neighbours[name].extend(other for other in names if other != name)

# PROPAGATION
# A few cells flip between two units on every sweep, so the sweeps stop once
# the count of changes no longer falls.
previous = None
for sweep in range(20):
    changes = {}
    for name in movable:
        votes = collections.Counter(label[other] for other in neighbours.get(name, ()) if other in label)
        if not votes:
            continue
        unit, count = votes.most_common(1)[0]
        new = unit if count >= share * sum(votes.values()) else None
        if new != label.get(name):
            changes[name] = new
    for name, unit in changes.items():
        if unit is None:
            label.pop(name, None)
        else:
            label[name] = unit
    print(f"unit groups: sweep {sweep}, {len(changes)} changes")
    if len(changes) < 50 or len(changes) == previous:
        break
    previous = len(changes)

# OUTPUT
counts = collections.Counter()
with open(output_file, "w") as output:
    for inst in block.getInsts():
        name = inst.getName()
        unit = label.get(name)
        if unit is None or inst.getMaster().isBlock():
            continue
        counts[unit] += 1
        output.write(f"{unit} {name}\n")
for unit, count in sorted(counts.items()):
    print(f"unit groups: {unit} {count} cells")
