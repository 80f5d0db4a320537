#!/usr/bin/env python3
"""Read-back check of the top's abstract LEF against the final DEF of the top.

python3 scripts/handoff_top_lef.py TOP_LEF TOP_DEF
"""

import os
import re
import sys
from decimal import Decimal, InvalidOperation

import handoff_pins
from handoff_pins import partition_pins, section, statements

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
STRAP_LAYER = "M9"
ROUTING_LAYERS = [f"M{level}" for level in range(1, 10)]
SHOWN = 5


def fail(text):
    print(f"handoff_top_lef: FAIL {text}")
    sys.exit(1)


# The DEF readers stop through their own module's fail(), so it is pointed here to keep one prefix.
handoff_pins.fail = fail


# LEF reader

class LefWords:
    def __init__(self, path):
        self.path = path
        self.words = []
        try:
            with open(path) as file:
                for number, line in enumerate(file, 1):
                    for word in line.split("#", 1)[0].split():
                        self.words.append((number, word))
        except (OSError, UnicodeDecodeError) as error:
            fail(f"cannot read {path}: {error}")
        self.index = 0

    def next(self, what):
        if self.index >= len(self.words):
            fail(f"{self.path} ends inside {what}")
        number, word = self.words[self.index]
        self.index += 1
        return number, word

    def statement(self, what):
        """Words up to the closing ';' (not included)."""
        words = []
        while True:
            _, word = self.next(what)
            if word == ";":
                return words
            if word.endswith(";"):
                words.append(word[:-1])
                return words
            words.append(word)

    def unparsed(self, number, word, where):
        fail(f"unparsed statement '{word}' at {self.path}:{number} in {where}")


def number_of(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        fail(f"'{text}' in {where} is not a number")


def read_shapes(reader, where):
    """LAYER and RECT statements up to END: a list of (layer, (x0, y0, x1, y1)) in um."""
    shapes = []
    layer = None
    while True:
        number, word = reader.next(where)
        if word == "END":
            return shapes
        if word == "LAYER":
            words = reader.statement(where)
            if len(words) != 1:
                reader.unparsed(number, "LAYER " + " ".join(words), where)
            layer = words[0]
        elif word == "RECT":
            words = reader.statement(where)
            if words[:1] == ["MASK"]:
                words = words[2:]
            if len(words) != 4 or layer is None:
                reader.unparsed(number, "RECT " + " ".join(words), where)
            x0, y0, x1, y1 = (number_of(value, where) for value in words)
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        else:
            reader.unparsed(number, word, where)


def read_pin(reader, name):
    pin = {"direction": None, "use": None, "shapes": []}
    where = f"PIN {name}"
    while True:
        number, word = reader.next(where)
        if word in ("DIRECTION", "USE"):
            words = reader.statement(where)
            if len(words) != 1:
                reader.unparsed(number, word + " " + " ".join(words), where)
            pin[word.lower()] = words[0]
        elif word == "SHAPE":
            reader.statement(where)
        elif word == "PORT":
            pin["shapes"] += read_shapes(reader, where + " PORT")
        elif word == "END":
            _, end = reader.next(where)
            if end != name:
                fail(f"PIN {name} closes with END {end} in {reader.path}")
            return pin
        else:
            reader.unparsed(number, word, where)


def read_macro(reader, name):
    macro = {"name": name, "class": None, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}, "obs": None}
    where = f"MACRO {name}"
    while True:
        number, word = reader.next(where)
        if word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
            words = reader.statement(where)
            if word == "CLASS":
                macro["class"] = " ".join(words)
        elif word == "SIZE":
            words = reader.statement(where)
            if len(words) != 3 or words[1] != "BY":
                reader.unparsed(number, "SIZE " + " ".join(words), where)
            macro["size"] = (number_of(words[0], where), number_of(words[2], where))
        elif word == "ORIGIN":
            words = reader.statement(where)
            if len(words) != 2:
                reader.unparsed(number, "ORIGIN " + " ".join(words), where)
            macro["origin"] = (number_of(words[0], where), number_of(words[1], where))
        elif word == "PIN":
            _, pin = reader.next(where)
            if pin in macro["pins"]:
                fail(f"PIN {pin} appears twice in {reader.path}")
            macro["pins"][pin] = read_pin(reader, pin)
        elif word == "OBS":
            if macro["obs"] is not None:
                fail(f"two OBS sections in MACRO {name}")
            macro["obs"] = read_shapes(reader, where + " OBS")
        elif word == "END":
            _, end = reader.next(where)
            if end != name:
                fail(f"MACRO {name} closes with END {end} in {reader.path}")
            return macro
        else:
            reader.unparsed(number, word, where)


def read_lef(path):
    reader = LefWords(path)
    units = None
    macros = {}
    while True:
        number, word = reader.next("the library")
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            reader.statement(word)
        elif word == "UNITS":
            while True:
                number, word = reader.next("UNITS")
                if word == "DATABASE":
                    words = reader.statement("UNITS")
                    if len(words) != 2 or words[0] != "MICRONS" or not words[1].isdigit():
                        reader.unparsed(number, "DATABASE " + " ".join(words), "UNITS")
                    units = int(words[1])
                elif word == "END":
                    if reader.next("UNITS")[1] != "UNITS":
                        fail(f"UNITS does not close with END UNITS in {path}")
                    break
                else:
                    reader.unparsed(number, word, "UNITS")
        elif word == "MACRO":
            _, name = reader.next("MACRO")
            if name in macros:
                fail(f"MACRO {name} appears twice in {path}")
            macros[name] = read_macro(reader, name)
        elif word == "END":
            if reader.next("the library")[1] != "LIBRARY":
                fail(f"a stray END at {path}:{number}")
            break
        else:
            reader.unparsed(number, word, "the library")
    if reader.index != len(reader.words):
        number, word = reader.words[reader.index]
        reader.unparsed(number, word, "after END LIBRARY")
    if units is None:
        fail(f"no UNITS DATABASE MICRONS in {path}")
    return units, macros


# DEF readers beyond handoff_pins

def def_design(path):
    """The DEF's design name, with a check that its die is one rectangle."""
    design = None
    with open(path) as file:
        for line in file:
            match = re.match(r"DESIGN (\S+) ;", line)
            if match:
                design = match[1]
            if line.startswith("DIEAREA"):
                if len(re.findall(r"\(", line)) != 2:
                    fail(f"the DIEAREA of {path} is not one rectangle: {line.strip()}")
                break
    if design is None:
        fail(f"no DESIGN statement ahead of DIEAREA in {path}")
    return design


def supply_pins(path):
    """Names of the DEF's power and ground pins."""
    lines, _, _ = section(path, "PINS")
    names = []
    for text in statements(lines):
        if re.search(r"\+ USE (POWER|GROUND)", text) or "+ SPECIAL" in text:
            names.append(text.split()[1])
    return names


def straps(path, units):
    """M9 rectangles of each supply net's special wiring (DBU), flush at the path ends."""
    lines, _, _ = section(path, "SPECIALNETS")
    found = {name: [] for name in SUPPLIES}
    for text in statements(lines):
        name = text.split()[1]
        if name not in SUPPLIES:
            continue
        for piece in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
            words = piece.split()
            if words[0] != STRAP_LAYER:
                continue
            match = re.fullmatch(r"M9 (\d+) (?:\+ SHAPE \w+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)( ;)?",
                                 piece.strip())
            if not match:
                fail(f"unparsed M9 wiring of {name} in {path}: {piece.strip()[:80]}")
            width, x0, y0 = int(match[1]), int(match[2]), int(match[3])
            x1 = x0 if match[4] == "*" else int(match[4])
            y1 = y0 if match[5] == "*" else int(match[5])
            if width % 2 or (x0 != x1 and y0 != y1):
                fail(f"M9 wiring of {name} in {path} is neither a straight even-width strap: {piece.strip()[:80]}")
            half = width // 2
            if x0 == x1:
                found[name].append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
            else:
                found[name].append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
    return found


def used_layers(path):
    """Routing layers of the DEF's pins, wiring and special wiring."""
    layers = set()
    for name in ("PINS", "SPECIALNETS", "NETS"):
        lines, _, _ = section(path, name)
        for line in lines:
            layers.update(re.findall(r"(?:\+ LAYER|ROUTED|NEW|\+ FIXED|\+ COVER) (M\d+)\b", line))
    return layers


# rectangle sums

def union_area(rects):
    """Area of the union of rectangles, by vertical slabs."""
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    if len(sys.argv) != 3:
        fail("usage: handoff_top_lef.py TOP_LEF TOP_DEF")
    lef_path, def_path = sys.argv[1:]
    for path in (lef_path, def_path):
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            fail(f"cannot read {path}")
    misses = 0

    def miss(text):
        nonlocal misses
        misses += 1
        if misses <= 40:
            print(f"handoff_top_lef: MISS {text}")

    # both files
    design = def_design(def_path)
    pins, units, die = partition_pins(def_path)
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {def_path}")
    lef_units, macros = read_lef(lef_path)
    if design not in macros or len(macros) != 1:
        fail(f"{lef_path} holds macros {sorted(macros)}, not {design} alone")
    macro = macros[design]
    if lef_units != units:
        fail(f"LEF database units {lef_units} differ from the DEF's {units}")

    def dbu(value, where):
        scaled = value * units
        if scaled != scaled.to_integral_value():
            miss(f"{where}: {value} um is off the {units}/um database grid")
        return int(scaled.to_integral_value())

    # LEF shapes sit from the die's lower left corner, with no ORIGIN shift.
    def to_def(rect, where):
        x0, y0, x1, y1 = (dbu(value, where) for value in rect)
        return (x0 + die[0], y0 + die[1], x1 + die[0], y1 + die[1])

    # die and class
    if macro["size"] is None:
        fail(f"MACRO {design} has no SIZE")
    width, height = (dbu(value, "SIZE") for value in macro["size"])
    die_text = f"DEF DIEAREA ({die[0]} {die[1]}) ({die[2]} {die[3]}) DBU"
    if (width, height) != (die[2] - die[0], die[3] - die[1]):
        miss(f"LEF SIZE {macro['size'][0]} BY {macro['size'][1]} differs from the {die_text}")
    if any(macro["origin"]):
        miss(f"LEF ORIGIN {macro['origin'][0]} {macro['origin'][1]} is not 0 0")
    if macro["class"] != "BLOCK":
        miss(f"MACRO {design} is CLASS {macro['class']}, not BLOCK")
    print(f"handoff_top_lef: die {die_text}, LEF {design} CLASS {macro['class']} SIZE {macro['size'][0]} BY"
          f" {macro['size'][1]} ORIGIN {macro['origin'][0]} {macro['origin'][1]} um, units {units}/um")

    # signal pin names
    lef_signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    only_def = sorted(set(pins) - set(lef_signals))
    only_lef = sorted(set(lef_signals) - set(pins))
    for name in only_def[:SHOWN]:
        miss(f"DEF pin {name} is not in the LEF")
    for name in only_lef[:SHOWN]:
        miss(f"LEF pin {name} is not a DEF signal pin")
    misses += max(0, len(only_def) - SHOWN) + max(0, len(only_lef) - SHOWN)
    for name in sorted(set(macro["pins"]) - set(lef_signals) - set(SUPPLIES)):
        miss(f"LEF pin {name} is USE {macro['pins'][name]['use']} but neither of {' '.join(SUPPLIES)}")
    print(f"handoff_top_lef: signal pins DEF {len(pins)}, LEF {len(lef_signals)},"
          f" {len(only_def)} only in the DEF, {len(only_lef)} only in the LEF")

    # signal pin shapes and directions
    same_shape = 0
    same_direction = 0
    by_layer = {}
    for name in sorted(set(pins) & set(lef_signals)):
        pin = pins[name]
        lef = lef_signals[name]
        shapes = [(layer, to_def(rect, f"PIN {name}")) for layer, rect in lef["shapes"]]
        if shapes == [(pin["layer"], pin["rect"])]:
            same_shape += 1
            by_layer[pin["layer"]] = by_layer.get(pin["layer"], 0) + 1
        else:
            miss(f"PIN {name} is {shapes} in the LEF, ({pin['layer']}, {pin['rect']}) in the DEF")
        if lef["use"] not in (None, "SIGNAL", "CLOCK"):
            miss(f"PIN {name} is USE {lef['use']}")
        if lef["direction"] == pin["direction"]:
            same_direction += 1
        else:
            miss(f"PIN {name} is DIRECTION {lef['direction']} in the LEF, {pin['direction']} in the DEF")
    compared = len(set(pins) & set(lef_signals))
    print(f"handoff_top_lef: signal pin shapes {same_shape} of {compared} on the same layer and rectangle to the DBU,"
          f" by layer {dict(sorted(by_layer.items()))}")
    print(f"handoff_top_lef: signal pin directions {same_direction} of {compared} the same")

    # supply pins against the M9 straps
    def_supplies = supply_pins(def_path)
    strap_rects = straps(def_path, units)
    supply_text = []
    for name, use in SUPPLIES.items():
        expected = sorted(strap_rects[name])
        if not expected:
            miss(f"the DEF has no {STRAP_LAYER} straps of {name}")
        lef = macro["pins"].get(name)
        if lef is None:
            miss(f"no PIN {name} in the LEF")
            continue
        if lef["use"] != use:
            miss(f"PIN {name} is USE {lef['use']}, not {use}")
        layers = sorted({layer for layer, _ in lef["shapes"]})
        if layers != [STRAP_LAYER]:
            miss(f"PIN {name} has shapes on {layers}, not on {STRAP_LAYER} alone")
        got = sorted(to_def(rect, f"PIN {name}") for layer, rect in lef["shapes"] if layer == STRAP_LAYER)
        missing = sorted(set(expected) - set(got))
        extra = sorted(set(got) - set(expected))
        if missing or extra or len(got) != len(expected):
            miss(f"PIN {name}: {len(missing)} DEF straps missing, {len(extra)} shapes not a strap"
                 f" (first {(missing + extra)[:2]}), {len(got)} shapes for {len(expected)} straps")
        supply_text.append(f"{name} USE {lef['use']} DIRECTION {lef['direction']} {len(got)} {STRAP_LAYER} shapes"
                           f" for {len(expected)} DEF straps")
    print(f"handoff_top_lef: supply pins {', '.join(supply_text)}; DEF supply pins"
          f" {' '.join(def_supplies) if def_supplies else 'none'}")

    # obstructions
    if macro["obs"] is None:
        fail(f"MACRO {design} has no OBS")
    used = used_layers(def_path)
    obs = {}
    for layer, rect in macro["obs"]:
        obs.setdefault(layer, []).append(to_def(rect, f"OBS {layer}"))
    pin_shapes = {}
    for name, pin in macro["pins"].items():
        for layer, rect in pin["shapes"]:
            pin_shapes.setdefault(layer, []).append(to_def(rect, f"PIN {name}"))
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    covered = []
    obs_misses = misses
    for layer in ROUTING_LAYERS:
        if layer not in obs:
            if layer in used:
                miss(f"no OBS on {layer}, which the DEF uses")
            continue
        rects = obs[layer]
        outside = [rect for rect in rects if rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3]]
        if outside:
            miss(f"{len(outside)} OBS rectangles on {layer} leave the die, first {outside[0]}")
        over = sum(overlap(rect, shape) for rect in rects for shape in pin_shapes.get(layer, []))
        if over:
            miss(f"OBS on {layer} covers {over} DBU2 of pin shapes")
        if union_area(rects + pin_shapes.get(layer, [])) != die_area:
            miss(f"OBS and pins on {layer} leave part of the die open")
        covered.append(f"{layer} {len(rects)}")
    others = sorted(set(obs) - set(ROUTING_LAYERS))
    print(f"handoff_top_lef: OBS rectangles {', '.join(covered)}; DEF uses {' '.join(sorted(used))};"
          f" {misses - obs_misses} OBS misses (used layer without OBS, OBS over a pin or off the die, die left open);"
          f" other OBS layers (not checked) {' '.join(others) if others else 'none'}")

    if misses:
        fail(f"{misses} misses")
    print("handoff_top_lef: ok")


if __name__ == "__main__":
    try:
        main()
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        fail(f"stopped on {type(error).__name__}: {error}")
