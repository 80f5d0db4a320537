#!/usr/bin/env python3
"""README.rst of the handoff folder: python3 scripts/handoff_readme.py BUILD FOLDER LOGS

Lists every file of FOLDER with its size, how it was made and from what, and the results of the
read-back, pin and GDS checks from LOGS. Run by scripts/handoff.sh once the views are in FOLDER.
"""

import datetime
import glob
import hashlib
import os
import re
import subprocess
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def size(path):
    value = os.path.getsize(path)
    for unit in ("B", "KB", "MB", "GB"):
        if value < 1024 or unit == "GB":
            return f"{value:.0f} {unit}" if unit == "B" else f"{value:.1f} {unit}"
        value /= 1024


def lines(path, pattern):
    if not os.path.exists(path):
        return []
    with open(path) as file:
        return [line.rstrip() for line in file if re.match(pattern, line)]


def eco_abstract_target():
    eco = re.search(r"trk_top_(eco\d+)\.tcl$", os.environ.get("HANDOFF_TOP_ECO", ""))
    return f"abstract-{eco.group(1)}" if eco else "abstract-top"


def main():
    build, folder, logs = sys.argv[1:4]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    try:
        commit = subprocess.run(["git", "-C", root, "describe", "--always", "--dirty"], capture_output=True,
                                text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown"
    sources = {}

    def source(path):
        if path not in sources:
            sources[path] = digest(path)
        return f"``{path}`` (sha256 {sources[path]})"

    cluster = os.path.join(build, "trk_cluster")
    top = os.path.join(build, "trk_top")
    how = {}
    for level, path in (("trk_cluster", cluster), ("trk_top", top)):
        merged = ", with the partition's cells from its GDS" if level == "trk_top" else ""
        how[f"{level}/{level}.gds"] = (
            f"copy of {source(os.path.join(path, 'final.gds'))}, the final DEF with every cell master defined once"
            f" (``flow/merge_gds.py``){merged}")
        how[f"{level}/{level}.v"] = f"copy of {source(os.path.join(path, 'final.v'))}, the final netlist"
        for corner, process in CORNERS.items():
            how[f"{level}/{level}_{corner}.spef"] = (
                f"copy of {source(os.path.join(path, 'final.spef'))}, the one extraction, for the {process} corner"
                " (see Parasitics)")
        for sdc in sorted(glob.glob(os.path.join(folder, level, f"{level}.*.sdc"))):
            mode = os.path.basename(sdc)[len(level) + 1:-4]
            project = os.path.join(root, "sdc", f"{level}.{mode}.sdc")
            how[f"{level}/{level}.{mode}.sdc"] = (
                f"the {mode} mode, written by the timer (see Constraints) from {source(project)}")
    how["trk_top/trk_top.lef"] = (
        f"copy of {source(os.path.join(top, 'abstract/trk_top.lef'))}, the top's abstract, written by"
        f" ``make {eco_abstract_target()}`` from the routed"
        " database (see Top abstract)")
    how["trk_cluster/trk_cluster.lef"] = (
        f"copy of {source(os.path.join(cluster, 'abstract/trk_cluster.lef'))}, the abstract the top was laid out on")
    for corner, process in CORNERS.items():
        name = f"trk_cluster_{process.lower()}.lib"
        how[f"trk_cluster/{name}"] = (
            f"copy of {source(os.path.join(cluster, 'abstract', name))}, the timing model at {process}, written by"
            " `make abstract-cluster` in a session of its own from the functional SDC without its driving cells")
    for corner, process in CORNERS.items():
        suffix = process.lower()
        how[f"trk_cluster/trk_cluster_shift_{suffix}.lib"] = (
            f"the partition's timing model at {process} in the shift mode, written by the timer from its final"
            " netlist and SPEF for the top's shift models (see Top timing models)")
        for mode in ("func", "shift"):
            how[f"trk_top/trk_top_{mode}_{suffix}.lib"] = (
                f"the top's timing model at {process} in the {mode} mode, written by the timer from the routed top"
                " with its SPEF and the partition's views (see Top timing models)")
            how[f"trk_top/trk_top_{mode}_{suffix}.reference"] = (
                f"the clock arrivals at {process} in the {mode} mode, early and late, at the register from which the"
                " mode's SDC counts each clock's port delays (see Top timing models)")
    flat = os.path.join(build, "checks/flat")
    reports = {"setup": "the worst setup paths", "hold": "the worst hold paths",
               "ports": "the port budget table: each partition port of each instance against its budget, with its"
                        " flat setup and hold slack", "port_skew": "the port register skew table"}
    for corner, process in (("slow", "SS"), ("fast", "FF")):
        for report, what in reports.items():
            how[f"flat/{corner}.{report}.rpt"] = (
                f"copy of {source(os.path.join(flat, f'{corner}.{report}.rpt'))}: {what}, flat at {process}")
        how[f"flat/{corner}.summary.txt"] = f"the closing lines of ``{os.path.join(flat, corner + '.log')}``"
    for orientation in ("R0", "MX", "MY", "R180"):
        how[f"pins/trk_cluster.pins.{orientation}.csv"] = (
            f"the partition's pins as placed in {orientation} in the top (see Pins)")
    how["pins/checks.txt"] = "the pin table's checks against the top's DEF and the abstract"
    how["README.rst"] = "this file, written by ``scripts/handoff_readme.py``"
    how["SHA256SUMS"] = "sha256 of every other file"

    files = sorted(os.path.relpath(path, folder) for path in glob.glob(os.path.join(folder, "**"), recursive=True)
                   if os.path.isfile(path))
    unknown = [name for name in files if name not in how and name != "README.rst"]
    if unknown:
        print(f"handoff_readme: FAIL files without a description: {unknown}")
        sys.exit(1)
    absent = [name for name in how if name not in files and name not in ("README.rst", "SHA256SUMS")]
    if absent:
        print(f"handoff_readme: FAIL views missing: {absent}")
        sys.exit(1)

    sdc_checks = []
    sdc_warnings = []
    for log in sorted(glob.glob(os.path.join(logs, "*.check.log"))):
        sdc_checks += lines(log, r"^handoff_sdc: .* check ok")
        sdc_warnings += [line for line in lines(log, r"^handoff_sdc: .* check warnings: ") if not line.endswith(":")]
    pins = lines(os.path.join(logs, "pins.log"), r"^handoff_pins: ")
    gds = lines(os.path.join(logs, "gds.log"), r"^handoff_gds: ")
    top_lef = lines(os.path.join(logs, "top_lef.log"), r"^handoff_top_lef: ")
    models = lines(os.path.join(logs, "models.log"), r"^handoff_models: ((func|shift) |ok)")
    flat_lines = []
    for corner in ("slow", "fast"):
        flat_lines += lines(os.path.join(folder, "flat", f"{corner}.summary.txt"), r"^flat_timing: ")

    out = []
    add = out.append
    add("Kirkwall-TRK handoff views")
    add("==========================")
    add("")
    add(f"Written by ``make handoff`` (``scripts/handoff.sh``) on {datetime.datetime.now():%Y-%m-%d %H:%M}"
        f" at commit ``{commit}``, from the final databases in ``{os.path.abspath(build)}``. Nothing here is"
        " laid out again. GDS, netlists, SPEF, LEF and the partition's functional Liberty are byte copies (see"
        " ``SHA256SUMS``), and the SDCs, pin tables, the top's timing models and the partition's shift views are"
        " derived from the same databases and checked below. Corners: slow = SS,"
        " typical = TT, fast = FF of the ASAP7 libraries.")
    add("")
    eco = os.environ.get("HANDOFF_TOP_ECO")
    if eco:
        add(f"The top's views are those of the top after a functional ECO (``{eco}``), which edited the routed top"
            " of the release before it in place and was signed off on its own. The top's GDS, netlist, SPEF,"
            " abstract, SDC and timing models, and the flat timing, all come from the changed top. The"
            " partition's views are the release's, unchanged.")
        add("")
    add("Files")
    add("-----")
    add("")
    for name in files + (["SHA256SUMS"] if "SHA256SUMS" not in files else []):
        path = os.path.join(folder, name)
        shown = size(path) if os.path.exists(path) else "written last"
        add(f"- ``{name}`` ({shown}): {how[name]}")
    add("")
    add("Constraints")
    add("-----------")
    add("")
    add("Each SDC is the timer's own ``write_sdc`` (OpenSTA ``sta``) of the project's mode SDC, applied as the"
        " flow applies it after the clock tree: the session reads the libraries of the three corners, the"
        " level's netlist and its SPEF at each corner (at the top, also the partition's Liberty), sets"
        " ``::clock_tree_built``, sources the project's SDC and propagates every clock. The project's SDC"
        " places the port delays at the mean clock arrival through the sign-off helper that it sources; the"
        " written SDC names no file and sources nothing: each port delay stands as the timer applied it, as"
        " ``set_input_delay``/``set_output_delay`` with ``-reference_pin`` on the register clock pin that the"
        " helper chose, so its clock latency (from the netlist and SPEF) counts into the delay. Load the SDC"
        " with its netlist and SPEF and with propagated clocks.")
    add("")
    add("Each written SDC was read back into a fresh ``sta`` session with the views of this folder (netlist,"
        " SPEF at the three corners, Liberty). Reading and timing it gave no error and no warning of an"
        " unmatched object (either fails the handoff, in the writing session as in the read-back), any other"
        " warning was also the writing session's, and the clocks (name, period, sources), the ports with and"
        " without input and output delays, the unconstrained endpoints and the worst and total setup and hold"
        " slack at every corner equal those of the session that wrote it:")
    add("")
    for line in sdc_checks:
        add(f"- ``{line}``")
    add("")
    if sdc_warnings:
        add("Warnings that the project's SDC gives and the written SDC gives alike:")
        add("")
        for line in sdc_warnings:
            add(f"- ``{line}``")
        add("")
    add("Parasitics")
    add("----------")
    add("")
    rules = os.path.join(platform, "rcx_patterns.rules")
    add(f"The ASAP7 platform's extraction rules (``{rules}``) hold one model only (``DensityModel 0``), with no"
        " per-corner variants. The flow's final step extracted each level once from these rules"
        " (``6_final.spef``, copied to ``final.spef``), so the three SPEF files of a level are byte copies of"
        " that one extraction, named by corner: the corners differ in their Liberty, not in their wires. The"
        " flat timing reads the same file.")
    add("")
    add("Pins")
    add("----")
    add("")
    add("``pins/trk_cluster.pins.<orientation>.csv`` has one row a signal pin of the partition instance placed"
        " in that orientation: instance, orientation, pin, direction, layer, edge of the placed instance"
        " (N, S, E, W), offset along that edge in um (from its south end for E and W, its west end for N and S),"
        " the pin centre x and y in the top's coordinates in um, and the pin shape. Computed from the"
        " partition's final DEF and each instance's location and orientation in the top's final DEF"
        " (``scripts/handoff_pins.py``), and checked: the abstract LEF has the same outline and pin shapes;"
        " every pin faces the die centre; and the top's routed net of each pin touches the pin shape on its"
        " layer where the table puts it:")
    add("")
    for line in pins:
        add(f"- ``{line}``")
    add("")
    add("GDS")
    add("---")
    add("")
    add("Checked with KLayout (``scripts/handoff_gds.py``):")
    add("")
    for line in gds:
        add(f"- ``{line}``")
    add("")
    add("Top abstract")
    add("------------")
    add("")
    add("``trk_top/trk_top.lef`` has the top's die, its signal pins on the layer and rectangle where the router"
        " placed them, VDD and VSS as pins on the M9 straps where the SoC feeds the block, and an obstruction"
        " on every layer from M1 to M9 that covers the die less the pins. Read back against the top's final DEF"
        " (``scripts/handoff_top_lef.py``), with every pin rectangle exact to the DEF's database unit:")
    add("")
    for line in top_lef:
        add(f"- ``{line}``")
    add("")
    add("Top timing models")
    add("-----------------")
    add("")
    add("``trk_top/trk_top_<mode>_<corner>.lib`` were written by the timer (``write_timing_model``), one mode and"
        " one corner a session, from the routed top with its SPEF, the partition's views at the same corner and"
        " the mode's SDC with propagated clocks (``scripts/handoff_models.sh``). The functional models use the"
        " partition's own views, and the shift models the partition's shift views of this folder. Each model"
        " was read back in a fresh session and its port slack compared with flat timing of the same ports,"
        " mode and corner. The model's delays hold the block's derates, so the SoC must not derate its"
        " instance, and its input arcs leave the drivers out. The SDC counts port delays from each clock's"
        " arrival at one register of the block, and ``trk_top_<mode>_<corner>.reference`` gives that register"
        " and the arrival, so that the port budgets can be set from the block's clock pins:")
    add("")
    for line in models:
        add(f"- ``{line}``")
    add("")
    add("Flat timing")
    add("-----------")
    add("")
    add("From ``make flat-timing`` (``scripts/flat_timing.tcl``): both levels' final netlists and SPEF, the"
        " partition under its four instances, at SS and FF. Its closing lines:")
    add("")
    for line in flat_lines:
        add(f"- ``{line}``")
    add("")
    with open(os.path.join(folder, "README.rst"), "w") as file:
        file.write("\n".join(out))
    print(f"handoff_readme: {len(files)} files described")


if __name__ == "__main__":
    main()
