#!/usr/bin/env python3
# Wire length by layer of listed nets

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Sum the routed wire of some nets of a DEF by layer.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--new-prefix", action="append", default=[], help="prefix of the nets counted as new")
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    if not wanted:
        sys.exit(f"FAIL  net layers: {arguments.nets} lists no net")
    print(f"net layers: reading {arguments.def_file} for {len(wanted)} nets", flush=True)

    with open(arguments.def_file) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not units or not section:
        sys.exit(f"FAIL  net layers: {arguments.def_file} has no units or NETS section")
    dbu = float(units.group(1))

    totals = {}
    found = set()
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        if name not in wanted:
            continue
        found.add(name)
        kind = "new" if any(name.startswith(prefix) for prefix in arguments.new_prefix) else "changed"
        for segment in re.split(r"\+ ROUTED|NEW", entry)[1:]:
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            points = point.findall(segment)
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    length = (abs(nx - x) + abs(ny - y)) / dbu
                    totals.setdefault(layer, {"new": 0.0, "changed": 0.0})[kind] += length
                x, y = nx, ny
    missing = wanted - found
    if missing:
        sys.exit(f"FAIL  net layers: {len(missing)} nets not in the DEF, such as {sorted(missing)[0]}")
    for layer in sorted(totals, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99):
        print(f"net layers: {layer} new {totals[layer]['new']:.1f} um, changed {totals[layer]['changed']:.1f} um")
    print(f"net layers: {len(found)} nets, {sum(t['new'] + t['changed'] for t in totals.values()):.1f} um in all")


if __name__ == "__main__":
    main()
