#!/usr/bin/env python3
"""Writes the block's pin order from the final DEF: every pin with its edge, layer, order and position."""

import argparse
import csv
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")


class DefError(Exception):
    pass


def read_def(path):
    """The die outline as (x, y) corners in um, and the pins as dicts of name, direction, use and shapes.

    A shape is (layer, x_low, y_low, x_high, y_high) in um, placed on the die.
    """
    units = None
    outline = []
    pins = []
    pin = None
    shapes = []
    count = None
    in_pins = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(words[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    outline = [(x / units, y / units) for x, y in zip(values[0::2], values[1::2])]
                    if len(outline) == 2:
                        (x0, y0), (x1, y1) = outline
                        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                elif line.startswith("PINS "):
                    in_pins = True
                    count = int(words[1])
                continue
            if line.startswith("END PINS"):
                break
            start = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)$", line)
            if start:
                pin = {"name": start.group(1), "direction": None, "use": "SIGNAL", "shapes": []}
                pins.append(pin)
                rest = start.group(3)
            elif pin is None:
                raise DefError(f"{path}:{number}: pin data before the first pin")
            else:
                rest = line
            for keyword, value in re.findall(r"\+ (DIRECTION|USE) (\w+)", rest):
                pin[keyword.lower()] = value
            layer = re.search(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
            if layer:
                shapes.append((layer.group(1), *[int(value) for value in layer.groups()[1:]]))
            place = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                if place.group(4) != "N":
                    raise DefError(f"{path}:{number}: pin {pin['name']} has orientation {place.group(4)}, only N is read")
                x, y = int(place.group(2)), int(place.group(3))
                for name, x_low, y_low, x_high, y_high in shapes:
                    pin["shapes"].append((name, (x + x_low) / units, (y + y_low) / units,
                                          (x + x_high) / units, (y + y_high) / units))
                shapes = []
            known = re.sub(r"\+ (NET|DIRECTION|USE|LAYER|FIXED|PLACED|COVER|MASK) [^+;]*|\+ (SPECIAL|PORT)|;", "", rest)
            if known.strip():
                raise DefError(f"{path}:{number}: unread pin data '{known.strip()}'")
    if units is None or len(outline) < 4:
        raise DefError(f"{path}: no units or die area")
    if count is None or count != len(pins):
        raise DefError(f"{path}: {len(pins)} pins read, the PINS section gives {count}")
    for pin in pins:
        if pin["direction"] is None or not pin["shapes"]:
            raise DefError(f"{path}: pin {pin['name']} has no direction or no placed shape")
    return outline, pins


def inside(outline, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def edges(outline):
    """Names and ends of the outline's sides. A side off the bounding box is a side of the notch, named by
    the side of the notch that it forms."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    named = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 == x1:
            if x0 == min(xs):
                name = "west"
            elif x0 == max(xs):
                name = "east"
            else:
                name = "notch west" if inside(outline, x0 - 0.01, (y0 + y1) / 2) else "notch east"
        elif y0 == y1:
            if y0 == min(ys):
                name = "south"
            elif y0 == max(ys):
                name = "north"
            else:
                name = "notch south" if inside(outline, (x0 + x1) / 2, y0 - 0.01) else "notch north"
        else:
            raise DefError(f"outline side ({x0}, {y0}) to ({x1}, {y1}) is not straight")
        named.append((name, (min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1))))
    return named


def nearest_edge(sides, x, y):
    def distance(side):
        _, (x0, y0), (x1, y1) = side
        return abs(min(max(x, x0), x1) - x) + abs(min(max(y, y0), y1) - y)
    return min(sides, key=distance)


def centre(shape):
    _, x_low, y_low, x_high, y_high = shape
    return (x_low + x_high) / 2, (y_low + y_high) / 2


def pin_order(outline, pins):
    """Rows of the pin order. Signal pins count along their edge from its west or south end; supply pins,
    one row a shape, count from the west and then the south."""
    sides = edges(outline)
    rows = []
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            for shape in pin["shapes"]:
                rows.append([pin, "area", shape])
            continue
        if len(pin["shapes"]) != 1:
            raise DefError(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        rows.append([pin, nearest_edge(sides, *centre(shape))[0], shape])
    ordered = []
    for edge in dict.fromkeys([name for name, _, _ in sides] + ["area"]):
        group = [row for row in rows if row[1] == edge]
        vertical = edge in ("west", "east", "notch west", "notch east")
        group.sort(key=lambda row: (row[0]["use"], centre(row[2])[1], centre(row[2])[0]) if vertical
                   else (row[0]["use"], centre(row[2])[0], centre(row[2])[1]))
        if edge == "area":
            for use in SUPPLY_USES:
                for order, row in enumerate([row for row in group if row[0]["use"] == use], 1):
                    ordered.append(row + [order])
        else:
            ordered.extend(row + [order] for order, row in enumerate(group, 1))
    return ordered


COLUMNS = ["pin", "direction", "use", "edge", "layer", "order", "x_um", "y_um", "width_um", "height_um"]


def table_rows(rows):
    """The pin order as the lines of its table, header first, every field as text."""
    lines = [COLUMNS]
    for pin, edge, shape, order in rows:
        x, y = centre(shape)
        lines.append([pin["name"], pin["direction"].lower(), pin["use"].lower(), edge, shape[0], str(order),
                      f"{x:.3f}", f"{y:.3f}", f"{shape[3] - shape[1]:.3f}", f"{shape[4] - shape[2]:.3f}"])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        outline, pins = read_def(args.def_file)
        rows = pin_order(outline, pins)
    except DefError as error:
        print(f"PIN ORDER FAILED: {error}")
        return 1
    with open(args.out, "w", newline="") as stream:
        csv.writer(stream).writerows(table_rows(rows))
    counts = {}
    for _, edge, _, _ in rows:
        counts[edge] = counts.get(edge, 0) + 1
    print("Pins:", ", ".join(f"{edge} {count}" for edge, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
