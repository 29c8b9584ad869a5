#!/usr/bin/env python3
"""Rewrites the obstructions of the block's abstract to follow the L-shaped die: each layer that the written
abstract obstructs is covered over the die and nothing enters the notch. Every signal pin stands in a clearing of
its layer's widest spacing that runs out to the nearest side of the die, so that a wire can reach the pin on its
own layer, and the supply pins are left open. SIZE and the pins are kept as written."""

import argparse
import re
import sys
from pathlib import Path

from pin_order import DefError, edges, read_def

UNITS = 1000


class AbstractError(Exception):
    pass


def tech_lef(kit):
    match = re.search(r"set kit\(tech_lef\)\s+\{?([^}\s]+)", Path(kit).read_text())
    if not match:
        raise AbstractError(f"{kit} names no technology LEF")
    return match.group(1)


def spacing_margins(path):
    """{routing layer: widest spacing that any of its rules asks for, in um}."""
    margins = {}
    layer = None
    kind = None
    table = False
    definitions = False
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].replace('"', " ").replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS" or definitions:
            definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            continue
        if words[0] == "LAYER" and layer is None and len(words) > 1:
            layer, kind, table = words[1], None, False
            continue
        if layer is None:
            continue
        if words[0] == "END" and words[1:2] == [layer]:
            layer = None
            continue
        if words[0] == "TYPE":
            kind = words[1]
            if kind == "ROUTING":
                margins[layer] = 0.0
        if kind != "ROUTING":
            continue
        if words[0] == "SPACING" and len(words) > 1:
            margins[layer] = max(margins[layer], float(words[1]))
        elif words[0] == "SPACINGTABLE":
            table = True
        elif table and words[0] == "WIDTH":
            values = [float(word) for word in words[2:] if word != ";"]
            margins[layer] = max([margins[layer], *values])
        if table and ";" in words:
            table = False
    if not margins:
        raise AbstractError(f"{path} holds no routing layer")
    return margins


def dbu(value):
    return int(round(value * UNITS))


def clearing(shape, margin, sides, signal):
    """The box kept free around one pin shape, in database units."""
    layer, x0, y0, x1, y1 = shape
    box = [dbu(x0 - margin), dbu(y0 - margin), dbu(x1 + margin), dbu(y1 + margin)]
    if not signal:
        return layer, tuple(box)

    # out to the nearest side of the die
    def gap(side):
        _, (sx0, sy0), (sx1, sy1) = side
        return max(sx0 - x1, x0 - sx1, sy0 - y1, y0 - sy1, 0.0)

    _, (sx0, sy0), (sx1, sy1) = min(sides, key=gap)
    if sx0 == sx1:
        if sx0 >= x1:
            box[2] = max(box[2], dbu(sx0))
        else:
            box[0] = min(box[0], dbu(sx0))
    else:
        if sy0 >= y1:
            box[3] = max(box[3], dbu(sy0))
        else:
            box[1] = min(box[1], dbu(sy0))
    return layer, tuple(box)


def inside_intervals(outline, x):
    """The spans of y inside a rectilinear outline along the vertical line at x (between corners)."""
    crossings = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if y0 == y1 and min(x0, x1) < x < max(x0, x1):
            crossings.append(y0)
    crossings.sort()
    return list(zip(crossings[0::2], crossings[1::2]))


def subtract(intervals, holes):
    for low, high in sorted(holes):
        kept = []
        for start, end in intervals:
            if high <= start or low >= end:
                kept.append((start, end))
                continue
            if start < low:
                kept.append((start, low))
            if high < end:
                kept.append((high, end))
        intervals = kept
    return intervals


def decompose(outline, holes):
    """Rectangles that cover the outline less the holes, from vertical slabs joined where they agree."""
    xs = {x for x, _ in outline}
    for x0, _, x1, _ in holes:
        xs.update((x0, x1))
    left, right = min(x for x, _ in outline), max(x for x, _ in outline)
    xs = sorted(x for x in xs if left <= x <= right)
    rectangles = []
    open_spans = {}
    for start, end in zip(xs, xs[1:]):
        middle = (start + end) / 2
        spans = inside_intervals(outline, middle)
        spans = subtract(spans, [(y0, y1) for x0, y0, x1, y1 in holes if x0 <= start and x1 >= end])
        current = {}
        for span in spans:
            current[span] = open_spans.pop(span, start)
        for (low, high), began in open_spans.items():
            rectangles.append((began, low, start, high))
        open_spans = current
    for (low, high), began in open_spans.items():
        rectangles.append((began, low, xs[-1], high))
    return rectangles


def transposed(points):
    return [(y, x) for x, y in points]


def cover(outline, holes):
    """The smaller of the vertical and horizontal decompositions."""
    across = decompose(outline, holes)
    along = [(x0, y0, x1, y1) for y0, x0, y1, x1 in
             decompose(transposed(outline), [(y0, x0, y1, x1) for x0, y0, x1, y1 in holes])]
    return sorted(min(across, along, key=len), key=lambda box: (box[1], box[0]))


def number(value):
    text = f"{value / UNITS:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def obstruction_section(text, path):
    starts = [match.start() for match in re.finditer(r"^  OBS\s*$", text, re.M)]
    if len(starts) != 1:
        raise AbstractError(f"{path}: {len(starts)} OBS sections, one expected")
    end = re.compile(r"^  END\s*$", re.M).search(text, starts[0])
    if not end:
        raise AbstractError(f"{path}: OBS section without END")
    layers = []
    for line in text[starts[0]:end.start()].splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and words[1] not in layers:
            layers.append(words[1])
    return starts[0], end.end(), layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as written from the database")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die outline and the pins")
    parser.add_argument("--kit", required=True, help="kit settings, for the technology LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        margins = spacing_margins(tech_lef(args.kit))
        outline, pins = read_def(args.def_file)
        text = Path(args.lef).read_text()
        start, end, layers = obstruction_section(text, args.lef)
    except (AbstractError, DefError, OSError, ValueError) as error:
        print(f"ABSTRACT NOT SHAPED: {error}")
        return 1

    die = [(dbu(x), dbu(y)) for x, y in outline]
    sides = edges(outline)
    holes = {}
    for pin in pins:
        for shape in pin["shapes"]:
            if shape[0] not in margins:
                print(f"ABSTRACT NOT SHAPED: pin {pin['name']} is on {shape[0]}, not a routing layer")
                return 1
            # Supply pins are reached from above through their own shapes, and the M9 straps stand only 1 um
            # apart, so the obstruction abuts them without a clearing.
            signal = pin["use"] == "SIGNAL"
            layer, box = clearing(shape, margins[shape[0]] if signal else 0.0, sides, signal)
            holes.setdefault(layer, []).append(box)

    lines = ["  OBS"]
    counts = []
    for layer in layers:
        rectangles = cover(die, holes.get(layer, []))
        counts.append(f"{layer} {len(rectangles)}")
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {' '.join(number(value) for value in box)} ;" for box in rectangles]
    lines.append("  END")
    Path(args.out).write_text(text[:start] + "\n".join(lines) + text[end:])
    print(f"Abstract {Path(args.out).name}: obstructions on the L-shaped die, {', '.join(counts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
