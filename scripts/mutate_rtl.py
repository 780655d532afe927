#!/usr/bin/env python3
# Mutant copies of the RTL

import argparse
import shutil
import sys
from pathlib import Path

# Each change is made in one instance only where the sign-off's mutant is, by
# a test of the module's parameter, so that a proof covers exactly that mutant.
MUTATIONS = {
    "operand_select": (
        "weight_unit.sv",
        "    square = '0;\n",
        "    square = UNIT == 1 ? 38'h0020000000 : '0;\n",
        "bit 29 of the square operand's default set in weight unit 1 (weight_unit.sv:98)"),
    "slope_select": (
        "weight_unit.sv",
        "    slope = '0;\n",
        "    slope = UNIT == 1 ? 16'h0100 : '0;\n",
        "bit 8 of the slope operand's default set in weight unit 1 (weight_unit.sv:98)"),
    "divide_last": (
        "weight_unit.sv",
        "  assign divide_last = busy_q & (phase_q == 3'd2) & (slot_q != 3'd0);\n",
        "  assign divide_last = busy_q & (UNIT == 1 ? 1'b1 : (phase_q == 3'd2)) & (slot_q != 3'd0);\n",
        "the last-phase decode of weight unit 1 stuck at 1 (weight_unit.sv:62)"),
    "noise_gate_reset": (
        "merge_tile.sv",
        "    .enable      (live_end | ~rst_n_q),\n",
        "    .enable      (live_end | 1'b0),\n",
        "the reset term of the noise registers' gate enable stuck at 0 (merge_tile.sv:114)"),
}


def main():
    parser = argparse.ArgumentParser(description="Copy RTL files with one named change.")
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("files", nargs="+", type=Path)
    arguments = parser.parse_args()

    name, original, changed, description = MUTATIONS[arguments.mutation]
    arguments.out.mkdir(parents=True, exist_ok=True)
    print(f"mutant {arguments.mutation}: {description}", flush=True)

    # Copy every file and change the one that holds the text
    found = 0
    for path in arguments.files:
        target = arguments.out / path.name
        if path.name != name:
            shutil.copyfile(path, target)
            continue
        text = path.read_text()
        if text.count(original) != 1:
            print(f"mutant {arguments.mutation}: {path} does not hold the original text exactly once",
                  file=sys.stderr)
            return 1
        line = text[:text.index(original)].count("\n") + 1
        target.write_text(text.replace(original, changed))
        print(f"mutant {arguments.mutation}: {target} line {line} changed", flush=True)
        found += 1

    if found != 1:
        print(f"mutant {arguments.mutation}: {name} is not among the files", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
