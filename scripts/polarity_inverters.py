#!/usr/bin/env python3
# ==============================================================================
# polarity_inverters.py                     inverters behind inverted flop outputs
# ==============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
            yield kind, value, line
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        if self.at >= len(self.items):
            return None, None, None
        return self.items[self.at]

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise NetlistError(f"the netlist ends early, {expected or 'more'} expected")
        kind, value, line = self.items[self.at]
        if expected is not None and value != expected:
            raise NetlistError(f"line {line}: {expected!r} expected, {value!r} found")
        self.at += 1
        return kind, value, line

    def identifier(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"line {line}: a name expected, {value!r} found")
        return value

    def number(self):
        kind, value, line = self.take()
        if kind != "number" or "'" in value:
            raise NetlistError(f"line {line}: an index expected, {value!r} found")
        return int(value)

    def skip_statement(self):
        while self.take()[1] != ";":
            pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.outputs = set()
        self.instances = []
        self.aliases = []


def read_range(reader):
    reader.take("[")
    high = reader.number()
    reader.take(":")
    low = reader.number()
    reader.take("]")
    return high, low


def bits(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_expression(reader, module):
    """Bit nets of a connection or an assign side, most significant first."""
    kind, value, line = reader.peek()
    if value == "{":
        reader.take("{")
        nets = []
        while True:
            nets.extend(read_expression(reader, module))
            if reader.peek()[1] == ",":
                reader.take(",")
                continue
            reader.take("}")
            return nets
    if kind == "number":
        reader.take()
        width = value.split("'")[0] if "'" in value else "32"
        return [None] * int(width or 32)
    name = reader.identifier()
    if reader.peek()[1] == "[":
        reader.take("[")
        high = reader.number()
        if reader.peek()[1] == ":":
            reader.take(":")
            low = reader.number()
            reader.take("]")
            return bits(name, (high, low))
        reader.take("]")
        return [f"{name}[{high}]"]
    return bits(name, module.ranges.get(name))


def read_instance(reader, module, cell):
    if reader.peek()[1] == "#":
        reader.take("#")
        reader.take("(")
        depth = 1
        while depth:
            value = reader.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)
    name = reader.identifier()
    pins = []
    reader.take("(")
    if reader.peek()[1] != ")":
        while True:
            kind, value, line = reader.take()
            if value != ".":
                raise NetlistError(f"line {line}: instance {name} connects by position, not by pin name")
            pin = reader.identifier()
            reader.take("(")
            nets = [] if reader.peek()[1] == ")" else read_expression(reader, module)
            reader.take(")")
            pins.append((pin, nets))
            if reader.peek()[1] == ",":
                reader.take(",")
                continue
            break
    reader.take(")")
    reader.take(";")
    module.instances.append((cell, name, pins))


def read_netlist(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise NetlistError(str(error))
    reader = Reader(text)
    modules = []
    while reader.peek()[0] is not None:
        kind, value, line = reader.take()
        if value != "module":
            raise NetlistError(f"line {line}: 'module' expected, {value!r} found")
        module = Module(reader.identifier())
        reader.skip_statement()
        while True:
            kind, value, line = reader.peek()
            if value is None:
                raise NetlistError(f"module {module.name} has no endmodule")
            if value == "endmodule":
                reader.take()
                break
            if value in ("input", "output", "inout", "wire"):
                reader.take()
                span = read_range(reader) if reader.peek()[1] == "[" else None
                while True:
                    net = reader.identifier()
                    module.ranges[net] = span
                    if value == "output":
                        module.outputs.update(bits(net, span))
                    if reader.take()[1] == ";":
                        break
            elif value == "assign":
                reader.take()
                left = read_expression(reader, module)
                reader.take("=")
                right = read_expression(reader, module)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"line {line}: assign of {len(right)} bits to {len(left)}")
                module.aliases.extend(zip(left, right))
            elif kind in ("name", "escaped"):
                read_instance(reader, module, reader.identifier())
            else:
                raise NetlistError(f"line {line}: unexpected {value!r} in module {module.name}")
        modules.append(module)
    if not modules:
        raise NetlistError("no module found")
    if len(modules) > 1:
        raise NetlistError(f"{len(modules)} modules found; only a flat netlist is read")
    return modules[0]


# ------------------------------------------------------------------------------
# Counting
# ------------------------------------------------------------------------------

def matches(cell, patterns):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


def count(module, flops, inverters, buffers, macros):
    # Assigns join nets, so a port that copies a net is seen on that net.
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in module.aliases:
        if left is not None and right is not None:
            parent[root(left)] = root(right)

    pins_on = defaultdict(list)
    for cell, name, pins in module.instances:
        for pin, nets in pins:
            for net in nets:
                if net is not None:
                    pins_on[root(net)].append((cell, name, pin))
    ports_on = defaultdict(list)
    for port in module.outputs:
        ports_on[root(port)].append(port)

    inverted_nets = set()
    flop_count = 0
    for cell, name, pins in module.instances:
        if matches(cell, flops):
            flop_count += 1
            for pin, nets in pins:
                if pin == "QN":
                    inverted_nets.update(root(net) for net in nets if net is not None)
    if not flop_count:
        raise NetlistError(f"no flop of {', '.join(flops)} found")

    found = []
    for cell, name, pins in module.instances:
        if not matches(cell, inverters):
            continue
        connections = dict(pins)
        if set(connections) != {"A", "Y"} or len(connections["A"]) != 1 or len(connections["Y"]) != 1:
            raise NetlistError(f"inverter {name} ({cell}) has pins {sorted(connections)}, not A and Y")
        if root(connections["A"][0]) not in inverted_nets:
            continue
        output = root(connections["Y"][0])
        loads = defaultdict(int)
        for load_cell, load_name, load_pin in pins_on[output]:
            if load_name == name:
                continue
            if matches(load_cell, flops) and load_pin in ("D", "SI"):
                loads["flop D/SI"] += 1
            elif matches(load_cell, macros):
                loads["SRAM pin"] += 1
            elif matches(load_cell, buffers):
                loads["buffer"] += 1
            else:
                loads["logic"] += 1
        if ports_on[output]:
            loads["output port"] += len(ports_on[output])
        found.append((name, cell, dict(loads)))
    all_inverters = sum(1 for cell, name, pins in module.instances if matches(cell, inverters))
    return flop_count, all_inverters, found


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

KINDS = ("flop D/SI", "logic", "SRAM pin", "output port", "buffer")


def report(path, cells, flop_count, all_inverters, found):
    print(f"polarity_inverters: {path}")
    print(f"  {'cells':<36}{cells:>8}")
    print(f"  {'flops with an inverted output':<36}{flop_count:>8}")
    print(f"  {'inverters':<36}{all_inverters:>8}")
    print(f"  {'inverters behind such a flop':<36}{len(found):>8}")
    print()
    print(f"  {'load':<16}{'inverters':>10}{'only':>8}{'pins':>9}")
    for kind in KINDS:
        driving = [loads for name, cell, loads in found if kind in loads]
        only = sum(1 for loads in driving if set(loads) == {kind})
        pins = sum(loads[kind] for loads in driving)
        print(f"  {kind:<16}{len(driving):>10}{only:>8}{pins:>9}")
    unloaded = sum(1 for name, cell, loads in found if not loads)
    print(f"  {'nothing':<16}{unloaded:>10}{unloaded:>8}{0:>9}")


def main():
    parser = argparse.ArgumentParser(description="Counts the inverters whose input is the inverted output of a flop.")
    parser.add_argument("netlist")
    parser.add_argument("--max", type=int, help="fail if more inverters than this are found")
    parser.add_argument("--flop", action="append", help="flop cells with an inverted output QN")
    parser.add_argument("--inverter", action="append", help="inverter cells, pins A and Y")
    parser.add_argument("--buffer", action="append", help="buffer cells, counted apart from logic")
    parser.add_argument("--macro", action="append", help="SRAM macro cells")
    parser.add_argument("--list", help="write the inverters found, one a line, to this file")
    arguments = parser.parse_args()
    flops = arguments.flop or ["DFFHQN*", "SDFH*"]
    inverters = arguments.inverter or ["INVx*"]
    buffers = arguments.buffer or ["BUFx*", "HB*"]
    macros = arguments.macro or ["fakeram*", "fakeregfile*"]

    try:
        module = read_netlist(arguments.netlist)
        flop_count, all_inverters, found = count(module, flops, inverters, buffers, macros)
    except (NetlistError, ValueError, RecursionError) as error:
        print(f"polarity_inverters: ERROR, {arguments.netlist}: {error}")
        return 2

    report(arguments.netlist, len(module.instances), flop_count, all_inverters, found)
    if arguments.list:
        with open(arguments.list, "w") as file:
            for name, cell, loads in sorted(found):
                kinds = ",".join(kind.replace(" ", "_") for kind in KINDS if kind in loads) or "nothing"
                file.write(f"{name}\t{cell}\t{kinds}\n")

    if arguments.max is not None and len(found) > arguments.max:
        print(f"polarity_inverters: FAIL, {len(found)} inverters behind flops, over the bar of {arguments.max}")
        return 1
    bar = f", bar {arguments.max}" if arguments.max is not None else ""
    print(f"polarity_inverters: PASS, {len(found)} inverters behind flops{bar}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
