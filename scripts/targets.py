#!/usr/bin/env python3
"""Targets that sign-off does not measure: partition utilization, outline and die of both levels,
channels between partitions, SLVT share per level and the static IR drop of both levels added
per rail."""
import json
import os
import re
import sys

BUILD = sys.argv[1] if len(sys.argv) > 1 else "build"
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

UTILIZATION_TARGET = 56.0
UTILIZATION_TOLERANCE = 1.0
# outlines of release 1.2 (integration notes, section "Figures at hand-off")
PARTITION_DIE_MAX_UM2 = 21770
TOP_DIE_MAX_UM2 = 122510
ASPECT_TARGET = 1.5
ASPECT_TOLERANCE = 0.05
CHANNEL_MAX_UM = 10.0
SLVT_MAX_PCT = 32.0
IR_TOTAL_MAX_PCT = 3.0

misses = 0


def fail(text):
    print(f"targets: FAIL {text}")
    sys.exit(1)


def result(text, ok):
    global misses
    if not ok:
        misses += 1
    print(f"targets: {text} {'pass' if ok else 'MISS'}")


def read_lefs(paths):
    """{master: (width, height, class)} in um."""
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"missing LEF {path}")
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = [0.0, 0.0, ""]
            elif name and words[:1] == ["CLASS"]:
                masters[name][2] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name][0], masters[name][1] = float(words[1]), float(words[3])
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def read_def(path):
    """Die box in um and components as (name, master, x, y, orientation)."""
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no components in {path}")
    components = []
    for entry in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        x, y, orientation = (float(place.group(1)) / scale, float(place.group(2)) / scale, place.group(3)) if place else (None, None, None)
        components.append((match.group(1), match.group(2), x, y, orientation))
    if len(components) != int(section.group(1)):
        fail(f"read {len(components)} of {section.group(1)} components in {path}")
    return die, components


def layout(level):
    final = os.path.join(BUILD, level, "final.def")
    if os.path.exists(final):
        return final, "final"
    placed = os.path.join(BUILD, level, f"orfs/results/asap7/{level}/base/3_place.def")
    if os.path.exists(placed):
        return placed, "placement"
    fail(f"no layout of {level}")


def flow_setting(level, name):
    for path in (f"flow/{level}/config.mk", "flow/common.mk"):
        for line in open(path):
            match = re.match(rf"export {name} = (\S+)", line)
            if match:
                return match.group(1)
    fail(f"no {name} in flow/{level}/config.mk or flow/common.mk")


lefs = [os.path.join(LEF_DIR, name) for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                                                  "fakeram_256x64.lef", "fakeram_256x128.lef", "fakeram7_64x256.lef",
                                                  "fakeram7_256x256.lef")]
lefs.append(os.path.join(BUILD, "trk_cluster/abstract/trk_cluster.lef"))
masters = read_lefs(lefs)

levels = {}
for level in ("trk_cluster", "trk_top"):
    path, stage = layout(level)
    die, components = read_def(path)
    unknown = sorted({master for _, master, *_ in components if master not in masters})
    if unknown:
        fail(f"{level}: masters without a LEF: {' '.join(unknown[:5])}")
    levels[level] = (path, stage, die, components)
    print(f"targets: {level} from {path} ({stage})")

# partition utilization: cells, taps and macros over the core; fill and decap cells are left out
path, stage, die, components = levels["trk_cluster"]
margin = float(flow_setting("trk_cluster", "CORE_MARGIN"))
core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
used = sum(masters[master][0] * masters[master][1] for _, master, *_ in components if masters[master][2] != "CORE SPACER")
utilization = 100 * used / core_area
result(f"trk_cluster utilization {utilization:.1f}% of {core_area:.0f} um2, target {UTILIZATION_TARGET:.0f} +-{UTILIZATION_TOLERANCE:.0f}",
       abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE)

# outlines: a portrait partition of about 1.5:1, and die areas at most those of the release
width, height = die[2] - die[0], die[3] - die[1]
result(f"trk_cluster outline {width:.2f} x {height:.2f} um, aspect {height / width:.3f}, target "
       f"{ASPECT_TARGET:.1f} +-{ASPECT_TOLERANCE:.2f}", abs(height / width - ASPECT_TARGET) <= ASPECT_TOLERANCE)
for level, limit in (("trk_cluster", PARTITION_DIE_MAX_UM2), ("trk_top", TOP_DIE_MAX_UM2)):
    box = levels[level][2]
    area = (box[2] - box[0]) * (box[3] - box[1])
    result(f"{level} die {area:,.0f} um2, at most {limit:,.0f}", area <= limit)

# channels between partitions that face each other across a gap
path, stage, die, components = levels["trk_top"]
boxes = {}
for name, master, x, y, orientation in components:
    if master == "trk_cluster":
        if x is None:
            fail(f"{name} is not placed")
        width, height, _ = masters[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
if len(boxes) != 4:
    fail(f"{len(boxes)} partitions placed at the top, not 4")
names = sorted(boxes)
channels = []
for index, first in enumerate(names):
    for second in names[index + 1:]:
        a, b = boxes[first], boxes[second]
        if min(a[2], b[2]) > max(a[0], b[0]):
            channels.append((max(a[1], b[1]) - min(a[3], b[3]), first, second, "rows"))
        elif min(a[3], b[3]) > max(a[1], b[1]):
            channels.append((max(a[0], b[0]) - min(a[2], b[2]), first, second, "columns"))
rows = [channel for channel in channels if channel[3] == "rows"]
if not rows:
    fail("no two partitions share a column")
for gap, first, second, _ in rows:
    result(f"channel between {first} and {second} {gap:.2f} um, at most {CHANNEL_MAX_UM:.0f}", gap <= CHANNEL_MAX_UM)
for gap, first, second, _ in channels:
    if gap > CHANNEL_MAX_UM and (gap, first, second, "rows") not in rows:
        print(f"targets: spine between {first} and {second} {gap:.2f} um (logic, not a channel)")

# SLVT share of the logic cells, without fill, decap, taps and macros
for level, (path, stage, die, components) in levels.items():
    cells = [master for _, master, *_ in components
             if masters[master][2] not in ("CORE SPACER", "CORE WELLTAP") and not masters[master][2].startswith("BLOCK")]
    slvt = sum(master.endswith("_ASAP7_75t_SL") for master in cells)
    share = 100 * slvt / len(cells)
    result(f"{level} SLVT {slvt} of {len(cells)} cells ({share:.1f}%), at most {SLVT_MAX_PCT:.0f}%", share <= SLVT_MAX_PCT)

# static IR drop, the two levels' sign-off figures added per rail
drops = {}
for level in ("trk_cluster", "trk_top"):
    path = os.path.join(BUILD, "signoff", level, "report.json")
    if not os.path.exists(path):
        fail(f"no sign-off report {path}")
    report = json.load(open(path))
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        fail(f"{path} has no figure ir_drop_pct")
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if match:
            value = re.match(r"\s*(-?[\d.eE+-]+) %", item.get("text", ""))
            if not value:
                fail(f"{path}: unreadable item {item.get('name')}: {item.get('text')!r}")
            rails[match.group(1)] = float(value.group(1))
    drops[level] = (figure, rails)
    print(f"targets: {level} IR drop {figure:.2f}% at worst, "
          + ", ".join(f"{rail} {value:.2f}%" for rail, value in sorted(rails.items())))
shared = sorted(set(drops["trk_cluster"][1]) & set(drops["trk_top"][1]))
if shared:
    for rail in shared:
        total = drops["trk_cluster"][1][rail] + drops["trk_top"][1][rail]
        result(f"IR drop on {rail} {total:.2f}% in total, at most {IR_TOTAL_MAX_PCT:.0f}%", total <= IR_TOTAL_MAX_PCT)
else:
    # Without rails named at both levels, the worst rail of each level bounds every rail.
    total = drops["trk_cluster"][0] + drops["trk_top"][0]
    result(f"IR drop {total:.2f}% in total on the worst rails, at most {IR_TOTAL_MAX_PCT:.0f}%", total <= IR_TOTAL_MAX_PCT)

print(f"targets: {misses} misses")
sys.exit(1 if misses else 0)
