# Bad input for scripts/clock_trunks.py: the longest stretch drawn under the
# trunk rule is encoded again without the rule, so that it comes out at the
# layer's default (minimum) width. The check must fail on that net and layer.
import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -no_init -exit tests/cases/clock_trunk_narrow_stretch.py ROUTED.odb BAD.odb")
tech_session = Tech()
design = Design(tech_session)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
rule = block.findNonDefaultRule("clock_trunk")
if rule is None:
    sys.exit("FAIL  no clock_trunk rule in the database")

# WIRE STEPS
# The router writes every path from a point of its own, so junctions are not
# expected. Patches are read from the wire's opcodes, since the decoder
# gives their offsets only by reference.
def wire_steps(net):
    wire = net.getWire()
    rects = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]
    steps = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != decoder.END_DECODE:
        if opcode == decoder.PATH:
            steps.append(["path", decoder.getLayer(), decoder.getWireType(), None])
        elif opcode == decoder.RULE:
            steps[-1][3] = decoder.getRule()
        elif opcode == decoder.POINT:
            steps.append(["point", *decoder.getPoint()])
        elif opcode == decoder.POINT_EXT:
            steps.append(["extended point", *decoder.getPoint_ext()])
        elif opcode == decoder.VIA:
            steps.append(["via", decoder.getVia()])
        elif opcode == decoder.TECH_VIA:
            steps.append(["tech via", decoder.getTechVia()])
        elif opcode == decoder.RECT:
            index = rects[sum(1 for step in steps if step[0] == "rect")]
            steps.append(["rect", *[wire.getData(index + k) for k in range(4)]])
        elif opcode == decoder.ITERM:
            steps.append(["iterm", decoder.getITerm()])
        elif opcode == decoder.BTERM:
            steps.append(["bterm", decoder.getBTerm()])
        else:
            sys.exit(f"FAIL  net {net.getName()}: wire opcode {opcode} is not encoded again by this case")
        opcode = decoder.next()
    return steps


# LONGEST RULED STRETCH
longest = None
for net in block.getNets():
    if net.getNonDefaultRule() != rule or net.getWire() is None:
        continue
    steps = wire_steps(net)
    for position, step in enumerate(steps[:-2]):
        ends = steps[position + 1:position + 3]
        if step[0] != "path" or step[3] is None or any(end[0] not in ("point", "extended point") for end in ends):
            continue
        length = abs(ends[0][1] - ends[1][1]) + abs(ends[0][2] - ends[1][2])
        if longest is None or length > longest[0]:
            longest = (length, net, steps, position)
if longest is None:
    sys.exit("FAIL  no wire is drawn under the clock_trunk rule")
length, net, steps, position = longest
layer = steps[position][1].getName()
x = (steps[position + 1][1] + steps[position + 2][1]) / 2
y = (steps[position + 1][2] + steps[position + 2][2]) / 2
steps[position][3] = None

# ENCODE AGAIN
# The wire is read whole first, since the encoder overwrites it.
encoder = odb.dbWireEncoder()
encoder.begin(net.getWire())
for step in steps:
    kind = step[0]
    if kind == "path":
        if step[3] is None:
            encoder.newPath(step[1], step[2])
        else:
            encoder.newPath(step[1], step[2], step[3])
    elif kind == "point":
        encoder.addPoint(step[1], step[2])
    elif kind == "extended point":
        encoder.addPoint(step[1], step[2], step[3], 0)
    elif kind == "via":
        encoder.addVia(step[1])
    elif kind == "tech via":
        encoder.addTechVia(step[1])
    elif kind == "rect":
        encoder.addRect(*step[1:])
    elif kind == "iterm":
        encoder.addITerm(step[1])
    elif kind == "bterm":
        encoder.addBTerm(step[1])
encoder.end()

print(f"narrowed: {net.getName()} {layer} at ({x / dbu:.3f}, {y / dbu:.3f}) um, {length / dbu:.3f} um long")
design.writeDb(sys.argv[2])
