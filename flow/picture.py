# Floorplan picture of a placed or routed level, cells coloured by unit: python picture.py OUT.png WIDTH_PX DEF LEF..
import math
import re
import sys
from collections import Counter
import klayout.db as db
import klayout.lay as lay

out, width, def_file, lef_files = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4:]

# units by instance path, the first match wins (engine in blues, correlator in reds)
UNITS = {
    "trk_cluster": [
        (r"u_engine\.u_regfile\.", "register file", "#08306b"),
        (r"u_engine\.(u_fetch\.|held_bundle)", "fetch/decode", "#9ecae1"),
        (r"u_engine\.u_mac\.", "MAC", "#756bb1"),
        (r"u_engine\.u_lsu\.", "LSU", "#17becf"),
        (r"u_engine\.", "engine", "#3182bd"),
        (r"u_correlator\.u_pipe\.", "correlator pipe", "#d62728"),
        (r"u_correlator\.u_(record|update|epoch)_queue\.", "queues", "#e7ba52"),
        (r"u_correlator\.", "correlator", "#ff7f0e"),
        (r"u_host\.", "host port", "#2ca02c"),
        (r"u_meas_port\.", "meas port", "#e377c2"),
        (r"u_band_input\.", "band input", "#8c564b"),
        (r"[^.]+\$_", "port registers", "#bcbd22"),
    ],
    "trk_top": [
        (r"u_capture\.", "capture", "#8c564b"),
        (r"u_ring\.", "ring", "#bcbd22"),
        (r"u_broadcast\.", "broadcast", "#d62728"),
        (r"u_timebase\.", "timebase", "#9467bd"),
        (r"u_gather\.", "gather", "#1f77b4"),
        (r"u_bridge\.", "AXI bridge", "#2ca02c"),
        (r"g_cluster\[\d+\]\.u_port\.", "cluster ports", "#ff7f0e"),
        (r"u_regs\.", "top registers", "#e377c2"),
        (r"u_\w+_reset\.", "resets", "#17becf"),
        (r"[^.]+\$_", "port registers", "#393b79"),
    ],
}
PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#17becf", "#bcbd22", "#393b79", "#e7969c", "#637939"]
OTHER, CLOCK, TAP = "#c4c4c4", "#606060", "#d4d4d4"

# The kit's cell LEFs give no pin directions, so cell outputs are known by name.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "SN", "CON", "H", "L"}

# macro and site sizes, blocks, clock pins and outputs
sizes = {}
blocks = set()
clock_pins = {}
outputs = {}
for lef in lef_files:
    name = pin = None
    for line in open(lef):
        words = line.split()
        if len(words) == 2 and words[0] in ("MACRO", "SITE"):
            name, pin = words[1], None
            clock_pins[name], outputs[name] = set(), set()
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))
        elif words[:2] == ["CLASS", "BLOCK"]:
            blocks.add(name)
        elif words[:1] == ["PIN"] and name:
            pin = words[1]
            if pin in OUTPUT_PINS:
                outputs[name].add(pin)
        elif words[:2] == ["DIRECTION", "OUTPUT"] and pin:
            outputs[name].add(pin)
        elif words[:2] == ["DIRECTION", "INPUT"] and pin:
            outputs[name].discard(pin)
        elif words[:2] == ["USE", "CLOCK"] and pin:
            clock_pins[name].add(pin)

# die, rows, components and pins
text = open(def_file).read()
design = re.search(r"^DESIGN (\S+)", text, re.M)[1]
dbu = 1 / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = db.Box(*map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()))
core = db.Box()
rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
for site, x, y, count, step in rows:
    site_width, site_height = (round(v / dbu) for v in sizes[site])
    row_height = site_height
    core += db.Box(int(x), int(y), int(x) + (int(count) - 1) * int(step) + site_width, int(y) + site_height)

def section(keyword):
    body = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.M | re.S)[1]
    return [statement for statement in body.split(";") if statement.strip().startswith("-")]

# placed cells without fillers and decaps
place = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
names, cells, boxes = [], [], []
macros = []
taps = []
for statement in section("COMPONENTS"):
    instance, cell = statement.split()[1:3]
    location = place.search(statement)
    if not location or cell not in sizes or re.match(r"FILLER|DECAP", cell):
        continue
    w, h = (round(v / dbu) for v in sizes[cell])
    if location[3] in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = db.Box(0, 0, w, h).moved(int(location[1]), int(location[2]))
    if cell.startswith("TAPCELL"):
        taps.append(box)
        continue
    instance = instance.replace("\\", "")
    if h > 10 * row_height:
        path = re.sub(r"[./]u_macro$", "", instance)
        macros.append((box, path if path != instance else f"{instance}\n{cell}", cell.startswith("fakeram")))
    names.append(instance)
    cells.append(cell)
    boxes.append(box)
by_name = {name: i for i, name in enumerate(names)}

# drivers and loads of the signal nets, and the drivers of clock nets
connection = re.compile(r"\( (\S+) (\S+) \)")
fanin = [[] for _ in names]
fanout = [[] for _ in names]
clock_drivers = set()
for statement in section("NETS"):
    head = statement.replace("\\", "").split("+", 1)
    drivers, loads = [], []
    for instance, pin in connection.findall(head[0]):
        i = by_name.get(instance)
        if i is None:
            continue
        if pin in outputs[cells[i]]:
            drivers.append(i)
        elif pin not in clock_pins[cells[i]]:
            loads.append(i)
    if len(head) > 1 and "USE CLOCK" in head[1].split("\n", 1)[0]:
        clock_drivers.update(drivers)
        continue
    for driver in drivers:
        fanout[driver].extend(loads)
    for load in loads:
        fanin[load].extend(drivers)

# units of named cells
if design in UNITS:
    rules = [(re.compile(pattern), unit) for pattern, unit, _ in UNITS[design]]
    colors = {unit: color for _, unit, color in UNITS[design]}
else:
    rules = [(re.compile(r"([^./\[]+)(?:\[\d+\])?[./]"), None)]
    colors = {}

def unit_of(name):
    for pattern, unit in rules:
        match = pattern.match(name)
        if match:
            return unit or match[1]
    return None

unit = [unit_of(name) for name in names]
for i in clock_drivers:
    if unit[i] is None:
        unit[i] = "clock tree"

# Every register or block with a unit votes once for each unnamed cell in its fan-in cone, and a
# cell takes the unit with most votes. Registers and blocks end the walk, named or not.
stops = [cell in blocks or bool(clock_pins[cell]) for cell in cells]
votes = [None] * len(names)
for end, end_unit in enumerate(unit):
    if not stops[end] or end_unit is None:
        continue
    seen = set()
    stack = list(fanin[end])
    while stack:
        i = stack.pop()
        if i in seen or stops[i]:
            continue
        seen.add(i)
        votes[i] = votes[i] or Counter()
        votes[i][end_unit] += 1
        stack.extend(fanin[i])
by_cone = 0
for i, tally in enumerate(votes):
    if unit[i] is None and tally:
        unit[i] = tally.most_common(1)[0][0]
        by_cone += 1

# cells reaching no register take the unit most common among their neighbours, round by round
pending = [i for i in range(len(names)) if unit[i] is None]
by_neighbour = len(pending)
while pending:
    found = {}
    for i in pending:
        tally = Counter(unit[j] for j in fanin[i] + fanout[i] if unit[j] not in (None, "clock tree"))
        if tally:
            found[i] = tally.most_common(1)[0][0]
    if not found:
        break
    for i, found_unit in found.items():
        unit[i] = found_unit
    pending = [i for i in pending if unit[i] is None]
by_neighbour -= len(pending)

# standard cells by unit, macros aside
logic = {}
for i, box in enumerate(boxes):
    if cells[i] not in blocks:
        logic.setdefault(unit[i] or "other", []).append(box)
units = [unit for unit in colors if unit in logic]
units += sorted((unit for unit in logic if unit not in colors and unit not in ("other", "clock tree")),
                key=lambda unit: -len(logic[unit]))
for number, unit in enumerate(units):
    colors.setdefault(unit, PALETTE[number % len(PALETTE)])
units += [unit for unit in ("other", "clock tree") if unit in logic]
colors.update({"other": OTHER, "clock tree": CLOCK})

for unit in units:
    print(f"{design} {unit:16} {len(logic[unit]):6}")
print(f"{design} {'tap':16} {len(taps):6}")
print(f"{design} unnamed cells by fan-in cone {by_cone}, by neighbours {by_neighbour}, left over {len(pending)}")

# pins by bus
pins = {}
for statement in section("PINS"):
    location = place.search(statement)
    if location and "+ SPECIAL" not in statement:
        group = re.sub(r"\[\d+\]$", "", statement.split()[1])
        pins.setdefault(group, []).append(db.Point(int(location[1]), int(location[2])))

# sizes follow the die so the picture reads the same at any width; a character is about 0.6 em wide
em = die.width() / 38
mark = max(die.width(), die.height()) / 150

layout = db.Layout()
layout.dbu = dbu
top = layout.create_cell(design)
styles = []

def layer(color, fill=True, line=1):
    index = layout.layer(len(styles), 0)
    styles.append((index, color, fill, line))
    return top.shapes(index)

def label(shapes, string, x, y, halign=db.HAlign.HAlignLeft):
    shape = db.Text(string, db.Trans(round(x), round(y)))
    shape.halign, shape.valign = halign, db.VAlign.VAlignCenter
    shapes.insert(shape)

# die, core and logic
layer("#000000", False, 2).insert(die)
layer("#909090", False).insert(core)
tap_shapes = layer(TAP)
for box in taps:
    tap_shapes.insert(box)
swatches = {}
for unit in units:
    shapes = layer(colors[unit])
    for box in logic[unit]:
        shapes.insert(box)
    swatches[unit] = shapes

# memories and partitions with their names, one path component a line
memory_fill = layer("#f4f1e6")
partition_fill = layer("#dfe6ee")
macro_boxes = layer("#303030", False, 2)
words = layer("#000000", True, 0)
# A name too long for its box gets a number there, and the legend gives the name.
keys = []
for box, name, memory in macros:
    (memory_fill if memory else partition_fill).insert(box)
    macro_boxes.insert(box)
    lines = re.split(r"[./\n]", name)
    if 0.6 * em * max(map(len, lines)) < box.width() - em / 2 and 1.2 * em * len(lines) < box.height():
        label(words, "\n".join(lines), box.center().x, box.center().y, db.HAlign.HAlignCenter)
    else:
        keys.append(name)
        label(words, str(len(keys)), box.center().x, box.center().y, db.HAlign.HAlignCenter)

# pin marks, then one label per group where it fits
pin_marks = layer("#b00000")
pin_words = layer("#b00000", True, 0)
taken = []
for group in sorted(pins, key=lambda group: -len(pins[group])):
    for point in pins[group]:
        pin_marks.insert(db.Box(point, point).enlarged(round(mark / 2)))
    middle = sorted(pins[group], key=lambda point: (point.x, point.y))[len(pins[group]) // 2]
    edge = min((middle.x - die.left, "left"), (die.right - middle.x, "right"),
               (middle.y - die.bottom, "bottom"), (die.top - middle.y, "top"))[1]
    length = round(0.6 * em * len(group))
    x = {"left": die.left - mark - length, "right": die.right + mark}.get(edge, middle.x - length / 2)
    y = {"bottom": die.bottom - mark - em / 2, "top": die.top + mark + em / 2}.get(edge, middle.y)
    bounds = db.Box(round(x), round(y - em / 2), round(x) + length, round(y + em / 2))
    if not any(bounds.overlaps(other) for other in taken):
        taken.append(bounds)
        label(pin_words, group, x, y)

# title, legend and scale bar
picture = db.Box(die)
for bounds in taken:
    picture += bounds
label(words, f"{design}  {die.width() * dbu:g} x {die.height() * dbu:g} um", picture.left, picture.top + em)
entries = [(f"{unit} {len(logic[unit])}", swatches[unit]) for unit in units]
entries += [(f"tap {len(taps)}", tap_shapes), ("memory", memory_fill)]
entries += [("partition", partition_fill)] if not all(memory for _, _, memory in macros) else []
entries += [("pin", pin_marks)]
column = max(len(name) for name, _ in entries) * 0.6 * em + 2.5 * em
columns = max(1, int(picture.width() // column))
for i, (name, shapes) in enumerate(entries):
    x = picture.left + (i % columns) * column
    y = picture.bottom - (2 + 1.5 * (i // columns)) * em
    shapes.insert(db.Box(round(x), round(y - em / 2), round(x + em), round(y + em / 2)))
    label(words, name, x + 1.5 * em, y)

y = picture.bottom - (2 + 1.5 * ((len(entries) - 1) // columns)) * em
if keys:
    column = max(len(f"{index} {name}") for index, name in enumerate(keys, 1)) * 0.6 * em + 1.5 * em
    columns = max(1, int(picture.width() // column))
    top_row = y - 1.5 * em
    for i, name in enumerate(keys):
        y = top_row - 1.5 * (i // columns) * em
        label(words, f"{i + 1} {name}", picture.left + (i % columns) * column, y)

target = die.width() * dbu / 4
magnitude = 10 ** math.floor(math.log10(target))
scale = max(step * magnitude for step in (1, 2, 5) if step * magnitude <= target)
y -= 1.5 * em
words.insert(db.Box(picture.left, round(y - em / 8), picture.left + round(scale / dbu), round(y + em / 8)))
label(words, f"{scale:g} um", picture.left + scale / dbu + em, y)

# render
frame = top.bbox() + db.Box(picture.left, round(picture.top + 1.6 * em), picture.right, round(y - em))
frame = frame.enlarged(round(em / 2))
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cellview = view.show_layout(layout, False)
view.clear_layers()
for index, color, fill, line in styles:
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(index).layer}/0@{cellview + 1}"
    properties.frame_color = properties.fill_color = int(color[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# the view's font is 7.5 px a character and grows only by whole multiples of that
pixels = width / frame.width()
height = round(frame.height() * pixels)
factor = max(1, round(0.6 * em * pixels / 7.5))
view.save_image_with_options(out, width, height, factor, 1, 1 / factor, frame.to_dtype(dbu), False)
