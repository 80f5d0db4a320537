#!/usr/bin/env python3
# Port budget tables for the budget document, from flat timing: python3 scripts/budget_table.py [FLAT_DIR]
import os
import re
import sys

FLAT = sys.argv[1] if len(sys.argv) > 1 else "build/checks/flat"
INSTANCES = ["u_cluster0", "u_cluster1", "u_cluster2", "u_cluster3"]
ORIENTATIONS = {"u_cluster0": "R0", "u_cluster1": "MX", "u_cluster2": "MY", "u_cluster3": "R180"}
CORNERS = [("slow", "SS"), ("fast", "FF")]
OUTSIDE_BUDGET = 600.0
INSIDE_BUDGET = 476.0
SKEW_LIMIT = 55.6

GROUPS = [
    ("reset in", ["core_rst_n"]),
    ("band words in", ["bw_valid", "bw_band", "bw_row", "bw_data"]),
    ("credit out", ["bw_credit"]),
    ("epoch in", ["epoch_valid", "epoch_sample"]),
    ("measurement out", ["meas_valid", "meas_last", "meas_data"]),
    ("measurement ready in", ["meas_ready"]),
    ("host request in", ["host_req", "host_write", "host_addr", "host_wdata"]),
    ("host answer out", ["host_ack", "host_error", "host_rdata"]),
    ("interrupt out", ["irq"]),
]
UNTIMED = {"bw_replay": "no load inside", "cluster_id": "tied at the top", "scan_en": "held in func mode",
           "scan_in": "held in func mode", "scan_out": "held in func mode"}


def fail(text):
    sys.exit(f"budget_table: FAIL {text}")


def report_lines(corner, report):
    for line in open(os.path.join(FLAT, f"{corner}.{report}.rpt")):
        fields = line.split()
        if fields and not line.startswith(("#", "port ")):
            yield line, fields


def read_ports(corner):
    rows = {}
    for line, fields in report_lines(corner, "ports"):
        bit, instance = fields[0], fields[1]
        base = re.sub(r"\[\d+\]$", "", bit)
        if "not timed" in line:
            if base not in UNTIMED or UNTIMED[base] not in line:
                fail(f"{corner}: {base} of {instance} is untimed for another reason: {line.strip()}")
            rows[base, instance] = None
            continue
        if fields[-1] != "pass":
            fail(f"{corner}: {bit} of {instance} reads {fields[-1]}")
        if fields[5] != f"{OUTSIDE_BUDGET:.0f}/{INSIDE_BUDGET:.0f}":
            fail(f"{corner}: {bit} of {instance} is judged against {fields[5]}")
        outside, inside = float(fields[3]), float(fields[4])
        setup, hold = float(fields[6]), float(fields[7])
        rows[base, instance] = dict(bit=bit, outside=outside, inside=inside, setup=setup, hold=hold)
    return rows


def read_skew(corner):
    worst = {}
    for line, fields in report_lines(corner, "port_skew"):
        if len(fields) < 4:
            continue
        if "MISS" in line:
            fail(f"{corner}: port skew miss: {line.strip()}")
        port, instance, side, skew = fields[0], fields[1], fields[2], float(fields[3])
        if skew > worst.get((instance, side), (-1.0, ""))[0]:
            worst[instance, side] = (skew, port)
    return worst


def closing_lines(corner):
    lines = [line.strip() for line in open(os.path.join(FLAT, f"{corner}.log")) if line.startswith("flat_timing:")]
    if f"flat_timing: {corner} 0 misses" not in lines:
        fail(f"{corner}: flat timing did not end with 0 misses")
    return [line for line in lines if re.search(r" (setup|hold) WNS | partition ports | port register skew ", line)]


def table(title, header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]

    def line(cells):
        return "   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    rule = "   " + "  ".join("=" * width for width in widths)
    return [f".. table:: {title}", ""] + [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def signed(value):
    return f"{value:+.0f}"


def group_cells(rows, ports, instance, keys, pick, form):
    values = [rows[port, instance] for port in ports if rows.get((port, instance))]
    if not values:
        fail(f"no timed port of {ports} in {instance}")
    return " / ".join(form(pick(value[key] for value in values)) for key in keys)


def where(item, key):
    (_, instance), value = item
    form = "{:+.1f}" if key in ("setup", "hold") else "{:.1f}"
    return f"{form.format(value[key])} (``{value['bit']}``, {instance})"


def main():
    out = table("Port groups", ["Group", "Ports"],
                [[name, ", ".join(f"``{port}``" for port in ports)] for name, ports in GROUPS])
    worst = []
    grouped = {port for _, ports in GROUPS for port in ports}
    header = ["Group"] + [f"{instance} ({ORIENTATIONS[instance]})" for instance in INSTANCES]
    for corner, process in CORNERS:
        rows = read_ports(corner)
        for base, instance in rows:
            if base not in grouped and base not in UNTIMED:
                fail(f"{corner}: port {base} belongs to no group")
            if instance not in INSTANCES:
                fail(f"{corner}: unknown instance {instance}")
        if len(rows) != len(grouped | set(UNTIMED)) * len(INSTANCES):
            fail(f"{corner}: {len(rows)} rows, not one a port and placement")

        body = [[name] + [group_cells(rows, ports, instance, ("outside", "inside"), max, lambda v: f"{v:.0f}")
                          for instance in INSTANCES] for name, ports in GROUPS]
        out += table(f"Shares at {process}, largest outside / largest inside (ps)", header, body)
        body = [[name] + [group_cells(rows, ports, instance, ("setup", "hold"), min, signed)
                          for instance in INSTANCES] for name, ports in GROUPS]
        out += table(f"Flat slack at {process}, smallest setup / smallest hold (ps)", header, body)

        timed = [(key, value) for key, value in rows.items() if value]
        worst.append([where(max(timed, key=lambda item: item[1]["outside"]), "outside"),
                      where(max(timed, key=lambda item: item[1]["inside"]), "inside"),
                      where(min(timed, key=lambda item: item[1]["setup"]), "setup"),
                      where(min(timed, key=lambda item: item[1]["hold"]), "hold")])

    names = ["largest outside share", "largest inside share", "least setup slack", "least hold slack"]
    body = [[name] + [column[index] for column in worst] for index, name in enumerate(names)]
    out += table("Worst rows (ps)", ["Row"] + [process for _, process in CORNERS], body)

    skews = {corner: read_skew(corner) for corner, _ in CORNERS}
    body = []
    for instance in INSTANCES:
        cells = [f"{instance} ({ORIENTATIONS[instance]})"]
        for corner, _ in CORNERS:
            for side in ("top", "partition"):
                skew, port = skews[corner][instance, side]
                cells.append(f"{skew:.1f} (``{port}``)")
        body.append(cells)
    skew_header = ["Placement"] + [f"{side} at {process}" for _, process in CORNERS for side in ("top", "partition")]
    out += table(f"Port register skew, largest distance from the mean clock arrival (ps, limit {SKEW_LIMIT})",
                 skew_header, body)

    out.append("The closing lines of the two sessions::")
    out.append("")
    for corner, _ in CORNERS:
        out += [f"  {line}" for line in closing_lines(corner)]
    print("\n".join(out))


if __name__ == "__main__":
    main()
