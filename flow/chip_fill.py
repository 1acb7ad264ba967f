# Run as: klayout -b -r flow/chip_fill.py -rd input=IN.gds -rd output=OUT.gds
import sys

import klayout.db as db

# ACTIV AND GATPOLY TILE
# The kit's own Activ and GatPoly fill runs for hours on this die, so the
# free ground outside every cell (between seal ring, bond pads, pad cells and
# core, and beside the macros) gets tiles of our own. A tile is 5.0 x 7.0 um
# with an Activ square of 3.4 um and a GatPoly bar of 3.4 x 1.4 um, which
# keeps 1.1 um between the two and 1.6 um between neighbouring squares.
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
TILE_W, TILE_H = 5.0, 7.0
ACTIV_BOX = (0.8, 0.55, 4.2, 3.95)
GATPOLY_BOX = (0.8, 5.05, 4.2, 6.45)
CELL_CLEARANCE = 1.2     # beyond AFil.c, AFil.d and GFil.d (1.0 to 1.1 um)
SEAL_CLEARANCE = 2.0

# Layers that make a cell a device cell, whose outline fill must keep out of
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0), (26, 0)]
EDGE_SEAL = (39, 0)

layout = db.Layout()
layout.read(input)  # noqa: F821 (klayout -rd)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# DEVICE CELL OUTLINES
device_layers = [layout.find_layer(*spec) for spec in DEVICE_LAYERS]
device_layers = [index for index in device_layers if index is not None]
device_cell = {}


def has_devices(cell_index):
    if cell_index not in device_cell:
        cell = layout.cell(cell_index)
        device_cell[cell_index] = any(
            not cell.begin_shapes_rec(index).at_end() for index in device_layers)
    return device_cell[cell_index]


keep_out = db.Region()
for inst in top.each_inst():
    if has_devices(inst.cell_index) and not layout.cell(inst.cell_index).name.startswith("sealring"):
        keep_out.insert(inst.bbox())
keep_out.merge()

# GROUND INSIDE THE SEAL RING
# klayout -b exits 0 on a SystemExit with a message, and drops the message
seal_index = layout.find_layer(*EDGE_SEAL)
if seal_index is None:
    print("chip_fill: no EdgeSeal shapes, so the seal ring is missing")
    sys.exit(1)
seal = db.Region(top.begin_shapes_rec(seal_index))
seal.merge()
inside = seal.holes()
if inside.is_empty():
    print("chip_fill: the seal ring encloses nothing")
    sys.exit(1)
ground = inside.sized(-um(SEAL_CLEARANCE)) - keep_out.sized(um(CELL_CLEARANCE))

# TILES
tile = layout.create_cell("ces_activ_fill_tile")
tile.shapes(layout.layer(*ACTIV_FILL)).insert(db.Box(*[um(v) for v in ACTIV_BOX]))
tile.shapes(layout.layer(*GATPOLY_FILL)).insert(db.Box(*[um(v) for v in GATPOLY_BOX]))
tile_box = db.Box(0, 0, um(TILE_W), um(TILE_H))
top.fill_region(ground, tile.cell_index(), tile_box, None)

# METAL FILL IN LOW TILES
# The kit's metal fill needs about 2 um between wires and leaves the routed
# channels at 12 to 19% on Metal2 to Metal5, so the 800 um windows across them
# miss the 25% of MFil.h. Every 100 um tile whose metal and fill cover less
# than METAL_TARGET gets strips of 1 um along the layer's routing direction,
# then 1 um squares, at the kit's minimum spacing (MFil.b, MFil.c). Denser
# tiles are left alone to keep the 60% global and 75% local limits.
METAL_LAYERS = {8: "horizontal", 10: "vertical", 30: "horizontal", 50: "vertical", 67: "horizontal"}
MACRO_LAYERS = (8, 10, 30, 50)   # the SRAMs use Metal1 to Metal4
METAL_TARGET = 0.30
METAL_TILE = 100.0
METAL_SHAPES = (3.0, 1.0)        # strip lengths, each 1.0 um wide
FILL_PASSES = 3                  # origins tried for each shape
FILL_WIDTH = 1.0                 # MFil.a1
FILL_SPACE = 0.42                # MFil.b, MFil.c
TRANS_SPACE = 1.0                # MFil.d
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
PAD_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")
MACRO_CELLS = ("RM_IHPSG13",)

pads = db.Region()
macros = db.Region()
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    if name.startswith(PAD_CELLS):
        pads.insert(inst.bbox())
    elif name.startswith(MACRO_CELLS):
        macros.insert(inst.bbox())
metal_ground = inside.sized(-um(SEAL_CLEARANCE)) - pads.sized(um(FILL_SPACE))


# The processor keeps only an iterator over a region input, so every such
# region is held here until it has run.
held = []


def source(processor, name, spec):
    index = layout.find_layer(*spec)
    if index is None:
        held.append(db.Region())
        processor.input(name, held[-1])
    else:
        processor.input(name, layout, top.cell_index(), index)


class TileRegions(db.TileOutputReceiver):
    def __init__(self):
        self.regions = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        if not obj.is_empty():
            self.regions.append((db.Box(tile), obj.dup()))


processor = db.TilingProcessor()
processor.dbu = dbu
processor.tile_size(METAL_TILE, METAL_TILE)
processor.tile_origin(0, 0)
processor.tile_border(5 * FILL_SPACE, 5 * FILL_SPACE)
processor.threads = int(threads) if "threads" in globals() else 4  # noqa: F821 (klayout -rd)
processor.input("ground", metal_ground)
held.append(macros.sized(um(FILL_SPACE)))
processor.input("macros", held[-1])
source(processor, "trans", TRANS)
source(processor, "nometal", NO_METAL_FILL)
receivers = {}
script = ""
for number in METAL_LAYERS:
    receivers[number] = TileRegions()
    processor.output(f"free{number}", receivers[number])
    for suffix, datatype in (("drawn", 0), ("pin", 2), ("fill", 22), ("nofill", 23), ("slit", 24)):
        source(processor, f"{suffix}{number}", (number, datatype))
    metal = f"(drawn{number} + pin{number} + fill{number})"
    blocked = (f"{metal}.sized({um(FILL_SPACE)}) + nofill{number} + slit{number} + nometal"
               f" + trans.sized({um(TRANS_SPACE)})")
    if number in MACRO_LAYERS:
        blocked += " + macros"
    script += (f"var covered{number} = to_f(((drawn{number} + fill{number}) & _tile).area) / to_f(_tile.area);"
               f"covered{number} < {METAL_TARGET} ? _output(free{number},"
               f" (ground & _tile.sized({-um(FILL_SPACE / 2)})) - ({blocked})) : 0;")
processor.queue(script)
layout.update()  # shape trees sorted before the threads read them
processor.execute("metal fill tiles")

scratch = db.Layout()
scratch.dbu = dbu
holder = scratch.create_cell("holder")
for number, direction in METAL_LAYERS.items():
    scratch_layer = scratch.layer(number, 22)
    patterns = []
    for length in METAL_SHAPES:
        width, height = (length, FILL_WIDTH) if direction == "horizontal" else (FILL_WIDTH, length)
        cell = scratch.create_cell(f"strip_{number}_{length:g}")
        box = db.Box(0, 0, um(width), um(height))
        cell.shapes(scratch_layer).insert(box)
        patterns.append((cell.cell_index(), box, db.Vector(um(width + FILL_SPACE), 0),
                         db.Vector(0, um(height + FILL_SPACE))))

    # Each pass places arrays with an origin of their own for every piece of
    # the free ground, and neighbouring arrays can come closer than FILL_SPACE
    # (0.38 um was seen), so one shape of each such pair is dropped. The next
    # pass keeps clear of the shapes that stay.
    added = db.Region()
    added.merged_semantics = False
    for bounds, free in receivers[number].regions:
        for cell_index, box, row_step, column_step in patterns:
            for attempt in range(FILL_PASSES):
                holder.clear_insts()
                holder.fill_region(free, cell_index, box, row_step, column_step, None, None,
                                   db.Vector(), None, bounds)
                strips = db.Region(holder.begin_shapes_rec(scratch_layer))
                strips.merged_semantics = False
                if strips.is_empty():
                    break
                strips = strips.not_interacting(strips.space_check(um(FILL_SPACE)).second_edges())
                added.insert(strips)
                free -= strips.sized(um(FILL_SPACE))
    top.shapes(layout.layer(number, 22)).insert(added)
    print(f"chip_fill: Metal layer {number}: {len(receivers[number].regions)} tiles under "
          f"{100 * METAL_TARGET:.0f}%, {added.count()} fill shapes added "
          f"({added.area() * dbu * dbu / 1e6:.3f} mm2)")

# The decks compare the top cell with the database, so the fill, the seal
# ring and the kit's metal fill are copied into it as plain shapes and their
# cells removed.
placed = sum(inst.size() if inst.is_regular_array() else 1
             for inst in top.each_inst() if inst.cell_index == tile.cell_index())
extra = [cell.cell_index() for cell in layout.each_cell()
         if cell.name == tile.name or cell.name.startswith("sealring") or cell.name.endswith("_FILL_CELL")]
for layer in layout.layer_indexes():
    shapes = top.begin_shapes_rec(layer)
    shapes.unselect_all_cells()
    shapes.select_cells(extra)
    flat = db.Region(shapes)
    if not flat.is_empty():
        top.shapes(layer).insert(flat)
for index in extra:
    if layout.is_valid_cell_index(index):
        layout.prune_cell(index, -1)

activ_area = placed * (ACTIV_BOX[2] - ACTIV_BOX[0]) * (ACTIV_BOX[3] - ACTIV_BOX[1])
die_area = top.bbox().width() * top.bbox().height() * dbu * dbu
print(f"chip_fill: {placed} Activ and GatPoly tiles, {activ_area / 1e6:.3f} mm2 of Activ "
      f"({100 * activ_area / die_area:.2f}% of the die)")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821 (klayout -rd)
