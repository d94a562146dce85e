#!/usr/bin/env python3
# ============================================================================
# compare_abstracts.py
# Drop-in check of a new LEF abstract against the old
# ============================================================================

import argparse
import bisect
import os
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# Metals the hand-off abstract is opened on over its keep-outs, and the cuts
# between them
KEEPOUT_LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4")
SUPPLY_USES = ("POWER", "GROUND")
SHAPE_STATEMENTS = ("LAYER", "RECT", "POLYGON", "VIA")


class LefError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.properties = {}
        self.pins = {}
        self.obstructions = []


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.ports = []


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0].replace(";", " ; ")
                self.tokens.extend((word, line_number) for word in line.split())
        self.position = 0

    def fail(self, text, line=None):
        if line is None:
            line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LefError(f"{self.path}:{line}: {text}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("file ends inside a statement")
        word = self.tokens[self.position][0]
        self.position += 1
        return word

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def statement(self):
        """Words up to the closing semicolon."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect_end(self, name):
        """END of a named section, which carries no semicolon."""
        self.next()
        found = self.next()
        if found != name:
            self.fail(f"expected END {name}, found END {found}")

    def skip_block(self, name):
        while True:
            word = self.next()
            if word == "END" and self.peek() == name:
                self.next()
                return


def number(reader, word, line):
    try:
        return Decimal(word)
    except InvalidOperation:
        reader.fail(f"'{word}' is not a number", line)


def read_lef(path):
    if not os.path.isfile(path):
        raise LefError(f"{path} is missing")
    reader = Reader(path)
    units = None
    macros = []
    while reader.peek() is not None:
        line = reader.tokens[reader.position][1]
        word = reader.next()
        if word == "MACRO":
            macros.append(read_macro(reader, reader.next()))
        elif word == "UNITS":
            while reader.peek() != "END":
                words = reader.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = " ".join(words[2:])
            reader.expect_end("UNITS")
        elif word in ("PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA", "VIARULE", "SPACING"):
            reader.skip_block(reader.next() if word in ("SITE", "LAYER", "VIA", "VIARULE") else word)
        elif word == "END":
            if reader.next() != "LIBRARY":
                reader.fail("END outside a section", line)
            break
        elif word in SHAPE_STATEMENTS + ("PIN", "PORT", "OBS", "SIZE", "ORIGIN"):
            reader.fail(f"{word} outside a macro", line)
        else:
            reader.position -= 1
            reader.statement()
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, expected one")
    macro = macros[0]
    macro.units = units
    if not macro.pins:
        raise LefError(f"{path}: macro {macro.name} has no pins")
    if "SIZE" not in macro.properties:
        raise LefError(f"{path}: macro {macro.name} has no SIZE")
    return macro


def read_macro(reader, name):
    macro = Macro(name)
    while True:
        line = reader.tokens[reader.position][1] if reader.peek() else 0
        word = reader.peek()
        if word == "END":
            reader.expect_end(name)
            return macro
        if word == "PIN":
            reader.next()
            pin = read_pin(reader, reader.next())
            if pin.name in macro.pins:
                reader.fail(f"pin {pin.name} is given twice", line)
            macro.pins[pin.name] = pin
        elif word == "OBS":
            reader.next()
            macro.obstructions.extend(read_shapes(reader, "OBS"))
        else:
            words = reader.statement()
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    reader.fail(f"can't read {' '.join(words)}", line)
                macro.properties["SIZE"] = (number(reader, words[1], line), number(reader, words[3], line))
            elif words[0] == "ORIGIN":
                if len(words) != 3:
                    reader.fail(f"can't read {' '.join(words)}", line)
                macro.properties["ORIGIN"] = (number(reader, words[1], line), number(reader, words[2], line))
            elif words[0] in ("CLASS", "FOREIGN"):
                macro.properties[words[0]] = " ".join(words[1:])
            elif words[0] == "SYMMETRY":
                macro.properties["SYMMETRY"] = " ".join(sorted(words[1:]))
            elif words[0] in SHAPE_STATEMENTS + ("PORT",):
                reader.fail(f"{words[0]} outside a PIN or OBS in {name}", line)


def read_pin(reader, name):
    pin = Pin(name)
    while True:
        word = reader.peek()
        if word == "END":
            reader.expect_end(name)
            return pin
        line = reader.tokens[reader.position][1] if word else 0
        if word == "PORT":
            reader.next()
            pin.ports.append(tuple(sorted(read_shapes(reader, f"PORT of {name}"))))
            continue
        words = reader.statement()
        if words[0] == "DIRECTION":
            pin.direction = " ".join(words[1:])
        elif words[0] == "USE":
            pin.use = " ".join(words[1:])
        elif words[0] in SHAPE_STATEMENTS + ("OBS", "PIN"):
            reader.fail(f"{words[0]} outside a PORT in pin {name}", line)


def read_shapes(reader, section):
    """Shapes of a PORT or OBS as (layer, mask, x1, y1, x2, y2)."""
    shapes = []
    layer = None
    while True:
        line = reader.tokens[reader.position][1] if reader.peek() else 0
        if reader.peek() == "END":
            reader.next()
            return shapes
        words = reader.statement()
        if words[0] == "LAYER":
            if len(words) < 2:
                reader.fail(f"LAYER without a name in {section}", line)
            layer = words[1]
        elif words[0] == "RECT":
            values = words[1:]
            mask = ""
            if values[:1] == ["MASK"]:
                mask, values = values[1], values[2:]
            if len(values) != 4:
                reader.fail(f"can't read RECT {' '.join(words[1:])} in {section}", line)
            if layer is None:
                reader.fail(f"RECT before any LAYER in {section}", line)
            x1, y1, x2, y2 = (number(reader, value, line) for value in values)
            shapes.append((layer, mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] in ("POLYGON", "VIA"):
            reader.fail(f"can't compare the {words[0]} statement in {section}", line)
        elif words[0] in ("WIDTH", "CLASS", "DESIGNRULEWIDTH", "SPACING"):
            pass
        else:
            reader.fail(f"unknown statement {words[0]} in {section}", line)


# ----------------------------------------------------------------------------
# Comparing
# ----------------------------------------------------------------------------
def shape_text(shape):
    layer, mask, x1, y1, x2, y2 = shape
    return f"{layer}{' MASK ' + mask if mask else ''} ({x1} {y1}) to ({x2} {y2})"


def value_text(value):
    if value is None:
        return "absent"
    if isinstance(value, tuple):
        return " ".join(str(part) for part in value)
    return value


def outline(macro):
    width, height = macro.properties["SIZE"]
    origin_x, origin_y = macro.properties.get("ORIGIN", (Decimal(0), Decimal(0)))
    return (-origin_x, -origin_y, width - origin_x, height - origin_y)


def open_cells(box, rects, xs, ys):
    """Per grid cell, 1 where it lies in the box and no rectangle covers it."""
    rows = []
    for j in range(len(ys) - 1):
        inside = box[1] <= ys[j] and ys[j + 1] <= box[3]
        row = bytearray(len(xs) - 1)
        if inside:
            first = bisect.bisect_left(xs, box[0])
            last = bisect.bisect_left(xs, box[2])
            row[first:last] = b"\x01" * (last - first)
        rows.append(row)
    for x1, y1, x2, y2 in rects:
        first = bisect.bisect_left(xs, x1)
        last = bisect.bisect_left(xs, x2)
        for j in range(bisect.bisect_left(ys, y1), bisect.bisect_left(ys, y2)):
            rows[j][first:last] = bytes(last - first)
    return rows


def compare_openings(old, new, layer):
    """Open area of old and new, area that differs, and the first differing cell or None."""
    boxes = (outline(old), outline(new))
    rects = [[shape[2:] for shape in macro.obstructions if shape[0] == layer] for macro in (old, new)]
    xs = sorted({value for rect in rects[0] + rects[1] + list(boxes) for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects[0] + rects[1] + list(boxes) for value in (rect[1], rect[3])})
    grids = [open_cells(box, layer_rects, xs, ys) for box, layer_rects in zip(boxes, rects)]
    areas = [Decimal(0), Decimal(0), Decimal(0)]
    first = None
    for j in range(len(ys) - 1):
        height = ys[j + 1] - ys[j]
        old_row, new_row = grids[0][j], grids[1][j]
        for i in range(len(xs) - 1):
            area = height * (xs[i + 1] - xs[i])
            areas[0] += area * old_row[i]
            areas[1] += area * new_row[i]
            if old_row[i] != new_row[i]:
                areas[2] += area
                if first is None:
                    first = ((xs[i], ys[j], xs[i + 1], ys[j + 1]), "open" if old_row[i] else "covered")
    return areas, first


def compare(old, new):
    differences = []
    counts = {}

    def tally(item, compared, differing):
        before = counts.get(item, (0, 0))
        counts[item] = (before[0] + compared, before[1] + differing)

    def differ(item, text):
        differences.append(f"{item}: {text}")

    # Macro and outline
    macro_items = [("MACRO", old.name, new.name), ("UNITS", old.units, new.units)]
    macro_items += [(key, old.properties.get(key), new.properties.get(key))
                    for key in ("CLASS", "FOREIGN", "SIZE", "ORIGIN", "SYMMETRY")]
    for key, old_value, new_value in macro_items:
        if key == "ORIGIN":
            old_value = old_value or (Decimal(0), Decimal(0))
            new_value = new_value or (Decimal(0), Decimal(0))
        same = old_value == new_value
        tally("macro and outline", 1, 0 if same else 1)
        if not same:
            differ(key, f"{value_text(old_value)} in old, {value_text(new_value)} in new")

    # Pin names
    for name in sorted(old.pins.keys() - new.pins.keys()):
        differ(f"pin {name}", "missing in new")
    for name in sorted(new.pins.keys() - old.pins.keys()):
        differ(f"pin {name}", "only in new")
    tally("pin names", len(old.pins.keys() | new.pins.keys()), len(old.pins.keys() ^ new.pins.keys()))

    # Pin direction, use and shapes
    for name in sorted(old.pins.keys() & new.pins.keys()):
        old_pin, new_pin = old.pins[name], new.pins[name]
        for key in ("direction", "use"):
            old_value, new_value = getattr(old_pin, key), getattr(new_pin, key)
            tally(f"pin {key}", 1, 0 if old_value == new_value else 1)
            if old_value != new_value:
                differ(f"pin {name}", f"{key.upper()} {old_value} in old, {new_value} in new")

        supply = (old_pin.use or "").upper() in SUPPLY_USES
        old_shapes = Counter(shape for port in old_pin.ports for shape in port)
        new_shapes = Counter(shape for port in new_pin.ports for shape in port)
        if supply:
            old_shapes, new_shapes = Counter(set(old_shapes)), Counter(set(new_shapes))
        if not old_shapes:
            differ(f"pin {name}", "has no port shapes in old")
        item = "supply pin shapes" if supply else "signal pin shapes"
        missing = sorted((old_shapes - new_shapes).elements())
        extra = sorted((new_shapes - old_shapes).elements())
        tally(item, sum((old_shapes | new_shapes).values()), len(missing) + len(extra))
        if supply:
            old_layers = {shape[0] for shape in old_shapes}
            new_layers = {shape[0] for shape in new_shapes}
            if old_layers != new_layers:
                differ(f"pin {name}", f"layers {' '.join(sorted(old_layers))} in old, "
                                      f"{' '.join(sorted(new_layers))} in new")
        for shapes, side in ((missing, "missing in new"), (extra, "only in new")):
            for shape in shapes:
                differ(f"pin {name}", f"shape {shape_text(shape)} {side}")
        if not supply and not missing and not extra and sorted(old_pin.ports) != sorted(new_pin.ports):
            tally(item, 0, 1)
            differ(f"pin {name}", f"same shapes in other ports ({len(old_pin.ports)} in old, "
                                  f"{len(new_pin.ports)} in new)")

    # Openings over the keep-out
    openings = {}
    for layer in KEEPOUT_LAYERS:
        areas, first = compare_openings(old, new, layer)
        openings[layer] = areas[:2]
        tally("keep-out layer openings", 1, 0 if first is None else 1)
        if first is not None:
            box, state = first
            differ(f"OBS {layer}", f"opening differs over {areas[2]:.3f} um2, first at ({box[0]} {box[1]}) "
                                   f"to ({box[2]} {box[3]}), {state} in old and "
                                   f"{'covered' if state == 'open' else 'open'} in new")
    return differences, counts, openings


def main():
    parser = argparse.ArgumentParser(description="Drop-in check of a new LEF abstract against the old")
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()

    try:
        old = read_lef(args.old)
        new = read_lef(args.new)
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"compare_abstracts: FAIL, {error}")
        return 2
    differences, counts, openings = compare(old, new)

    for line in differences:
        print(f"DIFF {line}")
    print(f"{'item':<26s}{'compared':>10s}{'differ':>8s}")
    for item, (compared, differing) in counts.items():
        print(f"{item:<26s}{compared:>10d}{differing:>8d}")
    for layer, (old_area, new_area) in openings.items():
        print(f"open on {layer:<18s}{old_area:>14.3f} um2 old {new_area:>12.3f} um2 new")

    names = f"{old.name} {args.old} and {args.new}"
    if differences:
        print(f"compare_abstracts: FAIL, {len(differences)} differences in {names}")
        return 1
    print(f"compare_abstracts: PASS, {names} match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
