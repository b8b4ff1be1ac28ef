#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py                    changed register cones of a functional ECO
# ==============================================================================
"""Compare the synthesized netlists before and after an RTL patch.

Every net gets a key: its values over 1,024 random patterns of the register,
macro and port outputs, which carry the same names in both netlists (half of
the patterns uniform, a quarter mostly 0 and a quarter mostly 1). The cones of
the registers that the plan names are rebuilt from the new netlist. A net of
such a cone whose key, and whose support (the outputs that its cone starts
from), an old net shares is taken from the old netlist; the gates of the rest
are new. Old gates that then drive nothing are swept. Endpoints (register,
clock gate and macro inputs, output ports) whose keys differ are listed; the
equivalence check of the final netlist proves the result.

The patch is written as a Tcl list for the layout script, and a summary of
counts as text.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\),?\s*$")
PRESENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(.+);$")
FUNCTION = re.compile(r"^([A-Za-z0-9]+?)(x\d+|xp\d+|x\d+p\d+)?_ASAP7_75t_[A-Z]+$")


def read_directions(lef_paths):
    outputs = defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                if words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.pins = {}
        self.inputs = []
        self.output_ports = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = outputs
        name = None
        for line in open(path):
            if name is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    name = match.group(2)
                    name = name[1:] if name.startswith("\\") else name
                    self.cells[name] = match.group(1)
                    self.pins[name] = {}
                    continue
                match = PORT.match(line)
                if match:
                    for net in self.expand(match.group(2), match.group(3), match.group(4), match.group(5)):
                        (self.inputs if match.group(1) == "input" else self.output_ports).append(net)
                continue
            if line.strip() == ");":
                name = None
                continue
            match = CONNECTION.match(line)
            if not match:
                sys.exit(f"eco_cones: unread line in {path}: {line.rstrip()}")
            pin, net = match.group(1), match.group(2).strip()
            if not net:
                continue
            if net.startswith("{"):
                items = [item.strip() for item in net.strip("{}").split(",")]
                for bit, item in enumerate(reversed(items)):
                    self.pins[name][f"{pin}[{bit}]"] = self.net_name(item)
            else:
                self.pins[name][pin] = self.net_name(net)
        for name, cell in self.cells.items():
            for pin, net in self.pins[name].items():
                if pin in outputs[cell]:
                    if net in self.driver:
                        sys.exit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for net in self.inputs:
            self.driver[net] = ("", net)

    @staticmethod
    def net_name(text):
        text = text.strip()
        if "'" in text:
            sys.exit(f"eco_cones: constant {text} on a pin")
        return text[1:].rstrip() if text.startswith("\\") else text

    def inputs_of(self, name):
        outputs = self.outputs[self.cells[name]]
        return sorted((p, n) for p, n in self.pins[name].items() if p not in outputs)

    @staticmethod
    def expand(bus, high, low, names):
        for word in names.split(","):
            word = word.strip()
            if not word:
                continue
            if bus:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    yield f"{word}[{bit}]"
            else:
                yield word


def is_state(cell):
    return not FUNCTION.match(cell) or cell.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))


def function(cell):
    return FUNCTION.match(cell).group(1)


WIDTH = 1024
MASK = (1 << WIDTH) - 1
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()])")


def compile_function(text):
    """A Liberty function as a Python expression over the dict v."""
    tokens = TOKEN.findall(text)
    if "".join(tokens) != text.replace(" ", ""):
        sys.exit(f"eco_cones: unread function {text}")
    out = []
    for token in tokens:
        operand = token not in "!*+^)" or token == "("
        if out and operand and (out[-1] not in ("~", "&", "|", "^", "(")):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in "^()":
            out.append(token)
        elif token == "1":
            out.append("MASK")
        elif token == "0":
            out.append("0")
        else:
            out.append(f"v['{token}']")
    return eval("lambda v: (" + " ".join(out) + ") & MASK", {"MASK": MASK})


def read_functions(lib_paths):
    functions = defaultdict(dict)
    for path in lib_paths:
        stream = gzip.open(path, "rt") if path.endswith(".gz") else open(path)
        cell = pin = None
        for line in stream:
            words = line.strip()
            match = re.match(r'^cell\s*\(\s*"?([^")]+)"?\s*\)', words)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'^pin\s*\(\s*"?([^")]+)"?\s*\)', words)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'^function\s*:\s*"(.*)"\s*;', words)
            if match and cell and pin:
                functions[cell][pin] = compile_function(match.group(1))
    return functions


def leaf_value(name):
    seed = int.from_bytes(hashlib.sha1(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    uniform = generator.getrandbits(WIDTH // 2)
    sparse = generator.getrandbits(WIDTH // 4) & generator.getrandbits(WIDTH // 4) & generator.getrandbits(WIDTH // 4)
    dense = generator.getrandbits(WIDTH // 4) | generator.getrandbits(WIDTH // 4) | generator.getrandbits(WIDTH // 4)
    return uniform | (sparse << (WIDTH // 2)) | (dense << (3 * WIDTH // 4))


class Keys:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}
        self.supports = {}

    def of(self, net):
        stack = [net]
        open_nets = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                open_nets.discard(current)
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = 0
                stack.pop()
                continue
            name, pin = driver
            cell = self.netlist.cells.get(name)
            if name == "" or is_state(cell):
                self.memo[current] = leaf_value(f"{name}/{pin}")
                stack.pop()
                continue
            inputs = self.netlist.inputs_of(name)
            pending = [n for _, n in inputs if n not in self.memo]
            if pending:
                if current in open_nets:
                    sys.exit(f"eco_cones: combinational loop through {name}")
                open_nets.add(current)
                stack.extend(pending)
                continue
            if pin not in self.functions.get(cell, {}):
                sys.exit(f"eco_cones: no function for {cell}/{pin}")
            self.memo[current] = self.functions[cell][pin]({p: self.memo[n] for p, n in inputs})
            stack.pop()
            open_nets.discard(current)
        return self.memo[net]

    def support(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.supports[current] = frozenset()
                stack.pop()
                continue
            name, pin = driver
            if name == "" or is_state(self.netlist.cells[name]):
                self.supports[current] = frozenset([f"{name}/{pin}"])
                stack.pop()
                continue
            inputs = [n for _, n in self.netlist.inputs_of(name)]
            pending = [n for n in inputs if n not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            self.supports[current] = frozenset().union(*(self.supports[n] for n in inputs))
            stack.pop()
        return self.supports[net]


def endpoints(netlist):
    for name, cell in netlist.cells.items():
        if is_state(cell):
            for pin, net in netlist.pins[name].items():
                if pin not in netlist.outputs[cell]:
                    yield (name, pin), net
    for port in netlist.output_ports:
        yield ("", port), port


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--patch", help="Tcl list of the new gates and their connections")
    parser.add_argument("--summary", help="counts as text")
    parser.add_argument("--expect", help="file of endpoint patterns that may change, one a line")
    parser.add_argument("--present", help="netlist of the layout: only its cells are taken as drivers")
    parser.add_argument("--registers", help="file of register patterns whose cones are replaced, "
                        "in place of every endpoint whose key changed")
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    functions = read_functions(args.lib)
    old_keys, new_keys = Keys(old, functions), Keys(new, functions)

    # Changed endpoints
    old_endpoints = dict(endpoints(old))
    new_endpoints = dict(endpoints(new))
    if set(old_endpoints) != set(new_endpoints):
        added = sorted(set(new_endpoints) - set(old_endpoints))[:5]
        removed = sorted(set(old_endpoints) - set(new_endpoints))[:5]
        sys.exit(f"eco_cones: endpoints differ, added {added} removed {removed}")
    changed = sorted(point for point, net in new_endpoints.items()
                     if new_keys.of(net) != old_keys.of(old_endpoints[point]))
    keys_changed = len(changed)
    key_changed_points = list(changed)
    if args.registers:
        patterns = [line.strip() for line in open(args.registers) if line.strip() and not line.startswith("#")]
        expressions = [re.compile("^" + re.escape(p).replace(r"\*", ".*") + "$") for p in patterns]
        chosen = sorted(point for point in new_endpoints if point[0] and point[1] == "D"
                        and any(e.match(point[0]) for e in expressions))
        unmatched = [p for p, e in zip(patterns, expressions)
                     if not any(e.match(point[0]) for point in chosen)]
        if unmatched:
            sys.exit(f"eco_cones: no register matches {unmatched}")
        changed = chosen

    # Old nets by key, with a gate or register driver to find them in the layout
    old_by_key = defaultdict(list)
    for net in old.driver:
        old_by_key[old_keys.of(net)].append(net)

    present = None
    if args.present:
        present = set()
        for line in open(args.present):
            match = PRESENT.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                name = match.group(2)
                present.add(name[1:] if name.startswith("\\") else name)

    def old_match(net):
        for candidate in old_by_key.get(new_keys.of(net), []):
            driver = old.driver[candidate][0]
            if present is not None and driver and driver not in present:
                continue
            if old_keys.support(candidate) == new_keys.support(net):
                return candidate
        return None

    # New gates: the cone parts whose keys the old netlist lacks
    new_gates = []
    seen = set()
    reused = {}
    stack = [new_endpoints[point] for point in changed]
    alias = {}
    def through_buffers(net):
        """A net behind synthesis buffers that the old netlist lacks is read at
        the buffers' input, and the layout's repair buffers it again."""
        while old_match(net) is None and net in new.driver:
            name, pin = new.driver[net]
            if not name or is_state(new.cells[name]) or function(new.cells[name]) != "BUF":
                break
            net = new.inputs_of(name)[0][1]
        return net

    while stack:
        net = through_buffers(stack.pop())
        match = old_match(net)
        if match is not None:
            reused[net] = match
            continue
        name, pin = new.driver[net]
        if name in seen:
            continue
        seen.add(name)
        new_gates.append(name)
        stack.extend(n for p, n in new.inputs_of(name))

    # Old gates left without a live load once the endpoints take their new nets
    moved = {(name, pin) for name, pin in changed if name}
    live_loads = {}
    for net, loads in old.loads.items():
        live_loads[net] = sum(1 for load in loads if load not in moved)
    for port in old.output_ports:
        if ("", port) not in changed:
            live_loads[port] = live_loads.get(port, 0) + 1
    # nets that the new gates read stay live
    for net in reused.values():
        live_loads[net] = live_loads.get(net, 0) + 1
    dead = []
    work = [net for name, pin in moved for net in [old.pins[name][pin]]]
    dead_set = set()
    while work:
        net = work.pop()
        if live_loads.get(net, 0) > 0 or net not in old.driver:
            continue
        name, pin = old.driver[net]
        if name == "" or is_state(old.cells[name]) or name in dead_set:
            continue
        outputs_live = any(live_loads.get(n, 0) > 0 for p, n in old.pins[name].items()
                           if (name, p) == old.driver.get(n))
        if outputs_live:
            continue
        dead_set.add(name)
        dead.append(name)
        for p, n in old.inputs_of(name):
            live_loads[n] = live_loads.get(n, 0) - 1
            work.append(n)

    unexpected = []
    if args.expect:
        patterns = [line.strip() for line in open(args.expect) if line.strip() and not line.startswith("#")]
        expressions = [re.compile("^" + re.escape(p).replace(r"\*", ".*") + "$") for p in patterns]
        for name, pin in changed:
            text = f"{name}/{pin}" if name else pin
            if not any(e.match(text) for e in expressions):
                unexpected.append(text)

    lines = [
        f"endpoint_keys_changed {keys_changed}",
        f"endpoints_changed {len(changed)}",
        f"registers_changed {len({name for name, _ in changed if name})}",
        f"gates_added {len(new_gates)}",
        f"gates_swept {len(dead)}",
        f"nets_reused {len(set(reused.values()))}",
        f"endpoints_unexpected {len(unexpected)}",
    ]
    lines += [f"added {cell} {count}" for cell, count in
              sorted(Counter(new.cells[g] for g in new_gates).items())]
    lines += [f"swept {cell} {count}" for cell, count in
              sorted(Counter(old.cells[g] for g in dead).items())]
    lines += [f"changed {name}/{pin}" if name else f"changed {pin}" for name, pin in changed]
    lines += [f"unexpected {text}" for text in unexpected]
    lines += [f"key_changed {name}/{pin}" if name else f"key_changed {pin}" for name, pin in key_changed_points]
    text = "\n".join(lines) + "\n"
    if args.summary:
        open(args.summary, "w").write(text)
    print("\n".join(lines[:6]))

    if args.patch:
        with open(args.patch, "w") as out:
            out.write("# generated by scripts/eco_cones.py from the synthesized netlists\n")
            out.write("set eco_gates {\n")
            for name in new_gates:
                connections = []
                for pin, net in sorted(new.pins[name].items()):
                    if pin not in new.outputs[new.cells[name]]:
                        net = through_buffers(net)
                    if net in reused:
                        source = reused[net]
                        driver = old.driver[source]
                        connections.append(f"{{{pin} old {{{driver[0]}}} {driver[1]}}}")
                    else:
                        connections.append(f"{{{pin} new {{{net}}}}}")
                out.write(f"  {{{{{name}}} {new.cells[name]} {{{' '.join(connections)}}}}}\n")
            out.write("}\n")
            out.write("set eco_endpoints {\n")
            for name, pin in changed:
                net = through_buffers(new_endpoints[(name, pin)])
                if net in reused:
                    driver = old.driver[reused[net]]
                    out.write(f"  {{{{{name}}} {pin} old {{{driver[0]}}} {driver[1]}}}\n")
                else:
                    out.write(f"  {{{{{name}}} {pin} new {{{net}}}}}\n")
            out.write("}\n")
            out.write("set eco_swept {\n")
            for name in dead:
                out.write(f"  {{{name}}}\n")
            out.write("}\n")
    if unexpected:
        sys.exit(f"eco_cones: {len(unexpected)} endpoints changed that the plan does not name")


if __name__ == "__main__":
    main()
