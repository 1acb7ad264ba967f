# Run as: klayout -b -r scripts/gds_compare.py -rd ref=A.gds -rd new=B.gds -rd allow=NAMES
#   [-rd mode=deep|tiled] [-rd threads=N] [-rd report=FILE] [-rd layers=FILE]
import os
import sys
import time
import xml.etree.ElementTree as xml
from collections import Counter

import klayout.db as db

TILE = 250.0   # um
SETTINGS = globals()


def setting(name, default=None):
    value = SETTINGS.get(name, default)
    if value is None:
        raise ValueError(f"-rd {name}=... is missing")
    return value


class Report:
    def __init__(self, path):
        self.lines = []
        self.path = path

    def say(self, line=""):
        print(line, flush=True)
        self.lines.append(line)

    def write(self):
        if self.path:
            os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
            with open(self.path, "w") as out:
                out.write("\n".join(self.lines) + "\n")


# KIT LAYER NAMES
def kit_layers(path):
    names = {}
    for entry in xml.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source:
            continue
        number, _, datatype = source.split("@")[0].partition("/")
        if number.strip().isdigit() and datatype.strip().isdigit():
            names.setdefault((int(number), int(datatype)), name.strip())
    if not names:
        raise ValueError(f"no layer names in {path}")
    return names


def parse_allow(text, names):
    by_name = {name.lower(): key for key, name in names.items()}
    allowed = set()
    for entry in text.replace(",", " ").split():
        if "/" in entry:
            number, datatype = entry.split("/")
            allowed.add((int(number), int(datatype)))
        elif entry.lower() in by_name:
            allowed.add(by_name[entry.lower()])
        else:
            raise ValueError(f"allow entry {entry} is neither L/D nor a layer of the kit's table")
    return allowed


# LAYOUTS
def load(path, label):
    if not os.path.isfile(path):
        raise ValueError(f"{label} GDS {path} does not exist")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{label} GDS {path} has {len(tops)} top cells, not one")
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise ValueError(f"{label} GDS has a layer without a GDS number ({info})")
        keys[(info.layer, info.datatype)] = index
    return layout, tops[0], keys


# Flat counts come from each cell's own shapes times the number of its
# placements under the top cell, which avoids walking a million instances.
def flat_counts(layout, top, keys):
    placements = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = placements.get(cell_index, 0)
        if count == 0:
            continue
        for inst in layout.cell(cell_index).each_inst():
            placements[inst.cell_index] = placements.get(inst.cell_index, 0) + count * inst.size()
    shapes, texts = Counter(), Counter()
    for cell_index, count in placements.items():
        cell = layout.cell(cell_index)
        for key, index in keys.items():
            own = cell.shapes(index)
            if own.is_empty():
                continue
            own_texts = sum(1 for _ in own.each(db.Shapes.STexts))
            shapes[key] += count * (own.size() - own_texts)
            texts[key] += count * own_texts
    return shapes, texts


def flat_texts(layout, top, index):
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    return Counter((text.string, text.x, text.y) for text in db.Texts(iterator).each())


def measure(region, dbu):
    merged = region.merged()
    return merged.area() * dbu * dbu, merged.count()


def layer_iterator(layout, top, keys, key):
    iterator = top.begin_shapes_rec(keys[key])
    iterator.shape_flags = db.Shapes.SRegions
    return iterator


# XOR BY TILE
# Flat, with every shape of both files under each tile. The full chip takes
# about four times as long as deep mode because every SRAM bit cell and
# standard cell placement is handled on its own.
def xor_tiled(ref, ref_top, ref_keys, new, new_top, new_keys, keys, threads):
    processor = db.TilingProcessor()
    processor.dbu = ref.dbu
    processor.tile_size(TILE, TILE)
    processor.threads = threads
    held = []
    results = {}
    script = ""
    for number, key in enumerate(keys):
        for name, layout, top, layer_keys in (("a", ref, ref_top, ref_keys), ("b", new, new_top, new_keys)):
            if key in layer_keys:
                processor.input(f"{name}{number}", layer_iterator(layout, top, layer_keys, key))
            else:
                held.append(db.Region())    # the processor keeps only a reference
                processor.input(f"{name}{number}", held[-1])
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        script += f"_output(x{number}, a{number} ^ b{number});"
    processor.queue(script)
    processor.execute("metal-only XOR")
    return {key: measure(region, ref.dbu) for key, region in results.items()}


# XOR BY HIERARCHY
# The new file's cells are mapped onto identical cells of the reference, so
# an SRAM or standard cell is compared once and not at every placement. A
# cell that differs gets no partner and is compared flat where it is placed.
def xor_deep(ref, ref_top, ref_keys, new, new_top, new_keys, keys, threads):
    store = db.DeepShapeStore()
    store.threads = threads
    results = {}
    for key in keys:
        pair = []
        for layout, top, layer_keys in ((ref, ref_top, ref_keys), (new, new_top, new_keys)):
            if key in layer_keys:
                pair.append(db.Region(layer_iterator(layout, top, layer_keys, key), store))
            else:
                pair.append(db.Region())
        results[key] = measure(pair[0] ^ pair[1], ref.dbu)
    return results


def main():
    started = time.time()
    report = Report(SETTINGS.get("report"))
    try:
        verdict = compare(report)
    except Exception as error:
        report.say(f"METAL ONLY FAIL: {type(error).__name__}: {error}")
        report.write()
        return 1
    report.say(f"{verdict} ({time.time() - started:.0f} s)")
    report.write()
    return 0 if verdict.startswith("METAL ONLY PASS") else 1


def compare(report):
    ref_path, new_path = setting("ref"), setting("new")
    threads = int(setting("threads", "4"))
    table = setting("layers", os.path.join(os.environ.get("PDK_ROOT", ""),
                                           "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    names = kit_layers(table)
    allowed = parse_allow(setting("allow"), names)
    if not allowed:
        raise ValueError("the allow list is empty")

    ref, ref_top, ref_keys = load(ref_path, "reference")
    new, new_top, new_keys = load(new_path, "new")
    report.say(f"reference {ref_path}: top cell {ref_top.name}, {len(ref_keys)} layers")
    report.say(f"new       {new_path}: top cell {new_top.name}, {len(new_keys)} layers")
    report.say("allowed to differ: " + ", ".join(names.get(key, "%d/%d" % key) for key in sorted(allowed)))
    if ref_top.name != new_top.name:
        raise ValueError(f"top cells differ ({ref_top.name}, {new_top.name})")
    if abs(ref.dbu - new.dbu) > 1e-9:
        raise ValueError(f"database units differ ({ref.dbu}, {new.dbu})")

    ref_shapes, ref_texts = flat_counts(ref, ref_top, ref_keys)
    new_shapes, new_texts = flat_counts(new, new_top, new_keys)
    for label, shapes, texts in (("reference", ref_shapes, ref_texts), ("new", new_shapes, new_texts)):
        if sum(shapes.values()) + sum(texts.values()) == 0:
            raise ValueError(f"the {label} GDS holds no shapes under its top cell")

    keys = sorted(set(ref_keys) | set(new_keys))
    ref.update()
    new.update()
    mode = setting("mode", "deep")
    started = time.time()
    if mode == "deep":
        results = xor_deep(ref, ref_top, ref_keys, new, new_top, new_keys, keys, threads)
    elif mode == "tiled":
        results = xor_tiled(ref, ref_top, ref_keys, new, new_top, new_keys, keys, threads)
    else:
        raise ValueError(f"mode {mode} is neither deep nor tiled")
    report.say(f"XOR in {mode} mode with {threads} threads: {time.time() - started:.0f} s")

    # REPORT BY LAYER
    heading = (f"{'layer':<8} {'name':<20} {'ref shapes':>11} {'new shapes':>11} {'xor um2':>12} "
               f"{'xor polys':>9} {'ref texts':>9} {'new texts':>9} {'text diffs':>10}  result")
    report.say(heading)
    failed, changed = [], []
    for key in keys:
        area, polygons = results[key]
        text_diffs = 0
        if ref_texts[key] or new_texts[key]:
            ref_found = flat_texts(ref, ref_top, ref_keys[key]) if key in ref_keys else Counter()
            new_found = flat_texts(new, new_top, new_keys[key]) if key in new_keys else Counter()
            text_diffs = sum(((ref_found - new_found) + (new_found - ref_found)).values())
        name = names.get(key, "unknown")
        if polygons == 0 and text_diffs == 0:
            result = "same"
        elif key in allowed:
            result = "differs, allowed"
            changed.append(name)
        else:
            result = "DIFFERS, not allowed"
            failed.append(f"{name} ({key[0]}/{key[1]})")
        report.say(f"{'%d/%d' % key:<8} {name:<20} {ref_shapes[key]:>11} {new_shapes[key]:>11} {area:>12.3f} "
                   f"{polygons:>9} {ref_texts[key]:>9} {new_texts[key]:>9} {text_diffs:>10}  {result}")

    if failed:
        return f"METAL ONLY FAIL: {len(failed)} of {len(keys)} layers differ outside the allow list: " + ", ".join(failed)
    allowed_note = ", ".join(changed) if changed else "none"
    return f"METAL ONLY PASS: {len(keys)} layers, none differs outside the allow list (allowed ones that differ: {allowed_note})"


# klayout -b exits with status 0 on a SystemExit that carries a message, so
# the status is passed as a number.
sys.exit(main())
