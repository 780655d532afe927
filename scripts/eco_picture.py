#!/usr/bin/env python3
"""Picture of an ECO's changes over a routed top: the die, its macros, and the
cells that the ECO resized, added or removed, each kind in a colour of its
own, drawn from the start and final DEFs with KLayout's view.

Usage: eco_picture.py --start START.def --final FINAL.def --lef MACRO.lef ...
       --out PICTURE.png [--width 1600]
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*?);", re.M | re.S)
PLACE = re.compile(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
KINDS = {  # layer, colour, what
    "macro": (1, 0xd8d8e0, "macros"),
    "resized": (2, 0x2060ff, "resized cells"),
    "leaf": (3, 0x00b050, "resized clock leaf buffers"),
    "removed": (4, 0xff3030, "removed buffers (their places)"),
    "added": (5, 0xffa000, "buffers put back"),
}


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die or "\nCOMPONENTS" not in text:
        sys.exit(f"eco_picture: {path} has no units, die area or components")
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in COMPONENT.finditer(body):
        place = PLACE.search(match.group(3))
        cells[match.group(1)] = (match.group(2), (int(place.group(1)), int(place.group(2))) if place else None,
                                 place.group(3) if place else None)
    if not cells:
        sys.exit(f"eco_picture: no component in {path}")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), cells


def macro_sizes(lefs, units):
    sizes = {}
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (round(float(size.group(1)) * units), round(float(size.group(2)) * units))
    return sizes


def save_picture(layout, kinds, die, out, width):
    """Draw the die's outline (layer 10) as a frame, the macros filled pale
    and every other kind solid on top, and save the view as a picture."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, (number, colour, _) in [("outline", (10, 0x000000, ""))] + list(kinds.items()):
        node = lay.LayerProperties()
        node.source = f"{number}/0"
        node.fill_color = colour
        node.frame_color = 0x000000 if kind in ("outline", "macro") else colour
        node.dither_pattern = 1 if kind == "outline" else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(out, width, round(width * (die[3] - die[1]) / (die[2] - die[0])))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--leaf-pattern", default=r"^clkbuf_leaf_")
    args = parser.parse_args()

    units, die, start = read_def(args.start)
    _, _, final = read_def(args.final)
    sizes = macro_sizes(args.lef, units)
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in KINDS.items()}
    outline = layout.layer(10, 0)
    top.shapes(outline).insert(db.Box(die[0], die[1], die[2], die[3]))
    mark = round(0.6 * units)
    counts = dict.fromkeys(KINDS, 0)

    def put(kind, place):
        top.shapes(layers[kind]).insert(db.Box(place[0] - mark, place[1] - mark, place[0] + mark, place[1] + mark))
        counts[kind] += 1

    for name, (master, place, orient) in final.items():
        if master in sizes and place:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            top.shapes(layers["macro"]).insert(db.Box(place[0], place[1], place[0] + width, place[1] + height))
            counts["macro"] += 1
        elif master.startswith(("FILLER", "TAPCELL", "DECAP")) or not place:
            continue
        elif name not in start:
            put("added", place)
        elif start[name][0] != master:
            put("leaf" if re.search(args.leaf_pattern, name) else "resized", place)
    for name, (master, place, orient) in start.items():
        if name not in final and place and not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            put("removed", place)

    save_picture(layout, KINDS, die, args.out, args.width)
    print("eco_picture: " + ", ".join(f"{counts[kind]} {KINDS[kind][2]}" for kind in KINDS) + f", written to {args.out}")


if __name__ == "__main__":
    main()
