#!/usr/bin/env python3
"""Writes [power] sources for the chip's drop estimate: supply bumps over the block's M9 straps.

The sign-off feeds the block from its M9 supply pins. This estimate assumes a square array of bumps over
the die, centred on it, with VDD and VSS alternating in a checkerboard of the given phase. A bump feeds every M9 strap of its net that lies under its pad, at three points along the pad.
Bumps whose pad is not wholly over the die, or over no strap of their net, are left out.
"""

import argparse
import re
from collections import defaultdict


def read_def(def_file):
    """The die outline as a list of (x, y) corners and {net: [(x, y_low, y_high, width)]} of the M9 stripes, in um."""
    straps = defaultdict(list)
    outline = []
    units = 1000.0
    net = None
    in_special = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) / units for value in re.findall(r"-?\d+", line)]
                outline = list(zip(values[0::2], values[1::2]))
                if len(outline) == 2:
                    (x0, y0), (x1, y1) = outline
                    outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                stripe = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if stripe and net:
                    width, x0, y0, x1, y1 = (int(value) / units for value in stripe.groups())
                    if x0 == x1:
                        straps[net].append((x0, min(y0, y1), max(y0, y1), width))
    return outline, straps


def inside(outline, x, y):
    """Whether a point lies inside a rectilinear polygon, by ray casting."""
    result = False
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch of the array, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size, um")
    parser.add_argument("--phase", type=int, choices=(0, 1), default=0,
                        help="0: a VDD bump at the south-west corner of the array; 1: a VSS bump there")
    parser.add_argument("--east", type=float, help="centre of the easternmost bump column, um; default: the array is centred")
    arguments = parser.parse_args()

    outline, straps = read_def(arguments.def_file)
    pitch = arguments.pitch
    half = arguments.pad / 2
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    columns = int((max(xs) - min(xs) - arguments.pad) // pitch) + 1
    rows = int((max(ys) - min(ys) - arguments.pad) // pitch) + 1
    x_first = (min(xs) + max(xs)) / 2 - (columns - 1) * pitch / 2
    if arguments.east is not None:
        columns = int((arguments.east - half - min(xs)) // pitch) + 1
        x_first = arguments.east - (columns - 1) * pitch
    y_first = (min(ys) + max(ys)) / 2 - (rows - 1) * pitch / 2

    points = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    for row in range(rows):
        for column in range(columns):
            x = x_first + column * pitch
            y = y_first + row * pitch
            corners = [(x - half, y - half), (x + half, y - half), (x + half, y + half), (x - half, y + half)]
            if not all(inside(outline, *corner) for corner in corners):
                continue
            net = "VDD" if (row + column + arguments.phase) % 2 == 0 else "VSS"
            fed = []
            for strap_x, low, high, width in straps[net]:
                if abs(strap_x - x) + width / 2 <= half and low <= y - half and y + half <= high:
                    for offset in (-arguments.pad * 3 / 8, 0.0, arguments.pad * 3 / 8):
                        fed.append(f'["M9", {strap_x:.3f}, {y + offset:.3f}]')
            if fed:
                bumps[net] += 1
                points[net].extend(fed)

    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"# {net}: {bumps[net]} bumps")
        lines.append(f"sources.{net} = [\n  " + ",\n  ".join(points[net]) + ",\n]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
