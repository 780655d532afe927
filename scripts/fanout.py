#!/usr/bin/env python3
# Broadcast fanout check

import argparse
import re
import sys

from netlist import NetlistError, lef_directions, platform_lefs, read_any

LIMIT = 24
REPEATER = re.compile(r"^(BUF|INV|HB)")

# Broadcast registers of each level, by instance name
GROUPS = {
    "merge_tile": [
        ("live valid", r"live_valid_q"),
        ("live reference", r"live_ref_q\[\d+\]"),
        ("replay valid", r"replay_valid_q"),
        ("replay reference", r"replay_ref_q\[\d+\]"),
        ("weight", r".*\.weight_(even|odd)_q\[\d+\]"),
    ],
    "margaret_mfnr": [
        ("source live valid", r"u_broadcast_source\.live_valid"),
        ("source live reference", r"u_broadcast_source\.live_ref\[\d+\]"),
        ("hop live valid", r"u_column_hop\d+\.live_valid"),
        ("hop live reference", r"u_column_hop\d+\.live_ref\[\d+\]"),
        ("hop replay valid", r"u_column_hop\d+\.replay_valid"),
        ("hop replay reference", r"u_column_hop\d+\.replay_ref\[\d+\]"),
    ],
}

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=sorted(GROUPS))
parser.add_argument("netlist")
parser.add_argument("--lef", action="append", default=[], help="LEF of a macro or tile")
arguments = parser.parse_args()

failures = 0


def verdict(passed, text):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  {text}", flush=True)


try:
    print(f"fanout: reading {arguments.netlist}", flush=True)
    netlist = read_any(arguments.netlist, arguments.level)
    directions = lef_directions(platform_lefs() + arguments.lef)
except (NetlistError, ValueError, IndexError) as error:
    verdict(False, f"{arguments.netlist}: {error}")
    sys.exit(1)

# Find each net's driver and the nets that each instance drives
outputs = {}
sinks = {}
unknown = set()
for net, pins in netlist.pins.items():
    for inst, pin in pins:
        master = netlist.masters.get(inst)
        direction = directions.get(master, {}).get(pin)
        if direction is None:
            unknown.add(f"{master}/{pin}")
            continue
        if direction == "output":
            outputs.setdefault(inst, []).append(net)
        else:
            sinks.setdefault(net, []).append((inst, pin))
if unknown:
    verdict(False, f"{len(unknown)} pins without a LEF direction, e.g. {sorted(unknown)[:3]}")
    sys.exit(1)
output_ports = {name for name, direction in netlist.ports.items() if direction == "output"}


# Count the sink pins behind a net, through every buffer and inverter
def loads(net, seen):
    count = sum(1 for port in output_ports if netlist.net(port) == net)
    for inst, pin in sinks.get(net, []):
        if REPEATER.match(netlist.masters[inst]) and inst not in seen:
            seen.add(inst)
            for output in outputs.get(inst, []):
                count += loads(output, seen)
        else:
            count += 1
    return count


worst_overall = (0, None)
for label, pattern in GROUPS[arguments.level]:
    matcher = re.compile(rf"^{pattern}(\$.*)?$")
    registers = sorted(inst for inst in netlist.masters if matcher.match(inst))
    if not registers:
        verdict(False, f"{label}: no register matches {pattern}")
        continue
    worst = (-1, None)
    for inst in registers:
        nets = outputs.get(inst, [])
        if not nets:
            verdict(False, f"{label}: {inst} drives nothing")
            continue
        count = sum(loads(net, set()) for net in nets)
        worst = max(worst, (count, inst))
        if count > LIMIT:
            verdict(False, f"{label}: {inst} drives {count} loads (limit {LIMIT})")
    if worst[1] is not None:
        verdict(worst[0] <= LIMIT, f"{label}: {len(registers)} registers, worst {worst[0]} loads at {worst[1]} (limit {LIMIT})")
        worst_overall = max(worst_overall, worst)

print(f"fanout: worst broadcast register {worst_overall[1]} with {worst_overall[0]} loads in {arguments.netlist}")
print(f"fanout: {failures} failed")
sys.exit(1 if failures else 0)
