#!/usr/bin/env python3
# Release 1.2's testbench on a copy of its sources

import argparse
import json
import sys
from pathlib import Path

MACROS = """
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "merge_tile"
"""


def write_setup(arguments):
    """Write the copy's design.json and a configuration that runs its bench."""
    text = arguments.design.read_text()
    source = arguments.source.rstrip("/") + "/"
    copy = arguments.copy.rstrip("/") + "/"
    if source not in text:
        print(f"bench copy: {arguments.design} names nothing under {source}", file=sys.stderr)
        return 1
    design = json.loads(text.replace(source, copy))
    (Path(copy) / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    config = f'include = "{arguments.limits}"\ndesign = "{copy}design.json"\n' + MACROS
    (Path(copy) / "bench.toml").write_text(config)
    print(f"bench copy: {copy}design.json and {copy}bench.toml written, "
          f"{len(design['bench']['plusargs'])} runs", flush=True)
    return 0


def first_error(log):
    if not log.is_file():
        return "no log"
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("ERROR") or "%Error" in line or "BENCH FAIL" in line:
            return line.strip()
    return "no ERROR line"


def judge(arguments):
    """Say whether every run ran, and which failed."""
    copy = Path(arguments.copy)
    design = json.loads((copy / "design.json").read_text())
    expected = ["run/" + ",".join(part.lstrip("+") for part in plusargs.split())
                for plusargs in design["bench"]["plusargs"]]
    report_path = copy / "signoff" / "report.json"
    if not report_path.is_file():
        print(f"bench verdict: no report at {report_path}; the bench did not run")
        return 1
    report = json.loads(report_path.read_text())
    checks = report.get("checks", {})
    bench = checks.get("bench") if isinstance(checks, dict) else None
    if not bench:
        print("bench verdict: the report holds no bench check")
        return 1
    items = {item["name"]: item for item in bench.get("items", [])}

    # every run must have run, passed or failed
    missing = [name for name in expected if items.get(name, {}).get("status") not in ("pass", "fail")]
    if missing:
        print(f"bench verdict: {len(missing)} of {len(expected)} runs have no result, "
              f"so the bench could not run: {', '.join(missing)}")
        for item in bench.get("items", []):
            if not item["name"].startswith("run/") and item["status"] != "pass":
                print(f"bench verdict: {item['name']}: {item['text']}")
        return 1

    failed = [name for name in expected if items[name]["status"] == "fail"]
    for name in failed:
        log = copy / "signoff" / "bench" / (name.replace("/", ".", 1) + ".log")
        print(f"bench verdict: {name} failed: {first_error(log)}")
    print(f"bench verdict: {len(failed)} of {len(expected)} runs failed")
    if arguments.expect == "killed":
        if failed:
            print("bench verdict: KILLED, the bench fails on the mutant")
            return 0
        print("bench verdict: SURVIVED, every run passes on the mutant")
        return 1
    if failed:
        print("bench verdict: the bench fails on the unchanged copy, so no kill can be judged")
        return 1
    print("bench verdict: every run passes on the unchanged copy")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Set up or judge a bench run on a copy of the sources.")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("setup")
    setup.add_argument("--design", type=Path, required=True)
    setup.add_argument("--source", required=True)
    setup.add_argument("--copy", required=True)
    setup.add_argument("--limits", required=True)
    verdict = commands.add_parser("verdict")
    verdict.add_argument("--copy", required=True)
    verdict.add_argument("--expect", choices=["killed", "passed"], required=True)
    arguments = parser.parse_args()
    if arguments.command == "setup":
        return write_setup(arguments)
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
