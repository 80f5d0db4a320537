# Floorplan picture of a placed or routed level: python picture.py OUT.png WIDTH_PX DEF LEF..
import math
import re
import sys
import klayout.db as db
import klayout.lay as lay

out, width, def_file, lef_files = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4:]

# units drawn for the partition; any other level draws all of its own
UNITS = {"trk_cluster": {"u_engine", "u_correlator"}}
PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#17becf", "#bcbd22", "#393b79", "#e7969c", "#637939"]
OTHER = "#c4c4c4"

# macro and site sizes
sizes = {}
for lef in lef_files:
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) == 2 and words[0] in ("MACRO", "SITE"):
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))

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

place = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
logic = {}
macros = []
for statement in section("COMPONENTS"):
    instance, cell = statement.split()[1:3]
    location = place.search(statement)
    if not location or cell not in sizes or re.match(r"TAPCELL|FILLER|DECAP", cell):
        continue
    w, h = (round(v / dbu) for v in sizes[cell])
    if location[3] in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = db.Box(0, 0, w, h).moved(int(location[1]), int(location[2]))
    instance = instance.replace("\\", "")
    if h > 10 * row_height:
        path = re.sub(r"[./]u_macro$", "", instance)
        macros.append((box, path if path != instance else f"{instance}\n{cell}"))
        continue
    parts = re.split(r"[./]", instance, 1)
    unit = re.sub(r"\[\d+\]$", "", parts[0]) if len(parts) == 2 else "other"
    if unit not in UNITS.get(design, {unit}):
        unit = "other"
    logic.setdefault(unit, []).append(box)

pins = {}
for statement in section("PINS"):
    location = place.search(statement)
    if location and "+ SPECIAL" not in statement:
        group = re.sub(r"\[\d+\]$", "", statement.split()[1])
        pins.setdefault(group, []).append(db.Point(int(location[1]), int(location[2])))

# units by size, the tail folded into other
units = sorted((unit for unit in logic if unit != "other"), key=lambda unit: -len(logic[unit]))
for unit in units[len(PALETTE):]:
    logic.setdefault("other", []).extend(logic.pop(unit))
units = units[:len(PALETTE)] + (["other"] if "other" in logic else [])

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
swatches = {}
for unit in units:
    shapes = layer(PALETTE[units.index(unit)] if unit != "other" else OTHER)
    for box in logic[unit]:
        shapes.insert(box)
    swatches[unit] = shapes

# macros with their names, one path component a line
macro_fill = layer("#f4f1e6")
macro_boxes = layer("#303030", False, 2)
words = layer("#000000", True, 0)
for box, name in macros:
    macro_fill.insert(box)
    macro_boxes.insert(box)
    lines = re.split(r"[./\n]", name)
    if 0.6 * em * max(map(len, lines)) < box.width():
        label(words, "\n".join(lines), box.center().x, box.center().y, db.HAlign.HAlignCenter)
    elif box.center().x < die.center().x:
        label(words, "\n".join(lines), box.left + em / 4, box.center().y)
    else:
        label(words, "\n".join(lines), box.right - em / 4, box.center().y, db.HAlign.HAlignRight)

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
entries += [("macro", macro_fill), ("pin", pin_marks)]
column = max(len(name) for name, _ in entries) * 0.6 * em + 2.5 * em
columns = max(1, int(picture.width() // column))
for i, (name, shapes) in enumerate(entries):
    x = picture.left + (i % columns) * column
    y = picture.bottom - (2 + 1.5 * (i // columns)) * em
    shapes.insert(db.Box(round(x), round(y - em / 2), round(x + em), round(y + em / 2)))
    label(words, name, x + 1.5 * em, y)

target = die.width() * dbu / 4
magnitude = 10 ** math.floor(math.log10(target))
scale = max(step * magnitude for step in (1, 2, 5) if step * magnitude <= target)
y = picture.bottom - (3.5 + 1.5 * ((len(entries) - 1) // columns)) * em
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
