#!/usr/bin/env python3
"""Logic cones that differ between two synthesized netlists of the top, as a patch for the routed
database.

Usage: cone_patch.py OLD.v NEW.v LIBERTY... --prefix eco2 --out PATCH.tcl [--ignore PATTERN]...

Every register D pin, macro input and output port is an end point, named by its register (the
synthesized name up to the '$'), macro pin or port. Each end point's cone, back to register
outputs, macro outputs and input ports, is simulated on random register states in both netlists.
Where the values differ, or the end point is new, the new netlist's cone is taken whole: its cells,
its inner nets, the outside nets that it reads and the end points that it drives. The routed
database then gets those cells and new registers, and its old cones lose their loads.
"""
import argparse
import fnmatch
import gzip
import random
import re
import sys

WORDS = 8192


def read_liberty(paths):
    """Output functions and pin directions of every combinational cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"(?<!\w)pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                start = pin.end()
                chunk = body[start:start + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("pin (")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(expression):
    if expression.strip() in ("0", "1"):
        return compile(f"{expression.strip()} * MASK", expression, "eval")
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(python, expression, "eval")


def split_top(text):
    """Ports and instances of the single module."""
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, expr in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = expand(expr.strip())
        instances.append((master, name.lstrip("\\"), pins))
    return ports, instances


def expand(expr):
    """Bits of a connection, most significant first."""
    if expr.startswith("{"):
        bits = []
        for part in split_concat(expr[1:-1]):
            bits.extend(expand(part.strip()))
        return bits
    constant = re.fullmatch(r"(\d+)'([hbd])([0-9a-fA-FxzXZ]+)", expr)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3), {"h": 16, "b": 2, "d": 10}[constant.group(2)])
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    return [expr.lstrip("\\").strip()] if expr else []


def split_concat(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def tcl_word(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    if re.search(r"[{}\\\s]", value):
        sys.exit(f"cone_patch: cannot quote {value!r} for Tcl")
    return "{" + value + "}"


def tcl_dict(name, entries):
    lines = [f"  {tcl_word(key)} {tcl_word(value)}" for key, value in sorted(entries.items())]
    return f"set {name} [dict create \\\n" + " \\\n".join(lines) + "]\n"


def pin_list(pins):
    return [item for pin, net in sorted(pins.items()) for item in (pin, net)]


def register_key(name):
    return name.split("$")[0]


class Netlist:
    def __init__(self, path, library):
        ports, instances = split_top(open(path).read())
        self.ports = ports
        self.cells = {}      # name -> (master, {pin: net}) for combinational cells
        self.registers = {}  # key -> (name, master, {pin: net})
        self.macros = {}     # name -> (master, {pin[bit]: net})
        self.driver = {}     # net -> ("cell", name, pin) | ("leaf", key)
        self.endpoints = {}  # key -> net
        self.inputs = {}     # cell -> nets of its input pins
        for port, kind in ports.items():
            if kind == "input":
                self.driver[port] = ("leaf", "port:" + port)
            else:
                self.endpoints["port:" + port] = port
        for master, name, pins in instances:
            info = library.get(master)
            if info is None:
                bits = {}
                for pin, nets in pins.items():
                    width = len(nets)
                    for index, net in enumerate(nets):
                        bits[f"{pin}[{width - 1 - index}]" if width > 1 else pin] = net
                self.macros[name] = (master, bits)
                continue
            flat = {pin: nets[0] for pin, nets in pins.items() if nets}
            if info["sequential"]:
                key = register_key(name)
                if key in self.registers:
                    sys.exit(f"cone_patch: two registers named {key} in {path}")
                self.registers[key] = (name, master, flat)
                for pin, net in flat.items():
                    direction = info["pins"].get(pin, (None, None))[0]
                    if direction == "output":
                        self.driver[net] = ("leaf", f"reg:{key}:{pin}")
                    elif pin not in ("CLK", "CK"):
                        self.endpoints[f"reg:{key}:{pin}"] = net
            else:
                self.cells[name] = (master, flat)
                self.inputs[name] = [net for pin, net in flat.items() if info["pins"].get(pin, (None,))[0] == "input"]
                for pin, net in flat.items():
                    if info["pins"].get(pin, (None, None))[0] == "output":
                        self.driver[net] = ("cell", name, pin)
        for name, (master, bits) in self.macros.items():
            for pin, net in bits.items():
                if net in self.driver or net.startswith("1'b"):
                    continue
                # a macro pin is an output when no cell or port drives its net
                self.driver[net] = ("leaf", f"macro:{name}:{pin}")
        for name, (master, bits) in self.macros.items():
            for pin, net in bits.items():
                source = self.driver.get(net)
                if source and not (source[0] == "leaf" and source[1] == f"macro:{name}:{pin}"):
                    self.endpoints[f"macro:{name}:{pin}"] = net

    def reads(self, net, registers):
        """Whether a net's cone reads one of the given registers."""
        memo = self.__dict__.setdefault("_reads", {})
        stack = [(net, False)]
        while stack:
            top, ready = stack.pop()
            if top in memo:
                continue
            if top.startswith("1'b"):
                memo[top] = False
                continue
            source = self.driver.get(top)
            if source is None or source[0] == "leaf":
                memo[top] = bool(source) and source[1].startswith("reg:") and source[1].split(":")[1] in registers
                continue
            inputs = self.inputs[source[1]]
            if not ready:
                stack.append((top, True))
                stack.extend((n, False) for n in inputs if n not in memo)
                continue
            memo[top] = any(memo[n] for n in inputs)
        return memo[net]

    def copy_cone(self, net, cells, outside, existing, value, registers):
        """Cells of a net's cone down to leaves and to functions that the old netlist has; returns
        the name by which the patch reaches the net."""
        source = self.driver.get(net)
        if net.startswith("1'b"):
            return net
        if source[0] == "leaf":
            outside[net] = source[1]
            return net
        if not self.reads(net, registers) and value(net) in existing:
            outside[net] = "old:" + existing[value(net)]
            return net
        if source[1] in cells:
            return net
        cells.add(source[1])
        for input_net in self.inputs[source[1]]:
            self.copy_cone(input_net, cells, outside, existing, value, registers)
        return net


def simulate(netlist, library, leaves, functions):
    """Values of every net, from random leaf values shared by both netlists."""
    values = {"1'b0": 0, "1'b1": (1 << WORDS) - 1}
    mask = (1 << WORDS) - 1

    def value(net):
        if net in values:
            return values[net]
        stack = [(net, False)]
        while stack:
            top, ready = stack.pop()
            if top in values:
                continue
            source = netlist.driver[top]
            if source[0] == "leaf":
                values[top] = leaf_value(source[1])
                continue
            master, pins = netlist.cells[source[1]]
            inputs = {pin: net for pin, net in pins.items()
                      if library[master]["pins"].get(pin, (None,))[0] == "input"}
            if not ready:
                stack.append((top, True))
                stack.extend((n, False) for n in inputs.values() if n not in values)
                continue
            expression = library[master]["pins"][source[2]][1]
            if expression not in functions:
                functions[expression] = compile_function(expression)
            environment = {pin: values[n] for pin, n in inputs.items()}
            values[top] = eval(functions[expression], {"MASK": mask}, environment) & mask
        return values[net]

    def leaf_value(key):
        # a register's output reads its state, inverted on QN
        if key.startswith("reg:"):
            _, register, pin = key.split(":")
            state = leaves.setdefault("state:" + register, random.getrandbits(WORDS))
            return (~state & mask) if pin.startswith("QN") else state
        return leaves.setdefault(key, random.getrandbits(WORDS))

    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--ignore", action="append", default=[],
                        help="end points that differ for a reason outside the change, such as scan stitching")
    arguments = parser.parse_args()
    random.seed(1)
    library = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    leaves = {}
    functions = {}
    old_value = simulate(old, library, leaves, functions)
    new_value = simulate(new, library, leaves, functions)

    new_registers = set(new.registers) - set(old.registers)
    gone_registers = sorted(set(old.registers) - set(new.registers))
    if gone_registers:
        sys.exit(f"cone_patch: registers of the old netlist are gone: {gone_registers}")

    changed = []
    for key, net in sorted(new.endpoints.items()):
        if key.startswith("reg:") and not key.endswith((":D", ":ENA")):
            continue
        if any(fnmatch.fnmatchcase(key, pattern) for pattern in arguments.ignore):
            continue
        if key not in old.endpoints or new.reads(net, new_registers) or old_value(old.endpoints[key]) != new_value(net):
            changed.append(key)

    # functions that the old netlist already has, by signature, for nets that read no new register
    existing = {}
    for net, source in sorted(old.driver.items()):
        if source[0] == "cell" and old.cells[source[1]][0].startswith(("BUF", "HB")):
            continue
        existing.setdefault(old_value(net), net)

    cells = set()
    outside = {}
    endpoint_nets = {}
    for key in changed:
        endpoint_nets[key] = new.copy_cone(new.endpoints[key], cells, outside, existing, new_value, new_registers)
    constants = sorted(net for net in list(outside) + list(endpoint_nets.values()) if net.startswith("1'b"))
    if constants:
        sys.exit(f"cone_patch: the patch reads constants {constants}, which it cannot place")
    with open(arguments.out, "w") as handle:
        handle.write(f"# generated by eco/cone_patch.py from {arguments.old} and {arguments.new}\n")
        handle.write(tcl_dict("eco_endpoints", endpoint_nets))
        handle.write(tcl_dict("eco_outside", outside))
        handle.write(tcl_dict("eco_registers", {key: [new.registers[key][0], new.registers[key][1], pin_list(new.registers[key][2])]
                                                for key in sorted(new_registers)}))
        handle.write(tcl_dict("eco_cells", {name: [new.cells[name][0], pin_list(new.cells[name][1])] for name in sorted(cells)}))
    print(f"{arguments.prefix}: {len(changed)} end points changed, {len(new_registers)} new registers, "
          f"{len(cells)} cells in their cones, {len(outside)} outside nets")
    for key in changed:
        print(f"{arguments.prefix}: changed {key}")


if __name__ == "__main__":
    main()
