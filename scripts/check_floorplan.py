import re
import sys

import odb
from openroad import Design, Tech

SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
# Placed target: 52% after routing, less the 2.8 points that the trees, hold
# buffers and repair added between placement and routing (route-1)
UTILIZATION_PCT = (47.7, 50.7)
ROW_ORIENT = {0: "MX", 1: "R0", 2: "MX", 3: "R0"}
PINS_FACE = {0: "up", 1: "down", 2: "up", 3: "down"}
COLUMN_OF = {"u_tx_mem": 0, "u_rx_mem_a": 1, "u_rx_mem_b": 2}
COLUMN_GAP_UM = (59.0, 61.0)
PAIR_GAP_UM = (9.5, 14.0)
SIDE_COUNTS = {"north": 30, "east": 29, "south": 24, "west": 13}
SUPPLY_SIDES = {
    "u_pad_vdd_0": "north", "u_pad_vss_0": "north", "u_pad_iovdd_0": "north", "u_pad_iovss_0": "north",
    "u_pad_vdd_1": "east", "u_pad_vss_1": "east", "u_pad_iovdd_1": "east", "u_pad_iovss_1": "east",
    "u_pad_vdd_2": "south", "u_pad_vss_2": "south", "u_pad_iovdd_2": "south", "u_pad_iovss_2": "south",
    "u_pad_vdd_3": "west", "u_pad_vss_3": "west", "u_pad_vdd_4": "west", "u_pad_vss_4": "west",
}
SIGNAL_LAYERS = ("Metal2", "Metal5")
SCAN_CHAINS = 8
SCAN_IN = [f"utp_tx_data[{i}]" for i in range(SCAN_CHAINS)]
SCAN_OUT = [f"utp_rx_data[{i}]" for i in range(SCAN_CHAINS)]

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


def port_side(port):
    if port in ("utp_clk",) or port.startswith("utp_rx_"):
        return "north"
    if port.startswith("utp_tx_"):
        return "east"
    if port.startswith("trib_"):
        return "south"
    return "west"


def flow_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def um(value):
    return value / dbu


# DATABASE
if len(sys.argv) < 2:
    sys.exit("usage: openroad -python -no_init -exit scripts/check_floorplan.py PLACED.odb [flow/config.mk]")
tech_session = Tech()
design = Design(tech_session)
design.readDb(sys.argv[1])
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
settings = flow_settings(sys.argv[2] if len(sys.argv) > 2 else "flow/config.mk")
core = block.getCoreArea()

# CORE AND UTILIZATION
width, height = um(core.dx()), um(core.dy())
row_height = max((um(row.getSite().getHeight()) for row in block.getRows()), default=0.0)
report("square core", abs(width - height) <= row_height,
       f"{width:.2f} x {height:.2f} um (row {row_height:.2f} um)")

cell_area = 0
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isPad() or master.isCover() or master.getType() in ("PAD_SPACER", "CORE_SPACER"):
        continue
    if not inst.isPlaced():
        unplaced += 1
    cell_area += master.getWidth() * master.getHeight()
utilization = 100.0 * cell_area / (core.dx() * core.dy())
report("utilization", UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1],
       f"{utilization:.1f}% of the core in cells and macros (49.2 +-1.5 placed)")
report("placement", unplaced == 0, f"{unplaced} instances unplaced")

# MACRO BLOCK
macros = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != SRAM:
        continue
    match = re.search(r"gen_circuit\\?\[([0-3])\\?\]\.(u_tx_mem|u_rx_mem_a|u_rx_mem_b)\.", inst.getName())
    if not match:
        report("macro names", False, f"{inst.getName()} has no circuit index and role")
        continue
    macros[(int(match.group(1)), COLUMN_OF[match.group(2)])] = inst
report("macro count", len(macros) == 12, f"{len(macros)} of 12 {SRAM}")


def pins_face(inst):
    # Mean height of the signal pins against the macro centre, as placed.
    box = inst.getBBox()
    centre_y = (box.yMin() + box.yMax()) / 2
    ys = [(iterm.getBBox().yMin() + iterm.getBBox().yMax()) / 2
          for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    return "up" if sum(ys) / len(ys) > centre_y else "down"


if len(macros) == 12:
    rows_ok, orient_ok, face_ok, column_ok, status_ok = True, True, True, True, True
    notes = []
    row_y = {}
    for (circuit, column), inst in sorted(macros.items()):
        box = inst.getBBox()
        row_y.setdefault(circuit, set()).add(box.yMin())
        if inst.getOrient() != ROW_ORIENT[circuit]:
            orient_ok = False
            notes.append(f"circuit {circuit} column {column} is {inst.getOrient()}")
        if pins_face(inst) != PINS_FACE[circuit]:
            face_ok = False
            notes.append(f"circuit {circuit} column {column} pins face {pins_face(inst)}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            status_ok = False
            notes.append(f"circuit {circuit} column {column} is {inst.getPlacementStatus()}")
    for circuit in range(4):
        if len(row_y[circuit]) != 1:
            rows_ok = False
            notes.append(f"circuit {circuit} macros are not in one row")
    bottoms = [min(row_y[circuit]) for circuit in range(4)]
    if not all(bottoms[i] > bottoms[i + 1] for i in range(3)):
        rows_ok = False
        notes.append("circuits are not in rows 1 to 4 from the north")
    macro_h = macros[(0, 0)].getBBox().getDY()
    pair_gaps = [um(bottoms[0] - bottoms[1] - macro_h), um(bottoms[2] - bottoms[3] - macro_h)]
    if not all(PAIR_GAP_UM[0] <= gap <= PAIR_GAP_UM[1] for gap in pair_gaps):
        rows_ok = False
    for circuit in range(4):
        xs = [macros[(circuit, column)].getBBox() for column in range(3)]
        gaps = [um(xs[i + 1].xMin() - xs[i].xMax()) for i in range(2)]
        if not all(COLUMN_GAP_UM[0] <= gap <= COLUMN_GAP_UM[1] for gap in gaps):
            column_ok = False
            notes.append(f"circuit {circuit} column gaps {gaps[0]:.2f} {gaps[1]:.2f} um")
    grid = db.getTech().getManufacturingGrid()
    illegal = []
    boxes = list(macros.items())
    for index, ((circuit, column), inst) in enumerate(boxes):
        box = inst.getBBox()
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            illegal.append(f"circuit {circuit} column {column} leaves the core")
        if box.xMin() % grid or box.yMin() % grid:
            illegal.append(f"circuit {circuit} column {column} is off the manufacturing grid")
        for (other_circuit, other_column), other in boxes[index + 1:]:
            other_box = other.getBBox()
            if min(box.xMax(), other_box.xMax()) > max(box.xMin(), other_box.xMin()) and \
               min(box.yMax(), other_box.yMax()) > max(box.yMin(), other_box.yMin()):
                illegal.append(f"circuits {circuit}/{other_circuit} columns {column}/{other_column} overlap")
    report("macro legality", not illegal, "inside the core, on the grid, no overlap")
    notes.extend(illegal)
    report("macro rows", rows_ok and column_ok,
           f"circuits 0 to 3 north to south, back-to-back gaps {pair_gaps[0]:.2f} {pair_gaps[1]:.2f} um")
    report("macro orientation", orient_ok and face_ok, "rows MX, R0, MX, R0 with pins up, down, up, down")
    report("macro status", status_ok, "FIRM")
    for note in notes:
        print(f"      {note}")

    # KEEP-OUTS
    halos = [inst.getHalo() for inst in macros.values()]
    halo_ok = all(halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) > 0
                  for halo in halos)
    intrusions = 0
    for inst, halo in zip(macros.values(), halos):
        if halo is None:
            continue
        box = inst.getBBox()
        keep_out = odb.Rect(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                            box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
        for row in block.getRows():
            row_box = row.getBBox()
            if row_box.xMin() < keep_out.xMax() and row_box.xMax() > keep_out.xMin() and \
               row_box.yMin() < keep_out.yMax() and row_box.yMax() > keep_out.yMin():
                intrusions += 1
    halo_text = f"{um(halos[0].xMin()):.1f} um" if halos[0] is not None else "none"
    report("macro halos", halo_ok and intrusions == 0, f"halo {halo_text}, {intrusions} rows inside a keep-out")
    soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    report("channel blockages", len(soft) >= 4, f"{len(soft)} soft blockages over the column gaps")

# PAD RING
def is_pad_pin(iterm):
    # The pad pin of an I/O cell, not of the bond pad on the same net.
    master = iterm.getInst().getMaster()
    return iterm.getMTerm().getName() == "pad" and \
        any(master.findMTerm(pin) is not None for pin in ("p2c", "c2p"))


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
    return "inside"


wrong = []
counts = {side: 0 for side in SIDE_COUNTS}
signal_pads = 0
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    pads = [iterm.getInst() for iterm in net.getITerms() if is_pad_pin(iterm)]
    if len(pads) != 1:
        wrong.append(f"{bterm.getName()} has {len(pads)} pads")
        continue
    signal_pads += 1
    side = side_of(pads[0])
    counts[side] = counts.get(side, 0) + 1
    if side != port_side(bterm.getName()):
        wrong.append(f"{bterm.getName()} {side}")
for name, expected in SUPPLY_SIDES.items():
    inst = block.findInst(name)
    if inst is None:
        wrong.append(f"{name} missing")
        continue
    side = side_of(inst)
    counts[side] = counts.get(side, 0) + 1
    if side != expected:
        wrong.append(f"{name} {side}")
report("pad sides", not wrong and signal_pads == 80 and counts == SIDE_COUNTS,
       f"{signal_pads} signal pads, north {counts['north']} east {counts['east']} "
       f"south {counts['south']} west {counts['west']}")
for note in wrong[:20]:
    print(f"      {note}")

# SUPPLY
loose = 0
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                loose += 1
report("supply pins", loose == 0, f"{loose} supply pins off a supply net of their kind")
for net in ("VDD", "VSS"):
    result = design.evalTclString(f"expr {{[catch {{check_power_grid -net {net}}}] ? \"failed\" : \"clean\"}}")
    report(f"{net} grid", result == "clean", f"check_power_grid {result}")

# ROUTING LAYERS
layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
tech = db.getTech()
top = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
high_wires = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > top:
            high_wires += 1
            break
report("signal layers", layers == SIGNAL_LAYERS and high_wires == 0,
       f"flow {layers[0]} to {layers[1]}, {high_wires} signal nets above {SIGNAL_LAYERS[1]}")

# SCAN
# Clock gates are sequential cells too, but take no part in scan.
flops = [inst for inst in block.getInsts()
         if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
         and not inst.getMaster().getName().startswith("sg13g2_slgcp")]
scan_flops = [inst for inst in flops if inst.findITerm("SCD") is not None]
report("scan flops", flops and len(scan_flops) == len(flops),
       f"{len(scan_flops)} of {len(flops)} flip-flops have a scan input")
for inst in [inst for inst in flops if inst.findITerm("SCD") is None][:10]:
    print(f"      {inst.getName()} ({inst.getMaster().getName()})")


def pad_net(port, pin):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return None
    for iterm in bterm.getNet().getITerms():
        if is_pad_pin(iterm):
            return iterm.getInst().findITerm(pin).getNet()
    return None


def fan_in(net, depth):
    # Nets within a few combinational cells upstream of a net: the scan-out mux,
    # the pad driver and the buffers that repair put between them.
    seen = {net.getName()} if net is not None else set()
    frontier = [net] if net is not None else []
    for _ in range(depth):
        upstream = []
        for item in frontier:
            for iterm in item.getITerms():
                inst = iterm.getInst()
                if not iterm.isOutputSignal() or inst.getMaster().isSequential():
                    continue
                for source in inst.getITerms():
                    if source.isInputSignal() and source.getNet() is not None \
                       and source.getNet().getName() not in seen:
                        seen.add(source.getNet().getName())
                        upstream.append(source.getNet())
        frontier = upstream
    return seen


def scan_loads(net):
    # Scan flops whose SCD the net reaches, through the buffers and inverters
    # that repair may have put on a chain link.
    found = []
    frontier = [net]
    seen = {net.getName()}
    while frontier:
        upstream_next = []
        for item in frontier:
            for iterm in item.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SCD":
                    found.append(inst)
                elif re.match(r"sg13g2_(buf|inv|dlygate)", inst.getMaster().getName()):
                    for out in inst.getITerms():
                        if out.isOutputSignal() and out.getNet() is not None \
                           and out.getNet().getName() not in seen:
                            seen.add(out.getNet().getName())
                            upstream_next.append(out.getNet())
        frontier = upstream_next
    return found


out_cones = [fan_in(pad_net(port, "c2p"), 12) for port in SCAN_OUT]
chains = 0
stitched = set()
for port in SCAN_IN:
    net = pad_net(port, "p2c")
    length = 0
    last = None
    while net is not None:
        following = [inst for inst in scan_loads(net) if inst.getName() not in stitched]
        if not following:
            break
        last = following[0]
        stitched.add(last.getName())
        length += 1
        q = last.findITerm("Q")
        net = q.getNet() if q is not None else None
    if last is not None and any(net is not None and net.getName() in cone for cone in out_cones):
        chains += 1
detail = f"{chains} of {SCAN_CHAINS} chains from utp_tx_data[7:0] to utp_rx_data[7:0], " \
         f"{len(stitched)} of {len(scan_flops)} scan flops on them"
if chains == 0:
    detail += " (not stitched yet)"
report("scan chains", chains == SCAN_CHAINS and len(stitched) == len(scan_flops), detail)

print(f"{'FAIL' if failures else 'PASS'}  floorplan check: {len(failures)} failed")
sys.exit(1 if failures else 0)
