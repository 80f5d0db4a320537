#!/usr/bin/env python3
"""Before-and-after table of a level changed by an ECO, as reStructuredText.

Usage: eco_compare.py [--names BEFORE AFTER] BEFORE_BUILD AFTER_BUILD [BEFORE_REPORT AFTER_REPORT]

Each build folder holds signoff/trk_top/report.json and checks/flat/{slow,fast}.log, as the release
build and the ECO's view folder do. Exits 1 on a missing figure or line.
"""
import json
import os
import re
import sys

ROWS = [
    ("cells placed", "placed_cells", "{:,.0f}"),
    ("cell area (um2)", "cell_area_um2", "{:,.1f}"),
    ("wire length (um)", "wire_length_um", "{:,.0f}"),
    ("vias", "vias", "{:,.0f}"),
]
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        ROWS.append((f"setup, {mode}, {corner} (ps)", f"setup_slack_{mode}_{corner}_ns", "ps"))
        ROWS.append((f"hold, {mode}, {corner} (ps)", f"hold_slack_{mode}_{corner}_ns", "ps"))
ROWS += [
    ("power on the workload (mW)", "power_mw", "{:.2f}"),
    ("leakage (mW)", "leakage_power_mw", "{:.3f}"),
    ("IR drop, worst rail (%)", "ir_drop_pct", "{:.2f}"),
    ("DRC markers judged", "drc_violations", "{:.0f}"),
]
FLAT = [("slow", "setup", "flat setup at SS (ps)"), ("slow", "hold", "flat hold at SS (ps)"),
        ("fast", "setup", "flat setup at FF (ps)"), ("fast", "hold", "flat hold at FF (ps)")]


def fail(text):
    print(f"eco_compare: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def figures(path):
    if not os.path.exists(path):
        fail(f"no report {path}")
    return json.load(open(path)).get("figures", {})


def flat(build, corner, kind):
    path = os.path.join(build, "checks", "flat", f"{corner}.log")
    if not os.path.exists(path):
        fail(f"no flat timing log {path}")
    for line in open(path):
        match = re.match(rf"flat_timing: {corner} {kind} WNS (-?[\d.]+) ps", line)
        if match:
            return float(match.group(1))
    fail(f"{path} has no {kind} line")


def main():
    arguments = sys.argv[1:]
    names = ("Before", "After")
    if arguments[:1] == ["--names"]:
        names, arguments = tuple(arguments[1:3]), arguments[3:]
    if len(arguments) not in (2, 4) or len(names) != 2:
        fail("usage: eco_compare.py [--names BEFORE AFTER] BEFORE_BUILD AFTER_BUILD [BEFORE_REPORT AFTER_REPORT]")
    before_build, after_build = arguments[:2]
    reports = arguments[2:4] or [os.path.join(build, "signoff", "trk_top", "report.json")
                                for build in (before_build, after_build)]
    before, after = figures(reports[0]), figures(reports[1])
    rows = []
    for label, key, form in ROWS:
        if key not in before or key not in after:
            fail(f"figure {key} missing")
        if form == "ps":
            rows.append((label, f"{1000 * before[key]:+.1f}", f"{1000 * after[key]:+.1f}"))
        else:
            rows.append((label, form.format(before[key]), form.format(after[key])))
    for corner, kind, label in FLAT:
        rows.append((label, f"{flat(before_build, corner, kind):+.1f}", f"{flat(after_build, corner, kind):+.1f}"))

    widths = [max(len(row[i]) for row in rows + [("Figure", *names)]) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(("Figure", *names), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


main()
