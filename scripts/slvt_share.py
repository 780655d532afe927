#!/usr/bin/env python3
# SLVT share check

import argparse
import sys

from netlist import NetlistError, is_cell, read_any

LIMIT = 0.25

parser = argparse.ArgumentParser()
parser.add_argument("netlists", nargs="+", help="LEVEL=PATH")
arguments = parser.parse_args()

failures = 0
for entry in arguments.netlists:
    level, path = entry.split("=", 1)
    print(f"slvt: reading {path}", flush=True)
    try:
        netlist = read_any(path, level)
    except (NetlistError, ValueError, IndexError) as error:
        print(f"FAIL  {level:14s} {path}: {error}")
        failures += 1
        continue

    # Count standard cells only, leaving out macros, tiles and physical cells
    cells = [master for master in netlist.masters.values() if is_cell(master)]
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    if not cells:
        print(f"FAIL  {level:14s} {path}: no standard cells found")
        failures += 1
        continue
    share = slvt / len(cells)
    verdict = "PASS" if share <= LIMIT else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict}  {level:14s} {path}: {slvt} of {len(cells)} cells SLVT, {100 * share:.1f}% (limit {100 * LIMIT:.0f}%)")

print(f"slvt: {failures} failed")
sys.exit(1 if failures else 0)
