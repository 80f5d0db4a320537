#!/usr/bin/env python3
"""Tables of the partition by unit and of the correlator's registers by stage.

usage: hierarchy_table.py UNITS_LOG FLAT_NETLIST

UNITS_LOG is the log of a synthesis with the units kept apart (make units-cluster), whose
report gives each module's own cells and submodules. FLAT_NETLIST is the flat netlist of the
same sources, whose register names give the registers of each correlator stage. Both tables are
written as reStructuredText to standard output. A line of the report that is not understood
stops the script.
"""
import re
import sys
from collections import OrderedDict, defaultdict

# units of the table, by instance path below trk_cluster, with the module each one holds
UNITS = [
    ("u_engine", "engine, with register file, MAC, load/store, fetch, decode and host access"),
    ("u_correlator", "correlator control and row SRAM access"),
    ("u_correlator.u_pipe", "update pipeline U0 to U4, write-back and record builder"),
    ("u_correlator.u_record_queue", "record queue, 16 words"),
    ("u_correlator.u_update_queue", "update queue, 4 entries"),
    ("u_correlator.u_epoch_queue", "epoch queue, 2 entries"),
    ("u_host", "host port target and control registers"),
    ("u_band_input", "band-word input and bank fill"),
    ("u_meas_port", "measurement port"),
]

# correlator registers by stage, from their names in the flat netlist (first match counts)
STAGES = [
    ("U0 registers (job and phases)", r"u_pipe\.(u0_|run_channel|run_bank|gap_next)"),
    ("U1 registers and chip state", r"u_pipe\.(u1_|(chip_index|to_end|to_wrap|window|g1|g2)\b)"),
    ("U2 registers", r"u_pipe\.u2_"),
    ("epoch record", r"u_pipe\.epoch_record"),
    ("U3 registers", r"u_pipe\.u3_"),
    ("U4 registers and accumulators", r"u_pipe\.(u4_|acc_)"),
    ("write-back register", r"u_pipe\.wb_"),
    ("record builder", r"u_pipe\.(builder_|dump_pending|epoch_pending)"),
    ("prefetch register", r"u_correlator\.prefetch_"),
    ("record queue", r"u_record_queue\."),
    ("update queue", r"u_update_queue\."),
    ("epoch queue", r"u_epoch_queue\."),
    ("walk, host access and other control", r"u_correlator\."),
]


def parse_units(path):
    """Own cells, flops, area and submodule instances of each module in the report."""
    modules = OrderedDict()
    current = None
    in_submodules = False
    for line in open(path):
        text = line.rstrip("\n")
        head = re.match(r"^=== (.+) ===$", text)
        if head:
            current = head.group(1)
            if current == "design hierarchy":
                break
            modules[current] = {"cells": None, "area": 0.0, "flops": 0, "gates": 0, "subs": []}
            in_submodules = False
            continue
        if current is None:
            continue
        fields = text.split()
        if not fields:
            continue
        entry = modules[current]
        if re.match(r"^\d+\s+[\d.]+\s+cells$", text.strip()):
            entry["cells"] = int(fields[0])
            entry["area"] = float(fields[1])
        elif re.match(r"^\d+\s+[\d.]+\s+\S+$", text.strip()) and entry["cells"] is not None and not in_submodules:
            count, cell = int(fields[0]), fields[2]
            if cell.startswith("DFF") or cell.startswith("SDF"):
                entry["flops"] += count
            if cell.startswith("ICG"):
                entry["gates"] += count
        elif re.match(r"^\d+\s+-\s+submodules$", text.strip()):
            in_submodules = True
        elif in_submodules and re.match(r"^\d+\s+-\s+\S+$", text.strip()):
            entry["subs"].append((int(fields[0]), fields[2]))
        elif re.match(r"^\d+\s+-\s+(ports|port bits)$", text.strip()):
            pass
        elif text.strip().startswith("Chip area for module") or text.strip().startswith("of which used"):
            in_submodules = False
        else:
            sys.exit(f"hierarchy_table: line not understood in {path}: {text!r}")
    for name, entry in modules.items():
        if entry["cells"] is None:
            sys.exit(f"hierarchy_table: no cell count for module {name}")
    return modules


def totals(modules, name, memo):
    """Cells, flops, gates and area of a module with everything below it."""
    if name in memo:
        return memo[name]
    entry = modules[name]
    cells, flops, gates, area = entry["cells"], entry["flops"], entry["gates"], entry["area"]
    for count, sub in entry["subs"]:
        sub_cells, sub_flops, sub_gates, sub_area = totals(modules, sub, memo)
        cells += count * sub_cells
        flops += count * sub_flops
        gates += count * sub_gates
        area += count * sub_area
    memo[name] = (cells, flops, gates, area)
    return memo[name]


def instance_modules(path):
    """Module of each instance of trk_cluster, trk_correlator and trk_engine, from the RTL."""
    found = {}
    for module, source in (("trk_cluster", "rtl/cluster/trk_cluster.sv"),
                           ("trk_correlator", "rtl/cluster/trk_correlator.sv")):
        text = open(source).read()
        for kind, inst in re.findall(r"^\s*(trk_\w+)\s*(?:#\s*\([^;]*?\))?\s*(u_\w+)\s*\(", text, re.M | re.S):
            found[(module, inst)] = kind
    return found


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    out.append(rule)
    return "\n".join(out)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    modules = parse_units(sys.argv[1])
    kinds = instance_modules(sys.argv[1])
    memo = {}
    pick = lambda parent, inst: next(m for m in modules if m == kinds[(parent, inst)] or
                                     m.startswith(kinds[(parent, inst)] + "$"))
    rows = []
    for path, what in UNITS:
        parts = path.split(".")
        if len(parts) == 1:
            module = pick("trk_cluster", parts[0])
            cells, flops, gates, area = totals(modules, module, memo)
            if module == "trk_correlator":
                entry = modules[module]
                cells, flops, gates, area = entry["cells"], entry["flops"], entry["gates"], entry["area"]
        else:
            module = pick("trk_correlator", parts[1])
            cells, flops, gates, area = totals(modules, module, memo)
        rows.append((f"``{path}``", what, f"{cells:,}", f"{flops:,}", gates, f"{area:,.1f}"))
    top = totals(modules, "trk_cluster", memo)
    own = modules["trk_cluster"]
    rows.append(("``trk_cluster``", "port registers, SRAM banks of the sample buffer", f"{own['cells']:,}",
                 f"{own['flops']:,}", own["gates"], f"{own['area']:,.1f}"))
    rows.append(("all", "sum of the units", f"{top[0]:,}", f"{top[1]:,}", top[2], f"{top[3]:,.1f}"))
    print(table(rows, ("Instance", "Unit", "Cells", "Flops", "Clock gates", "Area (um2)")))
    print()

    names = []
    for line in open(sys.argv[2]):
        match = re.match(r"^\s*(DFF\w+|SDF\w+)\s+\\?(\S+)", line)
        if match:
            names.append(match.group(2))
    counts = OrderedDict((stage, 0) for stage, _ in STAGES)
    for name in names:
        if "u_correlator." not in name:
            continue
        for stage, pattern in STAGES:
            if re.search(pattern, name):
                counts[stage] += 1
                break
    rows = [(stage, f"{count:,}") for stage, count in counts.items()]
    rows.append(("correlator in all", f"{sum(counts.values()):,}"))
    print(table(rows, ("Correlator part", "Flops")))


if __name__ == "__main__":
    main()
