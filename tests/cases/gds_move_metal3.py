# Run as: klayout -b -r tests/cases/gds_move_metal3.py -rd input=GOOD.gds -rd output=BAD.gds [-rd add=L/D]
# Without add, one Metal3 shape of the top cell moves 0.5 um in x. With add,
# the layout is left alone and one 2 um square is added on layer L/D where
# it is not fully covered already.
import sys

import klayout.db as db

METAL3 = (30, 0)
SHIFT = 0.5
SQUARE = 2.0


def flat(layout, top, index, window):
    return db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window)


# A shape that moves inside wider metal of its own net, or a square put on
# existing metal, leaves the merged layer as it was, so each candidate is
# kept only if the flat layer around it changes.
def move_one(layout, top):
    index = layout.find_layer(*METAL3)
    if index is None:
        raise ValueError("no Metal3 layer in the input")
    step = db.Trans(int(round(SHIFT / layout.dbu)), 0)
    margin = int(round(1.0 / layout.dbu))
    for shape in top.shapes(index).each(db.Shapes.SRegions):
        window = shape.bbox().enlarged(margin, margin)
        before = flat(layout, top, index, window)
        shape.transform(step)
        if not (flat(layout, top, index, window) ^ before).is_empty():
            return f"moved Metal3 {shape.bbox().transformed(step.inverted()).to_dtype(layout.dbu)} of cell {top.name} by {SHIFT} um in x"
        shape.transform(step.inverted())
    raise ValueError("no Metal3 shape of the top cell changes the layer when moved")


def add_one(layout, top, spec):
    number, datatype = (int(value) for value in spec.split("/"))
    index = layout.layer(number, datatype)
    side = int(round(SQUARE / layout.dbu))
    corner = top.bbox().center()
    for attempt in range(100):
        box = db.Box(corner.x, corner.y, corner.x + side, corner.y + side).moved(attempt * 3 * side, 0)
        if not (db.Region(box) - flat(layout, top, index, box)).is_empty():
            top.shapes(index).insert(box)
            return f"added a {SQUARE} um square on {number}/{datatype} at {box.to_dtype(layout.dbu)} in cell {top.name}"
    raise ValueError(f"no free place for a square on {spec}")


layout = db.Layout()
layout.read(input)  # noqa: F821 (klayout -rd)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"gds_move_metal3: {len(tops)} top cells in {input}")  # noqa: F821
    sys.exit(1)
try:
    if "add" in globals():
        change = add_one(layout, tops[0], add)  # noqa: F821
    else:
        change = move_one(layout, tops[0])
except ValueError as error:
    print(f"gds_move_metal3: {error}")
    sys.exit(1)

layout.write(output)  # noqa: F821
print(f"gds_move_metal3: {change}")
