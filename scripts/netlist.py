# Gate netlist reader

import gzip
import os
import re

PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP|ENDCAP)")


class NetlistError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise NetlistError(f"missing file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def plain_name(name):
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Netlist:
    """Instances with their masters and the pins on each net, one bit a net"""

    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.pins = {}
        self.ports = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def connect(self, inst, pin, net):
        self.pins.setdefault(self.net(net), []).append((inst, pin))

    def join(self, first, second):
        first = self.net(first)
        second = self.net(second)
        if first != second:
            self.alias[second] = first
            self.pins.setdefault(first, []).extend(self.pins.pop(second, []))


# Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}():;,.=#]")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return VERILOG_TOKEN.findall(text)


def read_verilog(path, top=None):
    with open_text(path) as handle:
        tokens = verilog_tokens(handle.read())

    # Split into modules and keep the one asked for, else the last
    modules = {}
    order = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "module":
            end = tokens.index("endmodule", index)
            name = plain_name(tokens[index + 1])
            modules[name] = tokens[index:end]
            order.append(name)
            index = end
        index += 1
    if not modules:
        raise NetlistError(f"{path}: no module")
    name = top if top else order[-1]
    if name not in modules:
        raise NetlistError(f"{path}: no module {name}")

    netlist = Netlist(path)
    netlist.module = name
    parse_module(netlist, modules[name])
    return netlist


def parse_module(netlist, tokens):
    widths = {}
    statements = []
    current = []
    for token in tokens:
        current.append(token)
        if token == ";":
            statements.append(current)
            current = []

    def bits(expression):
        result = []
        index = 0
        while index < len(expression):
            token = expression[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d+'", token):
                size, value = token.split("'")
                result.extend([f"const:{value}"] * int(size))
                index += 1
                continue
            name = plain_name(token)
            if index + 1 < len(expression) and expression[index + 1] == "[":
                close = expression.index("]", index)
                inside = expression[index + 2:close]
                if ":" in inside:
                    high, low = int(inside[0]), int(inside[2])
                    step = -1 if high >= low else 1
                    result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                else:
                    result.append(f"{name}[{inside[0]}]")
                index = close + 1
                continue
            if name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                result.append(name)
            index += 1
        return result

    for statement in statements:
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            names = [token for token in statement[1:-1] if token not in (",",)]
            if names and names[0] == "[":
                high, low = int(names[1]), int(names[3])
                names = names[5:]
            else:
                high = low = None
            for name in names:
                name = plain_name(name)
                if high is not None:
                    widths[name] = (high, low)
                if keyword != "wire":
                    netlist.ports[name] = keyword
        elif keyword == "assign":
            equals = statement.index("=")
            left = bits(statement[1:equals])
            right = bits(statement[equals + 1:-1])
            if len(left) != len(right):
                raise NetlistError(f"{netlist.path}: assign of unequal widths: {' '.join(statement)}")
            for target, source in zip(left, right):
                netlist.join(source, target)
        elif keyword in ("module", "endmodule", "timescale"):
            continue
        elif len(statement) > 2 and statement[2] == "(" or len(statement) > 2 and statement[1] == "#":
            master = plain_name(statement[0])
            if statement[1] == "#":
                raise NetlistError(f"{netlist.path}: parameterized instance of {master}")
            inst = plain_name(statement[1])
            netlist.masters[inst] = master
            index = 3
            while index < len(statement):
                if statement[index] == ".":
                    pin = plain_name(statement[index + 1])
                    depth = 0
                    start = index + 2
                    end = start
                    while True:
                        if statement[end] == "(":
                            depth += 1
                        elif statement[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    connected = bits(statement[start + 1:end])
                    if len(connected) == 1:
                        netlist.connect(inst, pin, connected[0])
                    else:
                        for offset, net in enumerate(connected):
                            netlist.connect(inst, f"{pin}[{len(connected) - 1 - offset}]", net)
                    index = end + 1
                else:
                    index += 1
        else:
            raise NetlistError(f"{netlist.path}: unread statement: {' '.join(statement[:8])}")

    # Expand bus ports into bits
    for name in list(netlist.ports):
        if name in widths:
            high, low = widths[name]
            direction = netlist.ports.pop(name)
            for bit in range(min(high, low), max(high, low) + 1):
                netlist.ports[f"{name}[{bit}]"] = direction


# DEF

def read_def(path):
    with open_text(path) as handle:
        text = handle.read()
    netlist = Netlist(path)
    netlist.module = None

    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if design:
        netlist.module = design.group(1)

    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not components or not nets:
        raise NetlistError(f"{path}: no COMPONENTS or NETS section")

    for entry in components.group(1).split(";"):
        fields = entry.split()
        if len(fields) >= 3 and fields[0] == "-":
            netlist.masters[plain_name(fields[1])] = fields[2]
    if pins:
        for entry in pins.group(1).split(";\n"):
            match = re.search(r"^\s*-\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", entry, re.S)
            if match:
                netlist.ports[plain_name(match.group(1))] = match.group(2).lower()

    for entry in re.split(r";\s*\n", nets.group(1)):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        net = plain_name(head.group(1))
        body = entry.split("+")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            if inst == "PIN":
                continue
            netlist.connect(plain_name(inst), plain_name(pin), net)
    return netlist


def read_any(path, top=None):
    if path.endswith(".def") or path.endswith(".def.gz"):
        return read_def(path)
    return read_verilog(path, top)


# LEF pin directions

def lef_directions(paths):
    directions = {}
    for path in paths:
        with open_text(path) as handle:
            master = None
            pin = None
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    master = fields[1]
                    directions.setdefault(master, {})
                elif fields[0] == "PIN" and master:
                    pin = plain_name(fields[1])
                elif fields[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = fields[1].lower()
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == master:
                    master = None
    return directions


def platform_lefs(flavours=("R", "L", "SL")):
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    return [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]


def is_cell(master):
    return "_ASAP7_75t_" in master and not PHYSICAL_CELL.match(master)
