#!/usr/bin/env python3
"""Pin placement of the partition as placed in the top, one table an orientation, and its checks.

python3 scripts/handoff_pins.py PARTITION_DEF TOP_DEF PARTITION_LEF OUT_DIR

Computes each signal pin of the partition from its final DEF (layer, shape and the edge it sits
on), then moves it by the location and orientation of each partition instance in the top's final
DEF. Writes OUT_DIR/trk_cluster.pins.<R0|MX|MY|R180>.csv and checks, failing (exit 1) on any miss:
  - the four instances of the partition sit in R0, MX, MY and R180, once each;
  - the abstract LEF has the DEF's outline and the same pins with the same shapes;
  - every pin of every instance faces the die centre of the top, as the floorplan intends;
  - the top's routed net of every connected instance pin has a wire end, via or patch on the pin's
    layer within the pin's shape where the table puts it.
Prints one line 'handoff_pins: ...' a check and ends with 'handoff_pins: ok' or 'handoff_pins: FAIL'.
"""

import csv
import os
import re
import sys

# DEF orientations of the four placements, by their names as transforms
ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
# how each placement moves an edge of the partition
EDGE_MAP = {
    "R0": {"N": "N", "S": "S", "E": "E", "W": "W"},
    "MX": {"N": "S", "S": "N", "E": "E", "W": "W"},
    "MY": {"N": "N", "S": "S", "E": "W", "W": "E"},
    "R180": {"N": "S", "S": "N", "E": "W", "W": "E"},
}


def fail(text):
    print(f"handoff_pins: FAIL {text}")
    sys.exit(1)


def section(path, name):
    """Lines of a DEF section (without its header and END line), and the header's units and die."""
    lines = []
    units = None
    die = None
    inside = False
    with open(path) as file:
        for line in file:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(numbers[:4])
                elif line.startswith(name + " "):
                    inside = True
                continue
            if line.startswith("END " + name):
                break
            lines.append(line)
    if not inside:
        fail(f"no {name} section in {path}")
    return lines, units, die


def statements(lines):
    """DEF statements of a section: from '- ' to the closing ';'."""
    current = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- ") and current:
            yield " ".join(current)
            current = []
        if stripped:
            current.append(stripped)
        if stripped.endswith(";") and current:
            yield " ".join(current)
            current = []
    if current:
        yield " ".join(current)


def orient_point(x, y, orient):
    """A point of a pin shape turned by the pin's own DEF orientation."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def partition_pins(path):
    lines, units, die = section(path, "PINS")
    pins = {}
    for text in statements(lines):
        name = text.split()[1]
        if re.search(r"\+ USE (POWER|GROUND)", text) or "+ SPECIAL" in text:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if len(layers) != 1 or not placed:
            fail(f"partition pin {name} has {len(layers)} shapes and {'a' if placed else 'no'} placement; one of each is handled")
        layer, *box = layers[0]
        px, py, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        corners = [orient_point(int(box[0]), int(box[1]), orient), orient_point(int(box[2]), int(box[3]), orient)]
        xs = sorted(px + c[0] for c in corners)
        ys = sorted(py + c[1] for c in corners)
        pins[name] = {"layer": layer, "rect": (xs[0], ys[0], xs[1], ys[1]),
                      "direction": direction.group(1) if direction else "?"}
    return pins, units, die


def edge_of(rect, die):
    """The die edge nearest to the pin shape, and the distance to it."""
    x0, y0, x1, y1 = die
    gaps = {"W": rect[0] - x0, "E": x1 - rect[2], "S": rect[1] - y0, "N": y1 - rect[3]}
    edge = min(gaps, key=gaps.get)
    return edge, gaps[edge]


def lef_pins(path):
    """Outline and signal pin shapes (um) of the abstract's macro."""
    size = None
    pins = {}
    current = None
    layer = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                current = words[1]
                pins[current] = {"use": "SIGNAL", "shapes": []}
            elif words[0] == "USE" and current:
                pins[current]["use"] = words[1].rstrip(";").strip()
            elif words[0] == "LAYER" and current:
                layer = words[1]
            elif words[0] == "RECT" and current:
                pins[current]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif words[0] == "OBS":
                current = None
    return size, {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


def top_instances(path, master):
    lines, units, die = section(path, "COMPONENTS")
    found = {}
    for text in statements(lines):
        words = text.split()
        if len(words) < 3 or words[2] != master:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not placed:
            fail(f"instance {words[1]} of {master} is not placed")
        found[words[1]] = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
    return found, units, die


def top_nets(path, instances):
    """For each (instance, pin) of the partition instances: the net's name and where its wiring ends:
    the ends of each wire, its vias and its patches, by layer."""
    lines, _, _ = section(path, "NETS")
    wanted = set(instances)
    nets = {}
    for text in statements(lines):
        if not any(f"( {name} " in text for name in wanted):
            continue
        header, _, routing = text.partition("+ ROUTED")
        name = header.split()[1]
        terms = re.findall(r"\( (\S+) (\S+) \)", header.split("+", 1)[0])
        shapes = []
        for piece in re.split(r"\bNEW\b", routing):
            words = piece.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            points = []
            index = 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if len(values) >= 2:
                        x = points[-1][0] if values[0] == "*" and points else values[0]
                        y = points[-1][1] if values[1] == "*" and points else values[1]
                        points.append((int(x), int(y)))
                    index = close + 1
                elif word == "RECT":
                    close = words.index(")", index)
                    dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:close])
                    x, y = points[-1]
                    shapes.append((layer, (x + dx0, y + dy0, x + dx1, y + dy1)))
                    index = close + 1
                elif re.match(r"^[A-Za-z]", word) and word not in ("ROUTED", "SHAPE", "STRIPE", "MASK", "VIRTUAL") and points:
                    # a via at the last point: on this layer and, by its name, the one it reaches
                    x, y = points[-1]
                    shapes.append((layer, (x, y, x, y)))
                    match = re.match(r"^VIA(\d)(\d)$", word)
                    if match:
                        for level in match.groups():
                            shapes.append((f"M{level}", (x, y, x, y)))
                    index += 1
                else:
                    index += 1
            # A wire to a pin ends on it, so only the ends of each wire count, not the points it passes.
            for x, y in points[:1] + points[-1:]:
                shapes.append((layer, (x, y, x, y)))
        for instance, pin in terms:
            if instance in wanted:
                nets[(instance, pin)] = (name, shapes)
    return nets


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    if len(sys.argv) != 5:
        fail("usage: handoff_pins.py PARTITION_DEF TOP_DEF PARTITION_LEF OUT_DIR")
    partition_def, top_def, partition_lef, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    misses = 0

    pins, units, die = partition_pins(partition_def)
    if die[0] or die[1]:
        fail(f"partition die {die} does not start at the origin")
    width, height = die[2], die[3]
    um = 1.0 / units
    print(f"handoff_pins: partition {len(pins)} signal pins, die {width * um:.3f} x {height * um:.3f} um")
    edges = {}
    for name, pin in pins.items():
        edge, gap = edge_of(pin["rect"], die)
        if gap != 0:
            print(f"handoff_pins: MISS partition pin {name} is {gap * um:.3f} um inside the {edge} edge")
            misses += 1
        pin["edge"] = edge
        edges[edge] = edges.get(edge, 0) + 1
    print(f"handoff_pins: partition pins by edge {dict(sorted(edges.items()))}")

    # the abstract that the top was laid out on
    size, lef = lef_pins(partition_lef)
    if size is None or abs(size[0] - width * um) > 1e-6 or abs(size[1] - height * um) > 1e-6:
        print(f"handoff_pins: MISS LEF size {size} differs from the DEF die")
        misses += 1
    if set(lef) != set(pins):
        print(f"handoff_pins: MISS LEF and DEF pins differ: only LEF {sorted(set(lef) - set(pins))[:5]},"
              f" only DEF {sorted(set(pins) - set(lef))[:5]}")
        misses += 1
    shape_misses = 0
    for name in set(lef) & set(pins):
        rect = tuple(value * um for value in pins[name]["rect"])
        same = [shape for shape in lef[name]["shapes"]
                if shape[0] == pins[name]["layer"] and all(abs(a - b) < 1e-6 for a, b in zip(shape[1], rect))]
        if len(lef[name]["shapes"]) != 1 or not same:
            shape_misses += 1
    if shape_misses:
        print(f"handoff_pins: MISS {shape_misses} LEF pins differ in shape from the DEF")
        misses += shape_misses
    print(f"handoff_pins: abstract LEF {len(lef)} signal pins, {shape_misses} shapes differ from the DEF")

    instances, top_units, top_die = top_instances(top_def, "trk_cluster")
    if top_units != units:
        fail(f"top DEF units {top_units} differ from the partition's {units}")
    by_orientation = {}
    for instance, (_, _, orient) in sorted(instances.items()):
        if orient not in ORIENTATIONS:
            fail(f"{instance} sits in orientation {orient}, which is none of N, FS, FN and S")
        by_orientation.setdefault(ORIENTATIONS[orient], []).append(instance)
    if sorted(by_orientation) != sorted(EDGE_MAP) or any(len(names) != 1 for names in by_orientation.values()):
        fail(f"partition instances by orientation are {by_orientation}; one each in R0, MX, MY and R180 is intended")
    centre = ((top_die[0] + top_die[2]) / 2, (top_die[1] + top_die[3]) / 2)
    print(f"handoff_pins: top die centre ({centre[0] * um:.3f}, {centre[1] * um:.3f}) um; instances "
          + ", ".join(f"{names[0]} {name}" for name, names in sorted(by_orientation.items())))

    nets = top_nets(top_def, list(instances))
    for orientation in ("R0", "MX", "MY", "R180"):
        instance = by_orientation[orientation][0]
        ox, oy, _ = instances[instance]
        rows = []
        facing = 0
        routed = 0
        open_pins = []
        for name in sorted(pins):
            pin = pins[name]
            x0, y0, x1, y1 = pin["rect"]
            if orientation in ("MY", "R180"):
                x0, x1 = width - x1, width - x0
            if orientation in ("MX", "R180"):
                y0, y1 = height - y1, height - y0
            rect = (ox + x0, oy + y0, ox + x1, oy + y1)
            edge = EDGE_MAP[orientation][pin["edge"]]
            cx, cy = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
            offset = cy - oy if edge in ("E", "W") else cx - ox
            rows.append([instance, orientation, name, pin["direction"], pin["layer"], edge, f"{offset * um:.3f}",
                         f"{cx * um:.3f}", f"{cy * um:.3f}"] + [f"{value * um:.3f}" for value in rect])

            # the pin's edge faces the die centre
            boundary = {"E": ox + width, "W": ox, "N": oy + height, "S": oy}[edge]
            toward = {"E": centre[0] >= boundary, "W": centre[0] <= boundary,
                      "N": centre[1] >= boundary, "S": centre[1] <= boundary}[edge]
            if toward:
                facing += 1
            else:
                print(f"handoff_pins: MISS {instance}/{name} on its {edge} edge faces away from the die centre")
                misses += 1

            # the top's wiring reaches the pin where the table puts it
            if (instance, name) not in nets:
                open_pins.append(name)
                continue
            net, shapes = nets[(instance, name)]
            if any(layer == pin["layer"] and touches(shape, rect) for layer, shape in shapes):
                routed += 1
            else:
                print(f"handoff_pins: MISS {instance}/{name} at ({cx * um:.3f}, {cy * um:.3f}) on {pin['layer']}:"
                      f" no wire of net {net} ends on it")
                misses += 1

        path = os.path.join(out_dir, f"trk_cluster.pins.{orientation}.csv")
        with open(path, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["instance", "orientation", "pin", "direction", "layer", "edge", "offset_um", "x_um", "y_um",
                             "xlo_um", "ylo_um", "xhi_um", "yhi_um"])
            writer.writerows(rows)
        print(f"handoff_pins: {orientation} {instance} at ({ox * um:.3f}, {oy * um:.3f}) um: {len(rows)} pins,"
              f" edges {sorted(set(row[5] for row in rows))}, {facing} facing the die centre,"
              f" {routed} with a wire of the top ending on them, {len(open_pins)} without a net at the top"
              + (f" ({' '.join(open_pins[:8])}{' ...' if len(open_pins) > 8 else ''})" if open_pins else "")
              + f"; {os.path.basename(path)}")

    if misses:
        fail(f"{misses} misses")
    print("handoff_pins: ok")


if __name__ == "__main__":
    main()
