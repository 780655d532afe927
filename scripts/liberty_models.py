#!/usr/bin/env python3
# Verilog cell models from Liberty

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_groups(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)

    # Build a tree of groups: [kind, arguments, attributes, children]
    root = ["root", [], {}, []]
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            value = tokens[index + 2].strip('"')
            stack[-1][2][token] = value
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                group = [token, arguments, {}, []]
                stack[-1][3].append(group)
                stack.append(group)
                index += 1
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        index += 1
    return root


def expression(function):
    """Liberty Boolean function to a Verilog expression"""
    parts = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*&+|^()']", function)
    result = []
    previous = None
    for part in parts:
        operand_start = part not in "*&+|^)'"
        if previous is not None and operand_start and (previous not in "!*&+|^(" or previous == "'"):
            result.append("&")
        if part == "!":
            result.append("~")
        elif part == "'":
            result[-1] = f"~({result[-1]})"
        elif part in "*&":
            result.append("&")
        elif part in "+|":
            result.append("|")
        elif part in ("0", "1"):
            result.append(f"1'b{part}")
        else:
            result.append(part)
        previous = part
    text = " ".join(result)
    if not text:
        raise ValueError(f"empty function {function!r}")
    return text


def edge(signal):
    signal = signal.strip()
    if signal.startswith("!"):
        return "negedge", signal[1:].strip("() ")
    return "posedge", signal.strip("() ")


def cell_model(cell):
    name = cell[1][0]
    pins = [group for group in cell[3] if group[0] == "pin"]
    ports = []
    lines = []
    for pin in pins:
        direction = pin[2].get("direction")
        if direction in ("input", "output"):
            ports.append((direction, pin[1][0], pin))
    state = [group for group in cell[3] if group[0] in ("ff", "latch")]
    gating = cell[2].get("clock_gating_integrated_cell")

    for group in state:
        kind, (variable, complement), attributes = group[0], group[1], group[2]
        lines.append(f"  reg {variable};")
        lines.append(f"  wire {complement} = ~{variable};")
        if kind == "ff":
            clock_edge, clock = edge(attributes["clocked_on"])
            events = [f"{clock_edge} {clock}"]
            branches = []
            for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if key in attributes:
                    level_edge, level = edge(attributes[key])
                    events.append(f"{level_edge} {level}")
                    active = f"!{level}" if level_edge == "negedge" else level
                    branches.append((active, value))
            lines.append(f"  always @({' or '.join(events)}) begin")
            keyword = "if"
            for active, value in branches:
                lines.append(f"    {keyword} ({active}) {variable} <= #1 {value};")
                keyword = "else if"
            prefix = "else " if branches else ""
            lines.append(f"    {prefix}{variable} <= #1 {expression(attributes['next_state'])};")
            lines.append("  end")
        else:
            lines.append("  always @* begin")
            lines.append(f"    if ({expression(attributes['enable'])}) {variable} = {expression(attributes['data_in'])};")
            lines.append("  end")

    # Integrated clock gate: a latch open while the clock is low
    if gating:
        if not gating.startswith("latch_posedge"):
            raise ValueError(f"{name}: clock gate style {gating}")
        clock = [pin[1][0] for pin in pins if pin[2].get("clock_gate_clock_pin") == "true"][0]
        enables = [pin[1][0] for pin in pins
                   if pin[2].get("clock_gate_enable_pin") == "true" or pin[2].get("clock_gate_test_pin") == "true"]
        lines.append("  reg IQ;")
        lines.append(f"  always @* if (!{clock}) IQ = {' | '.join(enables)};")

    for direction, pin_name, pin in ports:
        if direction != "output":
            continue
        function = pin[2].get("function") or pin[2].get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin_name} has no function")
        lines.append(f"  assign {pin_name} = {expression(function)};")

    header = ", ".join(f"{direction} wire {pin_name}" for direction, pin_name, pin in ports)
    return f"module {name} ({header});\n" + "\n".join(lines) + "\nendmodule\n"


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("libraries", nargs="+")
arguments = parser.parse_args()

written = 0
with open(arguments.out, "w") as out:
    # Delay every register output by a picosecond, as a clock-to-output
    # delay does, so that registers behind a clock gate or a clock buffer
    # still sample the data of the edge before
    out.write("// Cell models written from Liberty\n\n`timescale 1ps / 1ps\n\n")
    for path in arguments.libraries:
        try:
            library = read_groups(path)
        except OSError as error:
            print(f"FAIL  {path}: {error}")
            sys.exit(1)
        cells = [group for group in library[3][0][3] if group[0] == "cell"] if library[3] else []
        if not cells:
            print(f"FAIL  {path}: no cells")
            sys.exit(1)
        for cell in cells:
            try:
                out.write(cell_model(cell) + "\n")
            except (KeyError, IndexError, ValueError) as error:
                print(f"FAIL  {path}: cell {cell[1][0]}: {error!r}")
                sys.exit(1)
            written += 1
print(f"cell models: {written} cells from {len(arguments.libraries)} libraries in {arguments.out}")
