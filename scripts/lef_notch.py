#!/usr/bin/env python3
"""Cut a block's notch out of the obstructions of its abstract LEF."""

import argparse
import os
import sys


class LefError(Exception):
    pass


def to_dbu(word, units):
    try:
        return round(float(word) * units)
    except ValueError:
        raise LefError(f"'{word}' is not a number") from None


def format_um(value, units):
    digits = len(str(units)) - 1
    text = f"{value / units:.{digits}f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def polygon_rects(points):
    """Rectilinear polygon as rectangles, one band between each pair of vertex heights."""
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 != x1 and y0 != y1:
            raise LefError("polygon with a slanted edge")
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


def cut(rect, notch):
    """The parts of a rectangle outside the notch: south, north, west, east."""
    if not overlaps(rect, notch):
        return [rect]
    x0, y0, x1, y1 = rect
    nx0, ny0, nx1, ny1 = notch
    low, high = max(y0, ny0), min(y1, ny1)
    pieces = []
    if y0 < ny0:
        pieces.append((x0, y0, x1, ny0))
    if y1 > ny1:
        pieces.append((x0, ny1, x1, y1))
    if x0 < nx0:
        pieces.append((x0, low, nx0, high))
    if x1 > nx1:
        pieces.append((nx1, low, x1, high))
    return pieces


def shape(words, units):
    """RECT or POLYGON statement as its mask words and rectangles."""
    mask = words[1:3] if len(words) > 2 and words[1] == "MASK" else []
    numbers = [to_dbu(word, units) for word in words[1 + len(mask):-1]]
    if words[0] == "RECT":
        if len(numbers) != 4:
            raise LefError("RECT without four coordinates")
        x0, y0, x1, y1 = numbers
        return mask, [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]
    if len(numbers) < 8 or len(numbers) % 2:
        raise LefError("POLYGON without pairs of coordinates")
    return mask, polygon_rects(list(zip(numbers[0::2], numbers[1::2])))


def rewrite(lines, notch_um):
    units = None
    for line in lines:
        words = line.split()
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
    if units is None:
        raise LefError("no DATABASE MICRONS in UNITS")
    notch = tuple(round(value * units) for value in notch_um)

    out = []
    section = None
    pin = None
    statement = []
    cut_from = 0
    cut_to = 0
    pin_shapes = 0
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        try:
            if section is None:
                out.append(line)
                if words[:1] == ["PIN"] and len(words) > 1:
                    pin = words[1]
                elif words == ["PORT"]:
                    section = "PORT"
                    layer = None
                elif words == ["OBS"]:
                    section = "OBS"
                    layer = None
                    layer_lines = []
                continue
            if not statement and not words:
                out.append(line)
                continue
            if not statement and words == ["END"]:
                section = None
                out.append(line)
                continue
            if not statement:
                indent = line[:len(line) - len(line.lstrip())]
                statement_lines = []
            statement += words
            statement_lines.append(line)
            if statement[-1] != ";":
                continue
            keyword = statement[0]

            # Pin shapes stay as written
            if section == "PORT":
                if keyword == "LAYER":
                    layer = statement[1]
                elif keyword in ("RECT", "POLYGON"):
                    if layer is None:
                        raise LefError(f"{keyword} before LAYER")
                    _, rects = shape(statement, units)
                    for rect in rects:
                        if overlaps(rect, notch):
                            corners = " ".join(format_um(value, units) for value in rect)
                            raise LefError(f"pin {pin} on {layer} enters the notch ({corners})")
                    pin_shapes += 1
                elif keyword != "CLASS":
                    raise LefError(f"{keyword} in a pin's port")
                out.extend(statement_lines)

            # Obstructions clipped to the notch
            else:
                if keyword == "LAYER":
                    layer = statement[1]
                    layer_lines = statement_lines
                elif keyword in ("RECT", "POLYGON"):
                    if layer is None:
                        raise LefError(f"{keyword} before LAYER")
                    mask, rects = shape(statement, units)
                    cut_from += 1
                    for rect in rects:
                        for piece in cut(rect, notch):
                            out.extend(layer_lines)
                            layer_lines = []
                            corners = " ".join(format_um(value, units) for value in piece)
                            out.append(f"{indent}RECT {' '.join(mask + [corners])} ;\n")
                            cut_to += 1
                else:
                    raise LefError(f"{keyword} in the obstructions")
            statement = []
        except LefError as error:
            raise LefError(f"line {number}: {error}") from None
    if section is not None or statement:
        raise LefError("file ends inside a pin or the obstructions")
    return out, cut_from, cut_to, pin_shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract LEF, rewritten in place")
    parser.add_argument("--notch", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="notch corners in um")
    arguments = parser.parse_args()

    try:
        with open(arguments.lef) as lef:
            lines = lef.readlines()
        out, cut_from, cut_to, pin_shapes = rewrite(lines, arguments.notch)
    except (OSError, LefError) as error:
        print(f"{arguments.lef}: {error}")
        return 1
    if not cut_from:
        print(f"{arguments.lef}: no obstructions")
        return 1

    temporary = arguments.lef + ".notch"
    with open(temporary, "w") as lef:
        lef.writelines(out)
    os.replace(temporary, arguments.lef)
    x0, y0, x1, y1 = arguments.notch
    print(f"{arguments.lef}: notch ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um cut out, "
          f"{cut_from} obstructions now {cut_to}, {pin_shapes} pin shapes clear of it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
