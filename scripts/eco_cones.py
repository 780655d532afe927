#!/usr/bin/env python3
# Fan-in cones of changed registers

import argparse
import fnmatch
import sys

import netlist as gates

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")


def is_sequential(master):
    return master.startswith(SEQUENTIAL) or not gates.is_cell(master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--register", action="append", default=[], help="pattern of a changed register")
    parser.add_argument("--port", action="append", default=[], help="output port whose driver changes")
    parser.add_argument("--prefix", required=True, help="put in front of each copied gate's own name")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"eco cones: reading {arguments.netlist}")
    design = gates.read_verilog(arguments.netlist, arguments.top)
    directions = gates.lef_directions(gates.platform_lefs() + arguments.lef)

    # find each net's driver and each pin's net
    driver = {}
    pin_net = {}
    inst_pins = {}
    for net, pins in design.pins.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            inst_pins.setdefault(inst, []).append((pin, net))
            master = design.masters[inst]
            if master not in directions or pin not in directions[master]:
                sys.exit(f"eco cones: no direction for {master}/{pin}")
            if directions[master][pin] == "output":
                driver[net] = (inst, pin)
    for port, direction in design.ports.items():
        if direction == "input":
            driver[design.net(port)] = ("port", port)

    # pick the changed registers
    if not arguments.register and not arguments.port:
        sys.exit("eco cones: give at least one --register or --port")
    registers = []
    for pattern in arguments.register:
        matched = sorted(inst for inst, master in design.masters.items()
                         if fnmatch.fnmatchcase(inst, pattern) and is_sequential(master))
        if not matched:
            sys.exit(f"eco cones: no register matches {pattern}")
        registers.extend(matched)

    def data_pins(register):
        return sorted((pin, net) for pin, net in inst_pins[register]
                      if directions[design.masters[register]][pin] == "input" and pin != "CLK")

    # walk back from each register's data pins to registers, macros and ports
    cone = []
    seen = set()
    frontier = []
    for register in registers:
        for pin, net in data_pins(register):
            frontier.append(net)

    # An output port is an end point as well: its cone starts at the gate that drives it
    for port in arguments.port:
        if design.ports.get(port) != "output":
            sys.exit(f"eco cones: {port} is not an output port")
        net = design.net(port)
        if net not in driver or driver[net][0] == "port" or is_sequential(design.masters[driver[net][0]]):
            sys.exit(f"eco cones: output {port} is not driven by a gate")
        frontier.append(net)
    boundary = {}
    while frontier:
        net = frontier.pop()
        if net.startswith("const:"):
            sys.exit(f"eco cones: a constant {net} feeds the cone, which this script does not copy")
        if net not in driver:
            sys.exit(f"eco cones: net {net} has no driver")
        inst, pin = driver[net]
        if inst == "port":
            boundary[net] = f"port {pin}"
            continue
        if is_sequential(design.masters[inst]):
            boundary[net] = f"pin {inst} {pin}"
            continue
        if inst in seen:
            continue
        seen.add(inst)
        cone.append(inst)
        for other_pin, other_net in inst_pins[inst]:
            if directions[design.masters[inst]][other_pin] == "input":
                frontier.append(other_net)

    # name the copies and their inner nets
    def copy_name(inst):
        head, dot, tail = inst.rpartition(".")
        return f"{head}{dot}{arguments.prefix}{tail.lstrip('_')}"

    inner = {}
    for inst in sorted(cone):
        for pin, net in sorted(inst_pins[inst]):
            if net not in boundary and net not in inner:
                inner[net] = f"{arguments.prefix}n{len(inner)}"

    with open(arguments.out, "w") as handle:
        handle.write(f"# Fan-in cones of the changed registers, written by scripts/eco_cones.py from {arguments.netlist}\n")
        for register in registers:
            handle.write(f"register {{{register}}} {design.masters[register]}\n")
        for inst in sorted(cone):
            handle.write(f"cell {{{copy_name(inst)}}} {design.masters[inst]}\n")
        # gates on every pin, registers on their data pins
        for inst in sorted(cone):
            for pin, net in sorted(inst_pins[inst]):
                reference = boundary[net] if net in boundary else f"net {inner[net]}"
                handle.write(f"connect {{{copy_name(inst)}}} {pin} {reference}\n")
        for register in registers:
            for pin, net in data_pins(register):
                reference = boundary[net] if net in boundary else f"net {inner[net]}"
                handle.write(f"connect {{{register}}} {pin} {reference}\n")
        # ports on the net that drives them
        for port in arguments.port:
            handle.write(f"drive {{{port}}} net {inner[design.net(port)]}\n")
    print(f"eco cones: {len(registers)} registers, {len(arguments.port)} ports, {len(cone)} gates, {len(boundary)} start points, "
          f"{len(inner)} inner nets, written to {arguments.out}")


if __name__ == "__main__":
    main()
