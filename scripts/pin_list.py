import sys

from openroad import Design, Tech

SIGNAL_PADS = 80
SUPPLY_PADS = {"VDD": 5, "VSS": 5, "IOVDD": 3, "IOVSS": 3}
SIDES = ("north", "east", "south", "west")

if len(sys.argv) != 3:
    sys.exit("usage: openroad -no_init -python -exit scripts/pin_list.py DATABASE.odb OUTPUT.rst")

tech_session = Tech()
design = Design(tech_session)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def fail(message):
    print(f"pin list: {message}", file=sys.stderr)
    sys.exit(1)


def um(value):
    return value / dbu


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def side_of(inst):
    box = inst.getBBox()
    if box.yMin() >= core.yMax():
        return "north"
    if box.yMax() <= core.yMin():
        return "south"
    if box.xMin() >= core.xMax():
        return "east"
    if box.xMax() <= core.xMin():
        return "west"
    fail(f"pad {inst.getName()} is not outside the core")


# PADS AND BOND PADS
# A pad is an I/O cell with a pad pin or a supply pad of the ring; corner
# cells and fillers are spacers. A bond pad is a cover cell on the net of
# its pad, and the nearest one belongs to it.
pads = []
bond_pads = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType().startswith("PAD_") and master.getType() != "PAD_SPACER":
        pads.append(inst)
    elif master.getType().startswith("COVER") and master.findMTerm("pad") is not None:
        bond_pads.append(inst)


def bond_pad_of(pad, net):
    x, y = centre(pad)
    candidates = [bond for bond in bond_pads if bond.findITerm("pad").getNet() == net]
    if not candidates:
        fail(f"no bond pad on net {net.getName()} of pad {pad.getName()}")
    return min(candidates, key=lambda bond: abs(centre(bond)[0] - x) + abs(centre(bond)[1] - y))


rows = []
for pad in pads:
    master = pad.getMaster()
    pad_pin = pad.findITerm("pad")
    if pad_pin is not None:
        net = pad_pin.getNet()
        ports = [bterm for bterm in net.getBTerms()] if net is not None else []
        if len(ports) != 1:
            fail(f"pad {pad.getName()} reaches {len(ports)} top ports")
        port = ports[0]
        rail = None
        direction = port.getIoType().lower()
        bond = bond_pad_of(pad, net)
    else:
        supply = [iterm for iterm in pad.getITerms() if iterm.getNet() is not None and iterm.getSigType() in ("POWER", "GROUND")]
        nets = {iterm.getNet().getName(): iterm.getNet() for iterm in supply}
        fed = [bond for bond in bond_pads if bond.findITerm("pad").getNet() is not None
               and bond.findITerm("pad").getNet().getName() in nets]
        if not fed:
            fail(f"supply pad {pad.getName()} has no bond pad on its supply nets")
        x, y = centre(pad)
        bond = min(fed, key=lambda candidate: abs(centre(candidate)[0] - x) + abs(centre(candidate)[1] - y))
        rail = bond.findITerm("pad").getNet().getName()
        port = None
        direction = "ground" if nets[rail].getSigType() == "GROUND" else "power"
    bond_x, bond_y = centre(bond)
    rows.append({
        "instance": pad.getName(),
        "cell": master.getName(),
        "port": port.getName() if port is not None else rail,
        "rail": rail,
        "direction": direction,
        "side": side_of(pad),
        "x": um(bond_x),
        "y": um(bond_y),
    })

# COUNTS
signal = [row for row in rows if row["rail"] is None]
if len(rows) != SIGNAL_PADS + sum(SUPPLY_PADS.values()):
    fail(f"{len(rows)} pads in the ring, expected {SIGNAL_PADS + sum(SUPPLY_PADS.values())}")
if len(signal) != SIGNAL_PADS:
    fail(f"{len(signal)} signal pads, expected {SIGNAL_PADS}")
for rail, count in SUPPLY_PADS.items():
    found = sum(1 for row in rows if row["rail"] == rail)
    if found != count:
        fail(f"{found} {rail} pads, expected {count}")
signal_ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
if len(signal_ports) != SIGNAL_PADS:
    fail(f"{len(signal_ports)} signal ports, expected {SIGNAL_PADS}")
if len({row["port"] for row in signal}) != SIGNAL_PADS:
    fail("two pads share a port")
bond_used = {(row["x"], row["y"]) for row in rows}
if len(bond_used) != len(rows):
    fail("two pads share a bond pad")

# ORDER
# North and south run west to east, east and west run south to north, as the
# floorplan places them.
by_side = {side: [] for side in SIDES}
for row in rows:
    by_side[row["side"]].append(row)
for side, members in by_side.items():
    members.sort(key=lambda row: row["x"] if side in ("north", "south") else row["y"])
    for order, row in enumerate(members, 1):
        row["order"] = order

# PAGE
def table(header, body):
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return text + [rule, ""]


die_width = um(die.xMax() - die.xMin())
die_height = um(die.yMax() - die.yMin())
lines = [
    "Pin list",
    "========",
    "",
    "Generated by scripts/pin_list.py from the routed database (``make pin-list``). Do not edit.",
    "",
    f"``{block.getName()}`` has {len(rows)} pads: {SIGNAL_PADS} signal pads and "
    f"{len(rows) - SIGNAL_PADS} supply pads. The die is {die_width:,.2f} x {die_height:,.2f} um.",
    "Positions are the centres of the bond pads in um, from the lower left corner of the die.",
    "Pads are numbered along each side, from west to east on the north and south sides and",
    "from south to north on the east and west sides.",
    "",
]
for side in SIDES:
    members = by_side[side]
    title = f"{side.capitalize()} side ({len(members)} pads)"
    lines += [title, "-" * len(title), ""]
    lines += table(
        ["Order", "Port", "Direction", "Pad cell", "Instance", "X (um)", "Y (um)"],
        [[str(row["order"]), f"``{row['port']}``", row["direction"], f"``{row['cell']}``",
          f"``{row['instance']}``", f"{row['x']:.2f}", f"{row['y']:.2f}"] for row in members])

lines += ["Supply pads", "-----------", ""]
body = []
for rail in SUPPLY_PADS:
    members = sorted((row for row in rows if row["rail"] == rail), key=lambda row: (SIDES.index(row["side"]), row["order"]))
    body.append([f"``{rail}``", str(len(members)), ", ".join(f"{row['side']} {row['order']}" for row in members)])
lines += table(["Rail", "Pads", "Places (side and order)"], body)

with open(sys.argv[2], "w") as page:
    page.write("\n".join(lines))
print(f"pin list: {len(rows)} pads ({len(signal)} signal) written to {sys.argv[2]}")
