#!/usr/bin/env python3
"""Tables of a top's power from scripts/power_breakdown.tcl, for the power records.

breakdown: one table (workload, idle or shift) by group, by hierarchy, by kind
    (internal, switching, leakage) and the nets with the most switching power;
    with --signoff it also reads the sign-off run's report and power table and
    checks that macro_power_mw is exactly the tiles' own-run figures plus the
    register files' Liberty power and allowances.
compare: two workload tables, before and after, by group and by hierarchy.

The top's own cells are every priced cell but the tiles and register files.
Any unread line or missing figure stops the script with exit 1.
"""
import argparse
import csv
import json
import sys
from collections import defaultdict

# spare cells (release 2.0's islands) are listed only where a table holds them
GROUPS = ["clock network", "registers", "combinational", "buffers and repeaters", "hold cells", "spare cells"]
MACROS = ["tiles", "register files"]
COLUMNS = ["instance", "cell", "group", "hierarchy", "net", "internal_w", "switching_w", "leakage_w"]


def fail(message):
    sys.exit(f"power_tables: {message}")


def read_table(path):
    rows = []
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            fail(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        for number, row in enumerate(reader, 2):
            try:
                values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")]
            except (TypeError, ValueError):
                fail(f"{path} line {number}: unread power figures")
            if row["group"] not in GROUPS + MACROS:
                fail(f"{path} line {number}: unknown group {row['group']}")
            rows.append((row, values))
    if not rows:
        fail(f"{path}: no cell")
    return rows


def sums(rows, key, own_only=True):
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for row, values in rows:
        if own_only and row["group"] in MACROS:
            continue
        entry = totals[row[key]]
        entry[0] += 1
        for index in range(3):
            entry[index + 1] += values[index] * 1e3
    return totals


def own_total(rows):
    return sum(sum(values) for row, values in rows if row["group"] not in MACROS) * 1e3


def rst_table(title, header, lines):
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for line in [header] + lines:
        out.append("   * - " + str(line[0]))
        out.extend(f"     - {cell}" for cell in line[1:])
    return "\n".join(out) + "\n"


def kind_lines(totals, order, total):
    lines = []
    for name in order:
        if name == "spare cells" and name not in totals:
            continue
        count, internal, switching, leakage = totals.get(name, [0, 0.0, 0.0, 0.0])
        whole = internal + switching + leakage
        lines.append([name, count, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{whole:.3f}",
                      f"{100 * whole / total:.1f}"])
    return lines


def breakdown(args):
    rows = read_table(args.table)
    total = own_total(rows)
    print(f"{args.title}: the top's own cells {total:.3f} mW ({args.table})\n")
    header = ["", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "% of own"]
    groups = sums(rows, "group")
    print(rst_table(f"{args.title}, by group", header, kind_lines(groups, GROUPS, total)))
    hierarchy = sums(rows, "hierarchy")
    order = sorted(hierarchy, key=lambda name: -sum(hierarchy[name][1:]))
    print(rst_table(f"{args.title}, by hierarchy", header, kind_lines(hierarchy, order, total)))
    if args.nets:
        own = [(row, values) for row, values in rows if row["group"] not in MACROS]
        own.sort(key=lambda item: -item[1][1])
        lines = [[row["net"], row["instance"], row["cell"], row["group"], f"{values[1] * 1e3:.4f}"]
                 for row, values in own[:args.nets]]
        print(rst_table(f"{args.title}, the {args.nets} nets with the most switching power",
                        ["net", "driver", "cell", "group", "switching mW"], lines))
    if args.signoff:
        check_macros(args, rows, total)


def check_macros(args, rows, own):
    with open(args.signoff) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures or not isinstance(figures[name], (int, float)):
            fail(f"{args.signoff}: no figure {name}")
    with open(args.tile_report) as handle:
        tile_mw = json.load(handle).get("figures", {}).get("power_mw")
    if not isinstance(tile_mw, (int, float)):
        fail(f"{args.tile_report}: no figure power_mw")
    allowances = {}
    for item in args.allowance:
        name, _, value = item.partition("=")
        allowances[name] = float(value)
    regfile_w = 0.0
    regfiles = tiles = 0
    own_w = 0.0
    with open(args.instances) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                value = float(row["total_w"])
            except (TypeError, ValueError):
                fail(f"{args.instances}: unread line {row}")
            if row["cell"] in allowances:
                regfile_w += value
                regfiles += 1
                regfile_w += allowances[row["cell"]] * 1e-3
            elif row["cell"] == args.tile_cell:
                tiles += 1
                if value != 0.0:
                    fail(f"{args.instances}: tile {row['instance']} priced at {value} W, expected 0")
            else:
                own_w += value
    macros = regfile_w * 1e3 + tiles * tile_mw
    power, macro = figures["power_mw"], figures["macro_power_mw"]
    lines = [
        ["power_mw (sign-off)", f"{power:.3f}"],
        ["macro_power_mw (sign-off)", f"{macro:.3f}"],
        ["power_mw - macro_power_mw", f"{power - macro:.3f}"],
        [f"{regfiles} register files, Liberty and allowance", f"{regfile_w * 1e3:.3f}"],
        [f"{tiles} tiles at {tile_mw:.4f} mW from their own run", f"{tiles * tile_mw:.3f}"],
        ["tiles and register files", f"{macros:.3f}"],
        ["other cells of the power table", f"{own_w * 1e3:.3f}"],
        ["the top's own cells, this table", f"{own:.3f}"],
        ["0.85 x (power_mw - macro_power_mw)", f"{0.85 * (power - macro):.3f}"],
    ]
    print(rst_table("sign-off figures and the macros' share", ["figure", "mW"], lines))
    problems = []
    if regfiles != args.regfiles or tiles != args.tiles:
        problems.append(f"{regfiles} register files and {tiles} tiles, expected {args.regfiles} and {args.tiles}")
    if abs(macros - macro) > args.tolerance:
        problems.append(f"macro_power_mw {macro:.4f} is not the tiles and register files, {macros:.4f}")
    if abs(own_w * 1e3 - (power - macro)) > args.tolerance:
        problems.append(f"the other cells' {own_w * 1e3:.4f} mW are not power_mw - macro_power_mw, {power - macro:.4f}")
    if abs(own - (power - macro)) > args.tolerance:
        problems.append(f"this table's own cells, {own:.4f} mW, differ from the sign-off's {power - macro:.4f}")
    for problem in problems:
        print(f"FAIL  macro power: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS  macro power: macro_power_mw is the {tiles} tiles and {regfiles} register files within "
          f"{args.tolerance} mW, and the rest is the top's own cells")


def compare(args):
    before, after = read_table(args.before), read_table(args.after)
    total_before, total_after = own_total(before), own_total(after)
    print(f"{args.title}: the top's own cells {total_before:.3f} -> {total_after:.3f} mW "
          f"({total_after - total_before:+.3f} mW, {100 * (total_after - total_before) / total_before:+.2f}%)\n")
    for key, label in (("group", "group"), ("hierarchy", "hierarchy")):
        first, second = sums(before, key), sums(after, key)
        names = sorted(set(first) | set(second), key=lambda name: -sum(first.get(name, [0, 0, 0, 0])[1:]))
        lines = []
        for name in names:
            one = first.get(name, [0, 0.0, 0.0, 0.0])
            two = second.get(name, [0, 0.0, 0.0, 0.0])
            lines.append([name, one[0], two[0], f"{sum(one[1:]):.3f}", f"{sum(two[1:]):.3f}",
                          f"{sum(two[1:]) - sum(one[1:]):+.3f}"])
        lines.append(["all own cells", sum(v[0] for v in first.values()), sum(v[0] for v in second.values()),
                      f"{total_before:.3f}", f"{total_after:.3f}", f"{total_after - total_before:+.3f}"])
        print(rst_table(f"{args.title}, by {label}",
                        ["", "cells before", "cells after", "mW before", "mW after", "change mW"], lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("breakdown")
    one.add_argument("table")
    one.add_argument("--title", required=True)
    one.add_argument("--nets", type=int, default=0)
    one.add_argument("--signoff", help="report.json of the sign-off run")
    one.add_argument("--instances", help="power/instances.tsv of that run")
    one.add_argument("--tile-report", help="report.json of the tile's whole run")
    one.add_argument("--tile-cell", default="merge_tile")
    one.add_argument("--allowance", action="append", default=[], help="CELL=mW added to each instance")
    one.add_argument("--tiles", type=int, default=8)
    one.add_argument("--regfiles", type=int, default=14)
    one.add_argument("--tolerance", type=float, default=0.005, help="mW")
    two = sub.add_parser("compare")
    two.add_argument("before")
    two.add_argument("after")
    two.add_argument("--title", required=True)
    args = parser.parse_args()
    if args.command == "breakdown":
        if args.signoff and not (args.instances and args.tile_report and args.allowance):
            fail("--signoff needs --instances, --tile-report and --allowance")
        breakdown(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
