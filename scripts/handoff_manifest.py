import argparse
import datetime
import functools
import glob
import hashlib
import json
import os
import subprocess
import sys

DESIGN = "ces_chip"

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--database", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--rcx", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--files", nargs="+", required=True)
args = parser.parse_args()

failures = []


@functools.lru_cache(maxsize=None)
def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def head(path, size=4096):
    with open(path, "rb") as data:
        return data.read(size).decode("utf-8", "replace")


def git(*command):
    return subprocess.run(["git", *command], check=True, capture_output=True, text=True).stdout


# EVERY VIEW PRESENT
present = sorted(os.listdir(args.folder))
for name in args.files:
    path = os.path.join(args.folder, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        failures.append(f"{name} is missing or empty")
extra = [name for name in present if name not in args.files and name != "manifest.json"]
if extra:
    failures.append(f"files that no step writes: {', '.join(extra)}")
if failures:
    for failure in failures:
        print(f"handoff: {failure}", file=sys.stderr)
    sys.exit(1)

# CONTENTS
# A light look at each view, so that a file that a tool wrote empty of the
# design is caught here.
marks = {
    ".lef": f"MACRO {DESIGN}",
    ".lib": f'cell ("{DESIGN}")',
    ".v": f"module {DESIGN}",
    ".spef": f'*DESIGN "{DESIGN}"',
    ".rst": "Pin list",
    ".sdc": "create_clock",
}
for name in args.files:
    path = os.path.join(args.folder, name)
    suffix = os.path.splitext(name)[1]
    if suffix in marks:
        text = open(path, errors="replace").read() if suffix == ".lib" else head(path)
        if marks[suffix] not in text:
            failures.append(f"{name} does not hold '{marks[suffix]}'")
gds_copy = os.path.join(args.folder, f"{DESIGN}.gds")
if digest(gds_copy) != digest(args.gds):
    failures.append(f"{DESIGN}.gds differs from {args.gds}")
if failures:
    for failure in failures:
        print(f"handoff: {failure}", file=sys.stderr)
    sys.exit(1)

# EXTRACTION RULES ON THIS MACHINE
rule_sets = sorted({os.path.realpath(path) for path in
                    glob.glob(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/*.rules")) +
                    glob.glob(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/*/openrcx/*.rules"))})
rcx = os.path.realpath(args.rcx)
rcx_digest = digest(rcx)
same_as_used = [path for path in rule_sets if digest(path) == rcx_digest]

# MANIFEST
commit = git("rev-parse", "HEAD").strip()
changes = [line for line in git("status", "--porcelain").splitlines() if line]
descriptions = {
    f"{DESIGN}.gds": f"GDS with seal ring and fill, a copy of {args.gds}",
    f"{DESIGN}.lef": "abstract: die outline, bond-pad pins on TopMetal2, every used layer obstructed over the die",
    f"{DESIGN}.v": "final netlist",
    f"{DESIGN}.pg.v": "final netlist with supply pins",
    "func.sdc": "constraints of mode func, as sign-off reads them",
    "shift.sdc": "constraints of mode shift, as sign-off reads them",
    "func_model.sdc": "func.sdc without set_driving_cell, read to write the timing models",
    "pins.rst": "pin list, written by scripts/pin_list.py from the database",
}
for name in args.files:
    if name.endswith(".nom.spef"):
        descriptions[name] = "parasitics of the routed chip at the nominal RC corner"
    elif name.endswith(".spef"):
        corner = name.split(".")[1]
        descriptions[name] = f"nominal parasitics with the capacitance scaled as sign-off scales it at {corner}"
for corner in args.corners:
    descriptions[f"{DESIGN}_{corner}.lib"] = f"timing model at {corner}, mode func"

manifest = {
    "design": DESIGN,
    "date": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
    "commit": commit,
    "tree_dirty": bool(changes),
    "tree_changes": changes,
    "database": {
        "path": os.path.abspath(args.database),
        "bytes": os.path.getsize(args.database),
        "sha256": digest(args.database),
    },
    "parasitics": {
        "rules": args.rcx,
        "rules_file": rcx,
        "same_rules": same_as_used,
        "rule_sets_found": rule_sets,
        "note": "The nominal extraction of the flow's rules, which the flow's estimates and its ECO extraction "
                "use, and the slow and fast files, which are the nominal one with the capacitance scaled by 1.12 "
                "and 0.88 as sign-off scales it. The kit's Magic-derived min, nom and max sets are not "
                "correlated with the flow and are not used.",
    },
    "timing_models": {
        "mode": "func",
        "sdc": "func_model.sdc",
        "spef": [name for name in args.files if name.endswith(".spef")],
        "note": "One OpenROAD session per corner, clocks propagated, each corner with its own SPEF "
                "(the nominal one at the typical corner). "
                "func_model.sdc is func.sdc without its set_driving_cell line, because write_timing_model "
                "adds the clock port's driving cell to every arc.",
        "corners": {corner: f"{DESIGN}_{corner}.lib" for corner in args.corners},
    },
    "files": [
        {
            "name": name,
            "bytes": os.path.getsize(os.path.join(args.folder, name)),
            "sha256": digest(os.path.join(args.folder, name)),
            "view": descriptions.get(name, ""),
        }
        for name in args.files
    ],
}
with open(os.path.join(args.folder, "manifest.json"), "w") as output:
    json.dump(manifest, output, indent=2)
    output.write("\n")
print(f"handoff: {len(args.files)} views in {args.folder}, from {args.database} at {commit[:7]}"
      f"{' (tree dirty)' if changes else ''}")
