#!/usr/bin/env python3
"""Writes the [power] sources of the sign-off configuration: the chip's supply bumps over the block's M9 straps.

Each rail has a bump over every second M9 strap of its net, in rows a bump pitch apart, with the rows of VDD
and VSS staggered by half a pitch. A bump feeds its strap at three points along the pad.
"""

import argparse
import re
from collections import defaultdict


def m9_straps(def_file):
    """{net: [(x, y_low, y_high)]} of the M9 stripes, in um."""
    straps = defaultdict(list)
    units = 1000.0
    net = None
    in_special = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                stripe = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if stripe and net:
                    x0, y0, x1, y1 = (int(value) / units for value in stripe.groups())
                    if x0 == x1:
                        straps[net].append((x0, min(y0, y1), max(y0, y1)))
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, default=45.0, help="bump pitch of one rail along the straps, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size, um")
    arguments = parser.parse_args()

    straps = m9_straps(arguments.def_file)
    lines = []
    for rank, net in enumerate(("VDD", "VSS")):
        points = []
        for index, (x, low, high) in enumerate(sorted(straps[net])):
            if index % 2:
                continue
            y = low + arguments.pitch / 2 + rank * arguments.pitch / 2
            while y + arguments.pad / 2 <= high:
                for offset in (-arguments.pad * 3 / 8, 0.0, arguments.pad * 3 / 8):
                    points.append(f'["M9", {x:.3f}, {y + offset:.3f}]')
                y += arguments.pitch
        lines.append(f"sources.{net} = [\n  " + ",\n  ".join(points) + ",\n]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
