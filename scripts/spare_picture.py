#!/usr/bin/env python3
"""Picture of a top's spare-cell islands: the die, its macros, the top's own
cells in grey and each island in the colour of its region, drawn from a DEF
and the list of spare cells with KLayout's view.

Usage: spare_picture.py --def LAYOUT.def --spares spare_cells.txt
       --lef MACRO.lef ... --out PICTURE.png [--width 1600]
"""
import argparse
import sys

import klayout.db as db

from eco_picture import macro_sizes, read_def, save_picture

KINDS = {  # layer, colour, what
    "macro": (1, 0xd8d8e0, "macros"),
    "cell": (2, 0xb0b0b0, "cells of the top"),
    "east": (3, 0xff3030, "islands of the east band"),
    "west": (4, 0x2060ff, "islands of the west band"),
    "spine": (5, 0x00b050, "islands of the spine"),
    "north": (6, 0xffa000, "islands north of the tiles"),
    "south": (7, 0xa040ff, "islands south of the tiles"),
}


def read_islands(path, units):
    islands = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "island":
                islands.append((fields[2], round(float(fields[6]) * units), round(float(fields[7]) * units)))
    if not islands:
        sys.exit(f"spare_picture: no island in {path}")
    return islands


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    units, die, cells = read_def(args.def_file)
    islands = read_islands(args.spares, units)
    sizes = macro_sizes(args.lef, units)
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in KINDS.items()}
    outline = layout.layer(10, 0)
    top.shapes(outline).insert(db.Box(die[0], die[1], die[2], die[3]))
    counts = dict.fromkeys(KINDS, 0)
    dot = round(0.15 * units)
    for name, (master, place, orient) in cells.items():
        if not place:
            continue
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            top.shapes(layers["macro"]).insert(db.Box(place[0], place[1], place[0] + width, place[1] + height))
            counts["macro"] += 1
        elif not master.startswith(("FILLER", "TAPCELL", "DECAP")) and not name.startswith("spare_"):
            top.shapes(layers["cell"]).insert(db.Box(place[0], place[1], place[0] + dot, place[1] + dot))
            counts["cell"] += 1
    # each island as a mark larger than its 4 by 0.8 um, so that it shows at this scale
    mark = round(1.5 * units)
    for region, x, y in islands:
        if region not in KINDS:
            sys.exit(f"spare_picture: unknown region {region}")
        top.shapes(layers[region]).insert(db.Box(x - mark // 2, y - mark // 2, x + 2 * mark, y + mark))
        counts[region] += 1

    save_picture(layout, KINDS, die, args.out, args.width)
    print("spare_picture: " + ", ".join(f"{counts[kind]} {KINDS[kind][2]}" for kind in KINDS)
          + f", written to {args.out}")


if __name__ == "__main__":
    main()
