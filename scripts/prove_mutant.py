#!/usr/bin/env python3
# Sequential proof of a named mutant against the RTL

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "mutant_harness.sv"
ICG_CELL = "ICGx1_ASAP7_75t_R"

# modules that each harness needs besides the tile
HARNESS_FILES = {
    "tile_alone": [],
    "tile_scheduled": ["rtl/top/reset_pipeline.sv", "rtl/top/tile_scheduler.sv", "rtl/top/broadcast_source.sv",
                       "rtl/top/column_hop.sv"],
}
TILE_FILES = ["rtl/lib/clock_gate.sv", "rtl/tile/merge_pipeline.sv", "rtl/tile/merge_tile.sv",
              "rtl/tile/tile_statistics.sv", "rtl/tile/weight_divider.sv", "rtl/tile/weight_unit.sv"]


def run(command, log, timeout=None):
    print(f"prove: {' '.join(str(part) for part in command[:2])} ..., log in {log}", flush=True)
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def elaborate(files, top, name, out):
    """Read one design with the clock gate cell as a box and write it as JSON."""
    stub = out / "icg_box.v"
    stub.write_text(f"module {ICG_CELL} (input CLK, input ENA, input SE, output GCLK);\nendmodule\n")
    script = "; ".join([
        f"read_verilog -sv -lib {stub}",
        f"read_slang --top {top} --ignore-assertions --single-unit " + " ".join(str(file) for file in files),
        "proc", "flatten", "memory", "opt_expr -mux_undef", "setundef -zero", "opt_clean",
        f"rename {top} {name}",
        f"write_json {out / (name + '.json')}",
    ])
    return run(["yosys", "-q", "-p", script], out / f"{name}_read.log")


def parameter(value, width=32):
    return format(value, f"0{width}b")


def clock_gates_as_enables(path):
    """Clock each flip-flop behind a clock gate from the gate's clock, enabled by ENA | SE."""
    design = json.loads(path.read_text())
    changed = 0
    for module in design["modules"].values():
        cells = module.get("cells", {})
        next_bit = 2 + max((bit for cell in cells.values() for bits in cell["connections"].values()
                            for bit in bits if isinstance(bit, int)), default=1)
        for netname in module.get("netnames", {}).values():
            next_bit = max(next_bit, 1 + max((bit for bit in netname["bits"] if isinstance(bit, int)), default=0))

        gates = {name: cell for name, cell in cells.items() if cell["type"] == ICG_CELL}
        enable_of = {}
        for name, cell in gates.items():
            enable = next_bit
            next_bit += 1
            cells[f"{name}$enable"] = {
                "hide_name": 1, "type": "$or",
                "parameters": {"A_SIGNED": parameter(0), "B_SIGNED": parameter(0), "A_WIDTH": parameter(1),
                               "B_WIDTH": parameter(1), "Y_WIDTH": parameter(1)},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": cell["connections"]["ENA"], "B": cell["connections"]["SE"], "Y": [enable]},
            }
            enable_of[cell["connections"]["GCLK"][0]] = (cell["connections"]["CLK"], enable)

        for name, cell in list(cells.items()):
            clock = cell["connections"].get("CLK")
            if cell["type"] == ICG_CELL or not clock or clock[0] not in enable_of:
                continue
            source, enable = enable_of[clock[0]]
            if cell["type"] == "$dff":
                cell["type"] = "$dffe"
                cell["parameters"]["EN_POLARITY"] = parameter(1)
                cell["port_directions"]["EN"] = "input"
                cell["connections"]["EN"] = [enable]
            elif cell["type"] == "$dffe" and int(cell["parameters"]["EN_POLARITY"], 2) == 1:
                both = next_bit
                next_bit += 1
                cells[f"{name}$both"] = {
                    "hide_name": 1, "type": "$and",
                    "parameters": {"A_SIGNED": parameter(0), "B_SIGNED": parameter(0), "A_WIDTH": parameter(1),
                                   "B_WIDTH": parameter(1), "Y_WIDTH": parameter(1)},
                    "attributes": {},
                    "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": cell["connections"]["EN"], "B": [enable], "Y": [both]},
                }
                cell["connections"]["EN"] = [both]
            else:
                print(f"prove: {name} ({cell['type']}) behind a clock gate is not handled", file=sys.stderr)
                return -1
            cell["connections"]["CLK"] = source
            changed += 1

        for name, cell in gates.items():
            del cells[name]

        # nothing may still be clocked from a gate's output
        for name, cell in cells.items():
            for bit in cell["connections"].get("CLK", []):
                if bit in enable_of:
                    print(f"prove: {name} is still clocked by a gate", file=sys.stderr)
                    return -1
    # drop the box, which each design brings along
    design["modules"].pop(ICG_CELL, None)
    path.write_text(json.dumps(design))
    return changed


def main():
    parser = argparse.ArgumentParser(description="Prove a named mutant equal to the RTL from a start of zeros.")
    parser.add_argument("mutation")
    parser.add_argument("--harness", choices=sorted(HARNESS_FILES), default="tile_alone")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # mutant copy of the tile
    rtl_files = [ROOT / file for file in TILE_FILES]
    status = run([sys.executable, "scripts/mutate_rtl.py", arguments.mutation, "--out", out / "mutant_rtl"]
                 + rtl_files, out / "mutate.log")
    if status != 0:
        print((out / "mutate.log").read_text(), end="")
        return 1
    mutant_files = [out / "mutant_rtl" / file.name for file in rtl_files]
    common = [ROOT / file for file in HARNESS_FILES[arguments.harness]] + [HARNESS]

    # read both designs
    for name, files in (("gold", rtl_files), ("gate", mutant_files)):
        if elaborate(files + common, arguments.harness, name, out) != 0:
            print(f"prove: reading {name} failed, see {out / (name + '_read.log')}")
            return 1
        changed = clock_gates_as_enables(out / f"{name}.json")
        if changed < 0:
            return 1
        print(f"prove: {name}: {changed} flip-flop cells moved from clock gates to enables", flush=True)

    # miter, with every register starting at zero
    script = "; ".join([
        f"read_json {out / 'gold.json'}", f"read_json {out / 'gate.json'}",
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter", "opt -fast", "formalff -clk2ff", "techmap", "opt -fast", "dffunmap", "aigmap",
        "setundef -zero -init", "opt_clean",
        "stat", f"write_aiger -zinit {out / 'miter.aig'}",
    ])
    if run(["yosys", "-q", "-p", script, "-l", str(out / "miter_stat.log")], out / "miter.log") != 0:
        print(f"prove: the miter was not written, see {out / 'miter.log'}")
        return 1

    # sequential proof of the miter's output, zero at every cycle
    reach = max(60, arguments.timeout - 300)
    status = run(["yosys-abc", "-c", f"read_aiger {out / 'miter.aig'}; print_stats; strash; dprove -v -T {reach}"],
                 out / "abc.log", timeout=arguments.timeout)
    text = (out / "abc.log").read_text()
    seconds = time.monotonic() - started
    if status is None:
        verdict = f"UNDECIDED: no answer within {arguments.timeout} s"
        passed = False
    elif "Networks are equivalent" in text or "Property proved" in text:
        verdict = "PROVED: the mutant equals the RTL at every cycle"
        passed = True
    elif "NOT EQUIVALENT" in text.upper() or "was asserted" in text or "Counter-example" in text:
        verdict = "DIFFERENT: a run from zeros tells the mutant apart"
        passed = False
    else:
        verdict = "UNDECIDED: no verdict in the log"
        passed = False
    summary = [line for line in text.splitlines() if line.strip()][-3:]
    for line in summary:
        print(f"prove: abc: {line}")
    print(f"prove: {arguments.mutation} with harness {arguments.harness}: {verdict} ({seconds:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
