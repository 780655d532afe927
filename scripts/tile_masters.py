#!/usr/bin/env python3
# Tile master check

import sys

from netlist import NetlistError, read_any

failures = 0
for path in sys.argv[1:]:
    try:
        netlist = read_any(path, "margaret_mfnr")
    except (NetlistError, ValueError, IndexError) as error:
        print(f"FAIL  tile masters in {path}: {error}")
        failures += 1
        continue
    masters = {f"u_tile{index}": netlist.masters.get(f"u_tile{index}") for index in range(8)}
    missing = [name for name, master in masters.items() if master is None]
    kinds = sorted({master for master in masters.values() if master})
    passed = not missing and kinds == ["merge_tile"]
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  tile masters in {path}: {8 - len(missing)} of 8 instances, masters {kinds}"
          + (f", missing {missing}" if missing else ""))
sys.exit(1 if failures or len(sys.argv) < 2 else 0)
