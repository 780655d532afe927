#!/usr/bin/env python3
"""Sign-off table from the reports of the levels and the project's checks."""

import argparse
import json
import os
import re
import subprocess
import sys

FIGURES = (
    ("die area (um2)", "die_area_um2", "{:,.0f}"),
    ("cells placed", "placed_cells", "{:,.0f}"),
    ("utilization (%)", "utilisation_pct", "{:.1f}"),
    ("setup, func SS (ps)", "setup_slack_func_SS_ns", "ns"),
    ("hold, func FF (ps)", "hold_slack_func_FF_ns", "ns"),
    ("setup, shift SS (ps)", "setup_slack_shift_SS_ns", "ns"),
    ("hold, shift FF (ps)", "hold_slack_shift_FF_ns", "ns"),
    ("router violations", "router_violations", "{:.0f}"),
    ("DRC violations", "drc_violations", "{:.0f}"),
    ("power (mW)", "power_mw", "{:.2f}"),
    ("top's own power (mW)", "own_power_mw", "{:.3f}"),
    ("IR drop (%)", "ir_drop_pct", "{:.2f}"),
    ("line coverage (%)", "lines_percent", "{:.1f}"),
    ("branch coverage (%)", "branches_percent", "{:.1f}"),
)


def fail(message):
    print(f"FAIL  signoff table: {message}")
    sys.exit(1)


def read_report(folder, level):
    path = os.path.join(folder, level, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            fail(f"{path} has no {key}")
    return report


def figure(report, key, form):
    value = report["figures"].get(key)
    if value is None and key == "own_power_mw":
        return "no such goal"
    if value is None:
        return "not run"
    if form == "ns":
        return f"{1000.0 * value:+.1f}"
    return form.format(value)


def read_checks(path):
    results = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = re.match(r"^(PASS|FAIL)\s+(.*)$", line)
        if match:
            results.append((match.group(2).strip(), match.group(1)))
    if not results:
        fail(f"{path} holds no PASS or FAIL line")
    return results


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default="build/signoff")
    parser.add_argument("--checks", default="build/checks/summary.txt")
    parser.add_argument("--out", default="runs/signoff_table.rst")
    parser.add_argument("--levels", nargs="+", default=["merge_tile", "margaret_mfnr"])
    arguments = parser.parse_args()
    levels = arguments.levels

    reports = {level: read_report(arguments.reports, level) for level in levels}
    checks = read_checks(arguments.checks)
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the commit: {error}")
    source = commit + (" with uncommitted changes" if dirty else "")

    title = f"Sign-off table at commit {source}"
    lines = [title, "=" * len(title), "",
             "Written by ``scripts/signoff_table.py`` from the reports of ``make signoff``.", ""]
    lines += table(["figure"] + list(levels),
                   [["verdict"] + [reports[level]["verdict"] for level in levels]]
                   + [[name] + [figure(reports[level], key, form) for level in levels] for name, key, form in FIGURES])

    names = []
    for level in levels:
        for name in reports[level]["checks"]:
            if name not in names:
                names.append(name)
    rows = []
    for name in names:
        row = [name]
        for level in levels:
            check = reports[level]["checks"].get(name)
            row.append(check["status"] if isinstance(check, dict) else (check or "not run"))
        rows.append(row)
    lines += ["Checks of the sign-off command", "------------------------------", ""]
    lines += table(["check"] + list(levels), rows)

    lines += ["Project checks", "--------------", ""]
    lines += table(["check", "result"], [[name, result] for name, result in checks])

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    failed = [name for name, result in checks if result == "FAIL"]
    print(f"signoff table: {arguments.out}, verdicts "
          + ", ".join(f"{level} {reports[level]['verdict']}" for level in levels)
          + f", {len(checks) - len(failed)} of {len(checks)} project checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
