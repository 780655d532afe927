#!/usr/bin/env python3
# Scan shift check in Verilator

import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["merge_tile", "margaret_mfnr"], required=True)
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--tile-chains", required=True)
parser.add_argument("--top-netlist")
parser.add_argument("--top-chains")
parser.add_argument("--cells", required=True, help="cell models written from Liberty")
parser.add_argument("--macro-models", nargs="*", default=[])
parser.add_argument("--bench", default="tests/scan_shift_tb.sv")
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3000)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    print("scan: failed")
    sys.exit(1)


def chain_lengths(path):
    if not os.path.isfile(path):
        fail(f"missing chain list {path}")
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^chain (\d+) (\d+)$", line.strip())
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
            elif not line.startswith("  "):
                fail(f"{path}: unread line {line.strip()}")
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        fail(f"{path}: chains not numbered from 0")
    return [lengths[index] for index in range(len(lengths))]


os.makedirs(arguments.out, exist_ok=True)
models = [arguments.cells]
for path in models + arguments.macro_models + [arguments.bench]:
    if not os.path.isfile(path):
        fail(f"missing file {path}")

if not os.path.isfile(arguments.tile_netlist):
    fail(f"missing netlist {arguments.tile_netlist}")
tile_lengths = chain_lengths(arguments.tile_chains)
if len(tile_lengths) != 8:
    fail(f"{arguments.tile_chains}: {len(tile_lengths)} tile chains, expected 8")
sources = [arguments.tile_netlist]
defines = []

# A top chain runs through its own flops, then four chains of one tile
if arguments.level == "margaret_mfnr":
    if not arguments.top_netlist or not arguments.top_chains:
        fail("the top needs its netlist and chain list")
    if not os.path.isfile(arguments.top_netlist):
        fail(f"missing netlist {arguments.top_netlist}")
    top_lengths = chain_lengths(arguments.top_chains)
    if len(top_lengths) != 16:
        fail(f"{arguments.top_chains}: {len(top_lengths)} top chains, expected 16")
    lengths = [top_lengths[chain] + sum(tile_lengths[4 * (chain % 2):4 * (chain % 2) + 4]) for chain in range(16)]
    sources.append(arguments.top_netlist)
    defines.append("-DSCAN_TOP")
else:
    lengths = tile_lengths
print(f"scan: {arguments.level}, chain lengths {lengths}", flush=True)

# Build
build = os.path.join(arguments.out, "obj")
command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
           "--x-initial", "unique", "--x-assign", "unique", "-j", str(arguments.jobs),
           "--top-module", "scan_shift_tb", "--Mdir", build, "-o", "scan_shift", *defines,
           *models, *arguments.macro_models, *sources, arguments.bench]
print("scan: building in Verilator", flush=True)
with open(os.path.join(arguments.out, "build.log"), "w") as log:
    try:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"build timed out after {arguments.timeout} s")
    except OSError as error:
        fail(f"cannot run verilator: {error}")
if status != 0:
    fail(f"build failed, see {arguments.out}/build.log")

# Run
plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
print("scan: shifting", flush=True)
try:
    result = subprocess.run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2", *plusargs],
                            capture_output=True, text=True, timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    fail(f"simulation timed out after {arguments.timeout} s")
print(result.stdout, end="")
if result.returncode != 0 or not re.search(r"^scan: passed$", result.stdout, re.M):
    print(result.stderr[-2000:], end="")
    fail(f"simulation ended with status {result.returncode}")
sys.exit(0)
