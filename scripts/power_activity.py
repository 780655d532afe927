#!/usr/bin/env python3
"""Write the sign-off's workload activity as a table: pin, transition density
per second, duty. Each line of the activity file that sets a pin is read; any
other line that starts with 'set' stops the script."""
import argparse
import re
import sys

SET = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("activity", help="activity file of the sign-off's power check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    count = 0
    with open(args.activity) as source, open(args.out, "w") as out:
        for line in source:
            line = line.rstrip("\n")
            match = SET.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                density, duty = float(match.group(2)), float(match.group(3))
                if " " in name:
                    sys.exit(f"power_activity: a pin name holds a space: {name}")
                out.write(f"{name} {density:.6g} {duty:.6g}\n")
                count += 1
            elif line.startswith("set "):
                sys.exit(f"power_activity: unread line: {line}")
    if count == 0:
        sys.exit("power_activity: no pin in the activity file")
    print(f"power_activity: {count} pins")


if __name__ == "__main__":
    main()
