#!/usr/bin/env python3
# Tile GDS merge

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=platform)
    return parser.parse_args()


def used_flavours(def_file):
    with open(def_file) as stream:
        text = stream.read()
    return sorted(set(re.findall(r"_ASAP7_75t_(SL|R|L)\b", text)))


def load_options(platform, flavours):
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # Name every LEF by its full path, since the technology's own path counts from the DEF's folder
    lef_folder = os.path.join(platform, "lef")
    config.lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")] + [
        os.path.join(lef_folder, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours
    ]

    # Take each cell from the kit's GDS, and the LEF only for its size
    config.macro_resolution_mode = 2
    config.macro_layout_files = [
        os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours
    ]
    return options


def main():
    arguments = parse_arguments()
    flavours = used_flavours(arguments.def_file)
    print(f"gds: reading {arguments.def_file} with cell flavours {' '.join(flavours)}")

    layout = db.Layout()
    layout.read(arguments.def_file, load_options(arguments.platform, flavours))
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")

    # Keep the design's own tree and drop the library cells that it does not use
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)

    # Stop on a cell without layout
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    for name in empty:
        print(f"gds: cell {name} has no layout")
    if empty:
        sys.exit(1)

    merged.write(arguments.out)
    instances = sum(1 for _ in merged.cell(arguments.top).each_inst())
    print(f"gds: wrote {arguments.out} with {merged.cells()} cells and {instances} instances in {arguments.top}")


if __name__ == "__main__":
    main()
