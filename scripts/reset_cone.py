#!/usr/bin/env python3
"""Where each reset pin of a level lands in functional mode, after its constants have been folded.

Usage: reset_cone.py NETLIST.json TOP RULES

NETLIST.json is the level's routed netlist, flattened to logic gates with the functional mode's
constants folded in and redundant logic removed (scripts/reset_cone.sh writes it). RULES has one line
for each reset pin: the pin, then every load that it may reach, by prefix. A load is a register's
data pin or a pin of a hardened block or macro. The script prints each load that a reset reaches
and fails on one that its rule does not name, and on a rule whose pin or loads are not found.
"""
import json
import sys

COMBINATIONAL = {"$_NOT_", "$_BUF_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
                 "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_",
                 "$_OAI4_"}


def plain_name(name):
    """A flattened cell's name from its instance path, without Yosys's escapes."""
    return name.replace("$flatten", "").replace("\\", "")


def fail(text):
    print(f"reset_cone: FAIL {text}")
    sys.exit(1)


def main():
    netlist_file, top, rules_file = sys.argv[1:4]
    design = json.load(open(netlist_file))
    module = design["modules"].get(top)
    if module is None:
        fail(f"no module {top} in {netlist_file}")

    # loads of each bit
    loads = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin, "input") != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    loads.setdefault(bit, []).append((name, cell, pin))

    # Registers are renamed as they are rebuilt, so they go by the state net of their cell.
    net_names = {}
    for net, entry in module["netnames"].items():
        if not entry.get("hide_name"):
            for bit in entry["bits"]:
                if isinstance(bit, int):
                    net_names.setdefault(bit, []).append(plain_name(net))

    def label(name, cell):
        if not name.startswith("$"):
            return plain_name(name)
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    # the state nets of the kit's flop models and of the clock-gate model
                    for suffix in (".IQN", ".enable_latched"):
                        states = [net for net in net_names.get(bit, []) if net.endswith(suffix)]
                        if states:
                            return min(states)[:-len(suffix)]
        return plain_name(name)

    rules = []
    for line in open(rules_file):
        words = line.split("#")[0].split()
        if words:
            rules.append((words[0], words[1:]))
    if not rules:
        fail(f"no rules in {rules_file}")

    misses = 0
    for port, allowed in rules:
        if port not in module["ports"]:
            fail(f"{top} has no port {port}")
        start = [bit for bit in module["ports"][port]["bits"] if isinstance(bit, int)]
        seen = set(start)
        queue = list(start)
        reached = set()
        while queue:
            bit = queue.pop()
            for name, cell, pin in loads.get(bit, []):
                if cell["type"] in COMBINATIONAL:
                    for output, bits in cell["connections"].items():
                        if cell["port_directions"].get(output) == "output":
                            for out_bit in bits:
                                if isinstance(out_bit, int) and out_bit not in seen:
                                    seen.add(out_bit)
                                    queue.append(out_bit)
                else:
                    reached.add(f"{label(name, cell)}/{pin}")
        used = set()
        for load in sorted(reached):
            match = [prefix for prefix in allowed if load.startswith(prefix)]
            used.update(match)
            verdict = "expected" if match else "MISS"
            misses += not match
            print(f"reset_cone: {top} {port} reaches {load} {verdict}")
        for prefix in allowed:
            if prefix not in used:
                print(f"reset_cone: {top} {port} MISS reaches nothing under {prefix}")
                misses += 1
    print(f"reset_cone: {top} {len(rules)} reset pins, {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
