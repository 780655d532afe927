#!/usr/bin/env python3
# Pick named items from a check's log

import re
import sys

log_path = sys.argv[1]
label = sys.argv[2]
items = sys.argv[3:]

try:
    with open(log_path) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    print(f"FAIL  {label}: {error}")
    sys.exit(1)

failures = 0
for item in items:
    pattern = re.compile(rf"^{re.escape(item)}\s+(PASS|FAIL)\s+(.*)$")
    found = [pattern.match(line) for line in lines if pattern.match(line)]
    if not found:
        print(f"FAIL  {label} {item}: no such line in {log_path}")
        failures += 1
        continue
    for match in found:
        print(f"{match.group(1)}  {label} {item}: {match.group(2)}")
        failures += match.group(1) == "FAIL"
sys.exit(1 if failures else 0)
