#!/usr/bin/env python3
# DEF to GDS merge

import argparse
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db


def parse_arguments():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the kit's cells and hard macro layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=platform)
    parser.add_argument("--lef", action="append", default=[], metavar="FILE", help="macro abstract, repeatable")
    parser.add_argument("--gds", action="append", default=[], metavar="FILE", help="macro layout, repeatable")
    parser.add_argument("--allow-empty", action="append", default=[], metavar="NAME", help="empty macro, repeatable")
    return parser.parse_args()


def check_inputs(arguments):
    missing = [path for path in [arguments.def_file] + arguments.lef + arguments.gds if not os.path.isfile(path)]
    for path in missing:
        print(f"gds: input file {path} does not exist")
    if missing:
        sys.exit(1)


def used_flavours(def_file):
    with open(def_file) as stream:
        text = stream.read()
    return sorted(set(re.findall(r"_ASAP7_75t_(SL|R|L)\b", text)))


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2))) if size else None
    return sizes


def load_options(platform, flavours, extra_lefs):
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # Name every LEF by its full path, since the technology's own path counts from the DEF's folder
    lef_folder = os.path.join(platform, "lef")
    config.lef_files = (
        [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")]
        + [os.path.join(lef_folder, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
        + [os.path.abspath(path) for path in extra_lefs]
    )

    # Take each cell from the kit's GDS, and the LEF only for its size
    config.macro_resolution_mode = 2
    config.macro_layout_files = [
        os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours
    ]
    return options


def layer_content(layout, cell):
    # Key layers by number only, since the DEF reader also names them
    content = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype, info.name if info.layer < 0 else "")
        region, texts = content.setdefault(key, (db.Region(), []))
        region.insert(cell.shapes(index))
        texts.extend(shape.text.to_s() for shape in cell.shapes(index).each(db.Shapes.STexts))
    return content


def same_cell(layout, cell, other_layout, other_cell):
    # Compare geometry rather than shapes, because a stream turns the DEF reader's polygons into boxes
    ours = layer_content(layout, cell)
    theirs = layer_content(other_layout, other_cell)
    empty = (db.Region(), [])
    for key in set(ours) | set(theirs):
        region, texts = ours.get(key, empty)
        other_region, other_texts = theirs.get(key, empty)
        if not (region ^ other_region).is_empty() or sorted(texts) != sorted(other_texts):
            return False
    instances = sorted(instance.to_s(True) for instance in cell.each_inst())
    other_instances = sorted(instance.to_s(True) for instance in other_cell.each_inst())
    return instances == other_instances


def merge_macro_layout(merged, path, sizes):
    source = db.Layout()
    source.read(path)
    if abs(source.dbu - merged.dbu) > 1e-12:
        sys.exit(f"gds: {path} has a database unit of {source.dbu} um, the design uses {merged.dbu} um")

    # Check that each top cell of the file fills a macro placed in the design
    for cell in source.top_cells():
        target = merged.cell(cell.name)
        if target is None:
            sys.exit(f"gds: top cell {cell.name} of {path} is not placed in the DEF")
        if sizes.get(cell.name) is None:
            sys.exit(f"gds: top cell {cell.name} of {path} has no MACRO with a SIZE in the --lef files")
        if not target.is_empty():
            sys.exit(f"gds: top cell {cell.name} of {path} already has layout in the design")
        target.ghost_cell = True

    # Compare the library cells that the file shares with the design
    shared = 0
    for cell in source.each_cell():
        target = merged.cell(cell.name)
        if target is None or target.is_ghost_cell():
            continue
        shared += 1
        if not same_cell(merged, target, source, cell):
            sys.exit(f"gds: cell {cell.name} in {path} differs from the design's cell of that name")

    # Read into the design, keeping the design's copy of each shared cell.
    # The placeholders are ghost cells, which KLayout always fills on reading.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    merged.read(path, options)
    names = ", ".join(cell.name for cell in source.top_cells())
    print(f"gds: merged {path} ({names}, {source.cells()} cells, {shared} shared with the design)", flush=True)


def main():
    start = time.time()
    arguments = parse_arguments()
    check_inputs(arguments)
    flavours = used_flavours(arguments.def_file)
    sizes = macro_sizes(arguments.lef)
    print(f"gds: reading {arguments.def_file} with cell flavours {' '.join(flavours)}", flush=True)

    layout = db.Layout()
    layout.read(arguments.def_file, load_options(arguments.platform, flavours, arguments.lef))
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")
    print(f"gds: read the DEF in {time.time() - start:.0f} s", flush=True)

    # Keep the design's own tree and drop the library cells that it does not use
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)
    layout = None

    # Fill the hard macros from their own layouts
    for path in arguments.gds:
        merge_macro_layout(merged, path, sizes)

    # Stop on a cell that KLayout renamed on a clash
    renamed = sorted(cell.name for cell in merged.each_cell() if re.search(r"\$\d+$", cell.name))
    for name in renamed:
        print(f"gds: cell {name} is a renamed duplicate")
    if renamed:
        sys.exit(1)

    # Stop on a second top cell
    tops = [cell.name for cell in merged.top_cells()]
    if tops != [arguments.top]:
        sys.exit(f"gds: top cells are {' '.join(tops)}, expected only {arguments.top}")

    # Compare each filled macro with its abstract, since mirrored placements depend on the LEF size
    for name, size in sorted(sizes.items()):
        cell = merged.cell(name)
        if cell is None or cell.is_empty() or size is None:
            continue
        box = cell.dbbox()
        expected = db.DBox(0, 0, size[0], size[1])
        if box != expected:
            sys.exit(f"gds: layout of {name} spans {box}, its LEF gives {expected}")

    # Stop on a cell without layout unless it is allowed to stay empty
    allowed = set(arguments.allow_empty)
    placed = Counter(instance.cell.name for instance in merged.cell(arguments.top).each_inst())
    failed = False
    for cell in sorted(merged.each_cell(), key=lambda cell: cell.name):
        if not cell.is_empty():
            continue
        if cell.name in allowed:
            # Write a real empty structure, because a ghost cell is left out of the stream
            cell.ghost_cell = False
            print(f"gds: cell {cell.name} has no layout and is kept empty, {placed[cell.name]} placed")
        else:
            print(f"gds: cell {cell.name} has no layout, give it with --gds or name it with --allow-empty")
            failed = True
    if failed:
        sys.exit(1)
    for name in sorted(allowed - {cell.name for cell in merged.each_cell()}):
        print(f"gds: cell {name} is allowed empty but not placed")

    # Without timestamps the stream is the same bytes for the same layout, so a
    # rebuilt GDS still matches the sign-off run that read it
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(arguments.out, options)

    # Report instance counts
    macros = sorted(name for name in placed if name in sizes or name in allowed)
    standard = sum(count for name, count in placed.items() if re.search(r"_ASAP7_75t_(SL|R|L)$", name))
    instances = sum(placed.values())
    other = instances - standard - sum(placed[name] for name in macros)
    print(f"gds: wrote {arguments.out} with {merged.cells()} cells and {instances} instances in {arguments.top}")
    print(f"gds: instances of standard cells: {standard}")
    print(f"gds: instances of vias and other cells: {other}")
    for name in macros:
        print(f"gds: instances of {name}: {placed[name]}")
    print(f"gds: done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
