#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into plain wires."""

import argparse
import re
import sys


def drop_outputs(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_outputs: no module {top}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    # take the ports out of the header
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"drop_outputs: {top} has no port {', '.join(missing)}")
    kept = [port for port in ports if port not in names]
    new_header = f"module {top}({', '.join(kept)});"

    # declare them as wires, so that their drivers stay connected
    for name in names:
        pattern = re.compile(r"^(\s*)output\b(\s*(?:wire\s*)?(?:\[[^\]]*\])?\s*)" + re.escape(name) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{name};", body)
        if count != 1:
            sys.exit(f"drop_outputs: no single output declaration of {name}")

    return text[:header.start()] + new_header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port to drop")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_outputs(text, args.top, args.port))
    print(f"drop_outputs: {args.output} without {', '.join(args.port)}")


if __name__ == "__main__":
    main()
