"""Runs the project's TopMetal2 deck on the layouts of tests/cases/topmetal2_wide_space.json.

Each case is written to a GDS of its own under OUT, the deck is run on it in
KLayout's batch mode with the inputs sign-off passes ($input, $top_cell,
$report), and the markers in its report are counted by rule. A case fails if
the count is not the one the case gives; a deck that does not run, or a report
that is missing or cannot be read, fails too.

usage: python3 scripts/deck_cases.py DECK CASES OUT
"""
import json
import os
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as kdb

RULE = "TM2.bR"


def write_case(case, path):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("CASE")
    for layer, datatype, x1, y1, x2, y2 in case["shapes"]:
        index = layout.layer(layer, datatype)
        top.shapes(index).insert(kdb.DBox(x1, y1, x2, y2))
    layout.write(path)


def count_markers(report):
    tree = ET.parse(report)
    counts = {}
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip().strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    # KLayout places a relative report path beside its input, so paths are made absolute
    deck, cases_file, out = (os.path.abspath(arg) for arg in sys.argv[1:4])
    os.makedirs(out, exist_ok=True)
    with open(cases_file) as handle:
        cases = json.load(handle)["cases"]
    failed = []
    for case in cases:
        gds = os.path.join(out, f"{case['name']}.gds")
        report = os.path.join(out, f"{case['name']}.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        write_case(case, gds)
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", "top_cell=CASE",
                              "-rd", f"report={report}"], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(report):
            print(f"FAIL  {case['name']}: the deck did not run (exit {run.returncode})")
            print(run.stdout[-2000:] + run.stderr[-2000:])
            failed.append(case["name"])
            continue
        counts = count_markers(report)
        others = {rule: n for rule, n in counts.items() if rule != RULE}
        found = counts.get(RULE, 0)
        wanted = case["markers"]
        good = (found >= 1) if wanted == "least" else (found == wanted)
        if others:
            good = False
        verdict = "PASS" if good else "FAIL"
        expect = "at least 1" if wanted == "least" else str(wanted)
        print(f"{verdict}  {case['name']}: {found} {RULE} markers, {expect} expected"
              + (f"; other rules {others}" if others else "") + f" ({case['about']})")
        if not good:
            failed.append(case["name"])
    if failed:
        print(f"DECK CASES FAIL: {len(failed)} of {len(cases)}: {' '.join(failed)}")
        sys.exit(1)
    print(f"DECK CASES PASS: {len(cases)} of {len(cases)}")


if __name__ == "__main__":
    main()
