#!/usr/bin/env python3
"""The top's abstract LEF read back against the die and notch of its final DEF."""

import argparse
import sys

ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]


class ReadError(Exception):
    pass


def number(word, scale):
    try:
        return round(float(word) * scale)
    except ValueError:
        raise ReadError(f"'{word}' is not a number") from None


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def subtract(rect, hole):
    if not overlaps(rect, hole):
        return [rect]
    x0, y0, x1, y1 = rect
    low, high = max(y0, hole[1]), min(y1, hole[3])
    pieces = []
    if y0 < hole[1]:
        pieces.append((x0, y0, x1, hole[1]))
    if y1 > hole[3]:
        pieces.append((x0, hole[3], x1, y1))
    if x0 < hole[0]:
        pieces.append((x0, low, hole[0], high))
    if x1 > hole[2]:
        pieces.append((hole[2], low, x1, high))
    return pieces


def polygon_rects(points):
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 != x1 and y0 != y1:
            raise ReadError("polygon with a slanted edge")
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
    heights = sorted({y for _, y in points})
    rects = []
    for low, high in zip(heights, heights[1:]):
        crossings = sorted(x for x, bottom, top in edges if bottom <= low and top >= high)
        for west, east in zip(crossings[0::2], crossings[1::2]):
            if east > west:
                rects.append((west, low, east, high))
    return rects


def statements(path):
    """Statements of a LEF or DEF file as word lists with their line numbers, comments dropped."""
    words = []
    start = None
    with open(path) as text:
        for line_number, line in enumerate(text, 1):
            for word in line.split("#")[0].replace(";", " ; ").split():
                if start is None:
                    start = line_number
                words.append(word)
                if word == ";":
                    yield start, words
                    words = []
                    start = None
            # Block openings and ends carry no semicolon
            if words and words[0] in ("END", "PORT", "OBS", "PIN", "MACRO", "UNITS", "PROPERTYDEFINITIONS"):
                yield start, words
                words = []
                start = None
    if words:
        raise ReadError(f"line {start}: file ends inside a statement")


# Abstract
def read_lef(path):
    units = None
    macro = None
    size = None
    shapes = []
    section = None
    pin = None
    layer = None
    for line, words in statements(path):
        try:
            keyword = words[0]
            if section in ("PORT", "OBS"):
                if words == ["END"]:
                    section = "PIN" if section == "PORT" else "MACRO"
                elif keyword == "LAYER" and len(words) >= 3:
                    layer = words[1]
                elif keyword in ("RECT", "POLYGON"):
                    if units is None or layer is None:
                        raise ReadError(f"{keyword} before UNITS or LAYER")
                    mask = 2 if len(words) > 2 and words[1] == "MASK" else 0
                    values = [number(word, units) for word in words[1 + mask:-1]]
                    if keyword == "RECT" and len(values) == 4:
                        x0, y0, x1, y1 = values
                        rects = [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]
                    elif keyword == "POLYGON" and len(values) >= 8 and len(values) % 2 == 0:
                        rects = polygon_rects(list(zip(values[0::2], values[1::2])))
                    else:
                        raise ReadError(f"{keyword} with {len(values)} coordinates")
                    owner = "obstruction" if section == "OBS" else f"pin {pin}"
                    shapes.extend((layer, owner, rect) for rect in rects)
                elif not (section == "PORT" and keyword == "CLASS"):
                    raise ReadError(f"unexpected {keyword}")
            elif section == "PIN":
                if keyword == "PORT":
                    section = "PORT"
                    layer = None
                elif words == ["END", pin]:
                    section = "MACRO"
                elif words[-1] != ";":
                    raise ReadError(f"unexpected {' '.join(words)}")
            elif section == "MACRO":
                if keyword == "PIN" and len(words) == 2:
                    section = "PIN"
                    pin = words[1]
                elif keyword == "OBS":
                    section = "OBS"
                    layer = None
                elif keyword == "SIZE":
                    if len(words) != 5 or words[2] != "BY" or units is None:
                        raise ReadError("SIZE not read")
                    size = (number(words[1], units), number(words[3], units))
                elif words == ["END", macro]:
                    section = None
                elif words[-1] != ";":
                    raise ReadError(f"unexpected {' '.join(words)}")
            elif section == "UNITS":
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4:
                    units = int(words[2])
                elif words == ["END", "UNITS"]:
                    section = None
            elif section == "PROPERTYDEFINITIONS":
                if words == ["END", "PROPERTYDEFINITIONS"]:
                    section = None
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                section = keyword
            elif keyword == "MACRO" and len(words) == 2 and macro is None:
                section = "MACRO"
                macro = words[1]
            elif words == ["END", "LIBRARY"]:
                section = "LIBRARY END"
            elif section == "LIBRARY END" or words[-1] != ";":
                raise ReadError(f"unexpected {' '.join(words)}")
        except ReadError as error:
            raise ReadError(f"{path} line {line}: {error}") from None
    if section != "LIBRARY END":
        raise ReadError(f"{path}: no complete MACRO and END LIBRARY")
    if size is None:
        raise ReadError(f"{path}: no SIZE")
    return units, macro, size, shapes


# Die and notch
# The notch is the hard placement blockage that reaches the die's northeast corner.
def read_def(path, lef_units):
    units = None
    design = None
    die = None
    corner_blockages = []
    in_blockages = False
    for line, words in statements(path):
        keyword = words[0]
        if keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif keyword == "DESIGN":
            design = words[1]
        elif keyword == "DIEAREA":
            points = [word for word in words[1:-1] if word not in "()"]
            if len(points) != 4 or units is None:
                raise ReadError(f"{path} line {line}: DIEAREA is not a rectangle")
            die = tuple(number(word, lef_units / units) for word in points)
        elif keyword == "BLOCKAGES":
            in_blockages = True
        elif in_blockages and words == ["END", "BLOCKAGES"]:
            break
        elif in_blockages and words[:2] == ["-", "PLACEMENT"]:
            if "SOFT" in words or "PARTIAL" in words or "RECT" not in words or die is None:
                continue
            start = words.index("RECT")
            points = [word for word in words[start + 1:start + 9] if word not in "()"]
            box = tuple(number(word, lef_units / units) for word in points)
            if box[2:] == die[2:]:
                corner_blockages.append(box)
    if design is None or die is None:
        raise ReadError(f"{path}: no DESIGN or DIEAREA")
    if len(corner_blockages) != 1:
        raise ReadError(f"{path}: {len(corner_blockages)} hard placement blockages reach the die's northeast corner, "
                        "one expected")
    return design, die, corner_blockages[0]


def um(value, units):
    digits = len(str(units)) - 1
    text = f"{value / units:.{digits}f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="the top's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    arguments = parser.parse_args()

    try:
        units, macro, size, shapes = read_lef(arguments.lef)
        design, die, notch = read_def(arguments.def_file, units)
    except (OSError, ReadError, UnicodeDecodeError) as error:
        print(f"FAIL lef_check: {error}")
        return 1

    failures = []
    box = (0, 0, size[0], size[1])
    if macro != design:
        failures.append(f"macro {macro} is not the DEF's design {design}")
    if die != box:
        failures.append(f"SIZE {um(size[0], units)} x {um(size[1], units)} is not the die "
                        f"({', '.join(um(value, units) for value in die)})")
    l_shape = subtract(die, notch)
    print(f"{macro}: bounding box {um(size[0], units)} x {um(size[1], units)} um, notch from "
          f"({um(notch[0], units)}, {um(notch[1], units)}) to ({um(notch[2], units)}, {um(notch[3], units)})")

    # Per layer: nothing in the notch or outside the box, and on every
    # routing layer the whole L blocked or pinned
    layers = {layer for layer, _, _ in shapes}
    print(f"{'layer':<7} {'obstructions':>12} {'pin shapes':>10} {'in notch':>8} {'L uncovered um2':>16}")
    for layer in ROUTING_LAYERS + sorted(layers - set(ROUTING_LAYERS)):
        own = [(owner, rect) for name, owner, rect in shapes if name == layer]
        obstructions = sum(owner == "obstruction" for owner, _ in own)
        in_notch = 0
        for owner, rect in own:
            corners = " ".join(um(value, units) for value in rect)
            if overlaps(rect, notch):
                in_notch += 1
                failures.append(f"{layer} {owner} ({corners}) enters the notch")
            if not inside(rect, box):
                failures.append(f"{layer} {owner} ({corners}) lies outside the bounding box")
        uncovered = list(l_shape)
        for _, rect in own:
            uncovered = [piece for part in uncovered for piece in subtract(part, rect)]
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in uncovered) / units / units
        routing = layer in ROUTING_LAYERS
        print(f"{layer:<7} {obstructions:>12} {len(own) - obstructions:>10} {in_notch:>8} "
              f"{f'{area:.3f}' if routing else '-':>16}")
        if routing and uncovered:
            first = " ".join(um(value, units) for value in uncovered[0])
            failures.append(f"{layer} leaves {area:.3f} um2 of the L open, first ({first})")

    for failure in failures:
        print(f"  {failure}")
    if failures:
        more = f", and {len(failures) - 1} more" if len(failures) > 1 else ""
        print(f"FAIL lef_check: {failures[0]}{more}")
        return 1
    print("PASS lef_check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
