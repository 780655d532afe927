#!/usr/bin/env python3
"""Bad inputs for the spare-cell check, written from a good layout and its
list of spare cells, each with the items that the check must fail on it:

  used_flop       a spare flip-flop whose D a fix took from its tie to a
                  functional net, left on no chain
  dropped_island  nine islands of the east band (three rows of three) taken
                  out of the list: their cells are unlisted, and the band's
                  cells around them lie beyond the 10 um pitch from a
                  complete island
  driven_output   a spare inverter whose output drives a net of its own

Usage: spare_bad_inputs.py --def final.def --spares spare_cells.txt --out DIR
"""
import argparse
import os
import re
import sys


def fail(message):
    sys.exit(f"spare_bad_inputs: {message}")


def nets_section(text):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail("the DEF has no NETS section")
    return start, end


def write(out, name, def_text, list_text, expected):
    with open(os.path.join(out, f"{name}.def"), "w") as handle:
        handle.write(def_text)
    with open(os.path.join(out, f"{name}.txt"), "w") as handle:
        handle.write(list_text)
    with open(os.path.join(out, f"{name}.expect"), "w") as handle:
        handle.write(",".join(sorted(expected)) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with open(args.def_file) as handle:
        text = handle.read()
    with open(args.spares) as handle:
        list_text = handle.read()
    cells = [line.split() for line in list_text.splitlines() if line.startswith("cell ")]
    if not cells:
        fail(f"no spare cell in {args.spares}")
    start, end = nets_section(text)
    nets = text[start:end]

    # used_flop: move the first east spare flip-flop's D onto a functional net
    flop = next((c[1] for c in cells if c[2].startswith("SDFH") and c[3].startswith("spare_east_")), None)
    if flop is None:
        fail("no spare flip-flop in the east band")
    pin = f"( {flop} D )"
    if nets.count(pin) != 1:
        fail(f"{pin} is on {nets.count(pin)} nets")
    functional = re.search(r"\n    - (u_backend\S+) \( ", nets)
    if not functional:
        fail("no functional net of the back end")
    moved = nets.replace(pin, "", 1)
    head = f"\n    - {functional.group(1)} ( "
    moved = moved.replace(head, f"\n    - {functional.group(1)} {pin} ( ", 1)
    write(args.out, "used_flop", text[:start] + moved + text[end:], list_text,
          ["spare inputs", "used spare flip-flops"])

    # dropped_island: take nine east islands out of the list
    dropped = {f"spare_east_{row}_{column}" for row in (9, 10, 11) for column in (1, 2, 3)}
    kept = [line for line in list_text.splitlines()
            if not (line.split()[:1] in (["island"], ["cell"]) and
                    (line.split()[1] in dropped or (line.startswith("cell ") and line.split()[3] in dropped)))]
    if len(kept) != len(list_text.splitlines()) - 9 * 30:
        fail("the nine east islands of rows 9 to 11, columns 1 to 3, are not all in the list")
    write(args.out, "dropped_island", text, "\n".join(kept) + "\n", ["spare list", "reach east"])

    # driven_output: give a spare inverter's output a net of its own
    inverter = next((c[1] for c in cells if c[2].startswith("INVx2")), None)
    count = re.search(r"\nNETS (\d+) ;", text)
    if inverter is None or not count:
        fail("no spare inverter, or no net count in the DEF")
    extra = f"\n    - spare_bad_output ( {inverter} Y ) + USE SIGNAL ;"
    driven = (text[:start].replace(count.group(0), f"\nNETS {int(count.group(1)) + 1} ;")
              + text[start:end] + extra + text[end:])
    write(args.out, "driven_output", driven, list_text, ["spare outputs"])
    print(f"spare_bad_inputs: used_flop ({flop} D), dropped_island (9 east islands), "
          f"driven_output ({inverter} Y) written to {args.out}")


if __name__ == "__main__":
    main()
