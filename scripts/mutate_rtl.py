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
    "replay_count_reset": (
        "merge_pipeline.sv",
        "      replay_count_q <= '0;\n",
        "      if (replay_valid) begin\n"
        "        replay_count_q <= replay_first ? 6'd1 : replay_count_q + 6'd1;\n"
        "      end\n",
        "the replay quad counter kept through a reset (merge_pipeline.sv:69)"),
    "weight_gate_reset": (
        "weight_unit.sv",
        "        .enable      (write_even[k] | ~rst_n),\n",
        "        .enable      (write_even[k] | (UNIT == 0 ? 1'b0 : ~rst_n)),\n",
        "the reset term of channel 0's even weight gate enable stuck at 0 in weight unit 0 (weight_unit.sv:200)"),
    "positive_saturation": (
        "merge_pipeline.sv",
        "      if (!scaled[c][17] && (scaled[c][16:15] != 2'b00)) begin\n",
        "      if (!(c == 3 ? 1'b1 : scaled[c][17]) && (scaled[c][16:15] != 2'b00)) begin\n",
        "the positive saturation of channel 3's merged value never taken (merge_pipeline.sv:217)"),
    "tag_valid_reset": (
        "merge_backend.sv",
        "        tag_q[stage] <= '0;\n",
        "        tag_q[stage] <= stage == 5 ? TAG_WIDTH'(1) : '0;\n",
        "the valid bit of the back end's tag stage 5 reset to 1 (merge_backend.sv:110)"),
    "valid_gate_open": (
        "merge_backend.sv",
        "  assign merged_tvalid = drain_tvalid & port_open;\n",
        "  assign merged_tvalid = drain_tvalid & 1'b1;\n",
        "release 1.2's gate of merged_tvalid held open (merge_backend.sv:282 of release 1.2)"),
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
