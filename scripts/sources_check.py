#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib

TOLERANCE_UM = 0.05

parser = argparse.ArgumentParser(description="The [power] sources of a sign-off configuration against those that"
                                             " scripts/supply_sources.py reads from the database.")
parser.add_argument("config", help="sign-off configuration")
parser.add_argument("database_sources", help="output of scripts/supply_sources.py")
args = parser.parse_args()

try:
    with open(args.config, "rb") as stream:
        configured = tomllib.load(stream)["power"]["sources"]
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"SOURCES FAIL: no [power] sources in {args.config} ({error})")

found = {}
with open(args.database_sources) as stream:
    for line in stream:
        if line.startswith("sources."):
            name, _, value = line.partition("=")
            found[name.strip().split(".", 1)[1]] = json.loads(value)
if not found:
    sys.exit(f"SOURCES FAIL: {args.database_sources} holds no sources line")

failures = 0
for net in sorted(set(configured) | set(found)):
    want, have = found.get(net, []), configured.get(net, [])
    same = len(want) == len(have) and all(
        a[0] == b[0] and abs(a[1] - b[1]) <= TOLERANCE_UM and abs(a[2] - b[2]) <= TOLERANCE_UM for a, b in zip(want, have))
    print(f"{'PASS' if same else 'FAIL'}  {net}: configuration {have}, database {want}")
    failures += not same
if failures:
    sys.exit("SOURCES FAIL")
print("SOURCES PASS")
