#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION_TOLERANCE = 0.005
SLVT_SHARE = 0.35
TOP_SIGNAL_LAYER = 7
SPARE_DISTANCE = 25.0
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PASS = {"ICG": "CLK", "BUF": "A", "INV": "A", "CKINV": "A", "HB": "A"}


def read_settings(path, array="block", settings=None):
    """One array of a flow settings file, following its source lines in order, as Tcl reads them."""
    settings = {} if settings is None else settings
    for line in Path(path).read_text().replace("\\\n", " ").splitlines():
        sourced = re.match(r"source\s+(\S+)$", line.strip())
        if sourced:
            read_settings(sourced.group(1), array, settings)
            continue
        match = re.match(rf"set {array}\((\w+)\)\s+(.+)$", line.strip())
        if match:
            value = match.group(2).strip()
            expression = re.match(r"\[expr \{(.+)\}\]$", value)
            if expression:
                value = str(eval(expression.group(1), {"__builtins__": {}}))
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_kit(path):
    kit = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set kit\(([\w,]+)\)\s+(.+)$", line)
        if match:
            kit[match.group(1)] = re.findall(r"\{([^}]*)\}", match.group(2)) or [match.group(2)]
    return kit


def read_lef(paths):
    """Size of each master, for blocks the side that their signal pins face, and the direction of each pin."""
    sizes, sides, directions = {}, {}, defaultdict(dict)
    for path in paths:
        macro, pin, use, xs, block = None, None, None, [], False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, xs, block = words[1], [], False
            elif words[0] == "CLASS" and macro and pin is None:
                block = words[1] == "BLOCK"
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif words[0] == "DIRECTION" and pin and macro:
                directions[macro][pin] = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "RECT" and pin and use == "SIGNAL" and macro:
                xs.append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    if block and xs and macro in sizes:
                        mean = sum(xs) / len(xs)
                        sides[macro] = "west" if mean < sizes[macro][0] / 2 else "east"
                    macro = None
    return sizes, sides, directions


def statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        return []
    return [part.strip() for part in body.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    return parse_def(Path(path).read_text())


def parse_def(text):
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text).group(1))]
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", item)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        components[words[1]] = (words[2], location)
    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layers = re.findall(r"\+ LAYER (\w+)", item)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None
        shapes = [(layer,) + tuple(int(value) / scale for value in box)
                  for layer, *box in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)]
        pins[name] = (layers, location, "+ SPECIAL" in item, shapes)
    nets = {}
    wires = defaultdict(int)
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item):
            wires[layer] += 1
    return die, components, pins, nets, wires


def signed_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return total / 2


def outline(points):
    """A die area as its corners, counter-clockwise from the lowest of the westernmost."""
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if signed_area(points) < 0:
        points = points[::-1]
    start = points.index(min(points))
    return points[start:] + points[:start]


def pin_side(points, location):
    """The side of an outline nearest a point, and the point's place along that side. Sides at the outline's
    extremes take a compass name, and the others their coordinate."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    x, y = location
    best = None
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1:
            low, high = sorted((y0, y1))
            distance = abs(x - x0) + max(0.0, low - y, y - high)
            name = "west" if x0 == min(xs) else "east" if x0 == max(xs) else f"x = {x0:.3f}"
            along = y
        else:
            low, high = sorted((x0, x1))
            distance = abs(y - y0) + max(0.0, low - x, x - high)
            name = "south" if y0 == min(ys) else "north" if y0 == max(ys) else f"y = {y0:.3f}"
            along = x
        if best is None or distance < best[0]:
            best = (distance, name, along)
    return best[1], best[2]


def compare_slot(level, slot, layout, macro_masters):
    """Faults of a level against the slot that it must fit, as (name, message) by kind, and the number of pins,
    sides and macros compared. The macros are those of the layout that gave the slot."""
    faults = {"outline": [], "pins": [], "order": [], "macros": []}
    level_outline = outline(level[0])
    slot_outline = outline(slot[0])
    if level_outline != slot_outline:
        faults["outline"].append(("die", f"{level_outline}, in the slot {slot_outline}"))

    level_pins = {name: pin for name, pin in level[2].items() if not pin[2]}
    slot_pins = {name: pin for name, pin in slot[2].items() if not pin[2]}
    for name in sorted(set(slot_pins) - set(level_pins)):
        faults["pins"].append((name, "is missing"))
    for name in sorted(set(level_pins) - set(slot_pins)):
        faults["pins"].append((name, "is not in the slot"))
    sides = {"level": {}, "slot": {}}
    for name in sorted(set(slot_pins) & set(level_pins)):
        _, level_location, _, level_shapes = level_pins[name]
        _, slot_location, _, slot_shapes = slot_pins[name]
        if level_location is None or slot_location is None:
            faults["pins"].append((name, "is not placed"))
            continue
        level_side = pin_side(level_outline, level_location)
        slot_side = pin_side(slot_outline, slot_location)
        sides["level"].setdefault(level_side[0], []).append((level_side[1], name))
        sides["slot"].setdefault(slot_side[0], []).append((slot_side[1], name))
        level_layers = " ".join(shape[0] for shape in level_shapes)
        slot_layers = " ".join(shape[0] for shape in slot_shapes)
        if level_layers != slot_layers:
            faults["pins"].append((name, f"is on {level_layers}, in the slot on {slot_layers}"))
        elif level_location != slot_location or level_shapes != slot_shapes:
            faults["pins"].append((name, f"is at {level_location}, in the slot at {slot_location}"))
        if level_side[0] != slot_side[0]:
            faults["pins"].append((name, f"is on the {level_side[0]} side, in the slot on the {slot_side[0]} side"))

    all_sides = sorted(set(sides["level"]) | set(sides["slot"]))
    for side in all_sides:
        order = [name for _, name in sorted(sides["level"].get(side, []))]
        wanted = [name for _, name in sorted(sides["slot"].get(side, []))]
        if order != wanted:
            index = next((i for i, pair in enumerate(zip(order, wanted)) if pair[0] != pair[1]), min(len(order), len(wanted)))
            here = order[index] if index < len(order) else "no pin"
            there = wanted[index] if index < len(wanted) else "no pin"
            faults["order"].append((side, f"side: pin {index + 1} is {here}, in the slot {there}"))

    level_macros = {name: part for name, part in level[1].items() if part[0] in macro_masters}
    slot_macros = {name: part for name, part in layout[1].items() if part[0] in macro_masters}
    for name in sorted(set(slot_macros) | set(level_macros)):
        if name not in level_macros:
            faults["macros"].append((name, "is missing"))
        elif name not in slot_macros:
            faults["macros"].append((name, "is not in the block's layout"))
        elif level_macros[name] != slot_macros[name]:
            master, place = level_macros[name]
            faults["macros"].append((name, f"is {master} at {place}, in the block's layout {slot_macros[name][0]} at "
                                           f"{slot_macros[name][1]}"))
    counts = {"pins": len(slot_pins), "order": len(all_sides), "macros": len(slot_macros)}
    return faults, counts


def tcl_words(value):
    """The words of a Tcl list of one level, a braced group as one word."""
    return [group if group or not word else word for group, word in re.findall(r"\{([^{}]*)\}|(\S+)", value)]


def parse_rows(text):
    """The DEF's database units and its rows as (y, x start, x end, site width), in those units."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(y), int(x), int(x) + int(count) * int(step), int(step))
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    return units, rows


def rounded(value):
    """Rounds half away from zero, as Tcl does, for positive values."""
    return math.floor(value + 0.5)


def spare_plan(settings):
    """The spare cells' plan from the flow's settings: grid pitches and reach in um, the cluster's cells as (role,
    master), the inputs tied high by role and the clusters moved to an end of their channel."""
    pitch_x, pitch_y = (float(value) for value in settings["spare_pitch"].split())
    words = settings["spare_cells"].split()
    high = tcl_words(settings["spare_tied_high"])
    ends = settings.get("spare_channel_ends", "").split()
    return {"pitch": (pitch_x, pitch_y), "reach": float(settings["spare_reach"]),
            "cells": list(zip(words[0::2], words[1::2])),
            "high": {role: pins.split() for role, pins in zip(high[0::2], high[1::2])},
            "ends": dict(zip(ends[0::2], ends[1::2]))}


def spare_points(units, rows, plan, sizes):
    """The grid points of the spare clusters as name: (x, y) in um. Grid rows stand a pitch apart from half a pitch
    above the lowest cell row, each on the boundary of two cell rows. Each span that both cell rows share and that
    holds a cluster's wider row of cells is cut into the fewest equal parts no longer than the pitch along the row,
    and a point stands in the middle of each part. A point moved to a channel's end goes south or north to the last
    pair of cell rows whose shared span around it is still the one at the grid row."""
    widths = [rounded(sizes[master][0] * units) for _, master in plan["cells"]]
    site = min(row[3] for row in rows)
    lower = upper = 0
    for width in widths:
        if lower + width <= sum(widths) // 2 + site:
            lower += width
        else:
            upper += width
    cluster = max(lower, upper)
    pitch_x, pitch_y = (rounded(pitch * units) for pitch in plan["pitch"])
    by_height = defaultdict(list)
    for y, start, end, _ in rows:
        by_height[y].append((start, end))
    heights = sorted(by_height)
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    def shared_spans(y):
        spans = []
        for a in by_height.get(y - row_height, []):
            for b in by_height.get(y, []):
                start, end = max(a[0], b[0]), min(a[1], b[1])
                if end > start:
                    spans.append((start, end))
        return spans

    def span_around(y, x):
        return next((span for span in shared_spans(y) if span[0] <= x < span[1]), None)

    points = {}
    index = 0
    while True:
        y = heights[0] + rounded((index + 0.5) * pitch_y / row_height) * row_height
        if y > heights[-1]:
            break
        spans = [span for span in shared_spans(y) if span[1] - span[0] >= cluster]
        column = 0
        for start, end in sorted(spans):
            parts = -(-(end - start) // pitch_x)
            for part in range(parts):
                column += 1
                x = start + rounded((part + 0.5) * (end - start) / parts)
                points[f"r{index + 1}c{column}"] = (x, y)
        index += 1
    for name, direction in plan.get("ends", {}).items():
        if name not in points:
            raise ValueError(f"spare cluster {name} is not on the grid")
        x, y = points[name]
        span = span_around(y, x)
        step = -row_height if direction == "south" else row_height
        while span_around(y + step, x) == span:
            y += step
        points[name] = (x, y)
    return {name: (x / units, y / units) for name, (x, y) in points.items()}


SPARE_NAME = re.compile(r"spare_(r\d+c\d+)_([a-z0-9]+)_(\d+)$")


def compare_spares(components, nets, units, rows, plan, sizes, directions):
    """Faults of the spare cells against their plan, as (name, message) by kind, and the grid's points. Each grid
    point must hold one cluster of the plan's cells, centred within the reach, with every input on the cluster's
    tie net of its value or, for a clock, on a clock, and every output but the ties' open."""
    faults = {"clusters": [], "cells": [], "places": [], "ties": []}
    points = spare_points(units, rows, plan, sizes)
    clusters = defaultdict(dict)
    for name, (master, location) in components.items():
        match = SPARE_NAME.match(name)
        if match:
            clusters[match.group(1)][(match.group(2), int(match.group(3)))] = (name, master, location)
        elif name.startswith("spare_"):
            faults["cells"].append((name, "is not named spare_<cluster>_<role>_<number>"))
    wanted = {}
    for role, master in plan["cells"]:
        number = sum(1 for key in wanted if key[0] == role)
        wanted[(role, number)] = master
    for cluster in sorted(set(points) - set(clusters)):
        faults["clusters"].append((cluster, "is missing"))
    for cluster in sorted(set(clusters) - set(points)):
        faults["clusters"].append((cluster, "is not on the grid"))

    pins_on = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            pins_on[(instance, pin)].append(net)
    for cluster in sorted(set(clusters) & set(points)):
        cells = clusters[cluster]
        for key in sorted(set(wanted) - set(cells)):
            faults["cells"].append((f"spare_{cluster}_{key[0]}_{key[1]}", "is missing"))
        for key in sorted(set(cells) - set(wanted)):
            faults["cells"].append((cells[key][0], "is not in the plan"))
        boxes = []
        for key in sorted(set(cells) & set(wanted)):
            name, master, location = cells[key]
            if master != wanted[key]:
                faults["cells"].append((name, f"is {master}, in the plan {wanted[key]}"))
            if location is None:
                faults["places"].append((name, "is not placed"))
                continue
            width, height = sizes[master]
            boxes.append((location[0], location[1], location[0] + width, location[1] + height))
            role = key[0]
            for pin, direction in directions[master].items():
                if pin in ("VDD", "VSS"):
                    continue
                on = pins_on.get((name, pin), [])
                if direction == "OUTPUT":
                    own = f"spare_{cluster}_{role}" if role in ("tiehi", "tielo") else None
                    if on != ([own] if own else []):
                        faults["ties"].append((f"{name}/{pin}", f"drives {on or 'nothing'}"))
                elif pin == "CLK":
                    if len(on) != 1 or on[0].startswith("spare_"):
                        faults["ties"].append((f"{name}/{pin}", f"is on {on or 'no net'}, not on a clock"))
                else:
                    tie = f"spare_{cluster}_tiehi" if pin in plan["high"].get(role, []) else f"spare_{cluster}_tielo"
                    if on != [tie]:
                        faults["ties"].append((f"{name}/{pin}", f"is on {on or 'no net'}, in the plan on {tie}"))
        if boxes:
            x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
            y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
            point = points[cluster]
            if abs(x - point[0]) > plan["reach"] + 1e-6 or abs(y - point[1]) > plan["reach"] + 1e-6:
                faults["places"].append((cluster, f"is centred at ({x:.3f}, {y:.3f}), its grid point is "
                                                  f"({point[0]:.3f}, {point[1]:.3f})"))
    return faults, points


class Report:
    def __init__(self):
        self.misses = 0

    def figure(self, name, value, limit, passed):
        print(f"{name:34s} {value:>14s}   {limit:<24s} {'ok' if passed else 'MISS'}")
        if not passed:
            self.misses += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed layout")
    parser.add_argument("--floorplan", required=True, help="floorplan before placement")
    parser.add_argument("--settings", required=True, help="the block's setup.tcl")
    parser.add_argument("--kit", default="build/kit/kit.tcl")
    parser.add_argument("--revision", required=True, help="the kit revision's settings, with the banned cells")
    parser.add_argument("--revised-kit", action="store_true", help="the level is built on the kit revision's views")
    parser.add_argument("--slot-layout", help="layout of the block whose slot the level takes, for its macros")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    revision = read_settings(arguments.revision, "eco")
    kit = read_kit(arguments.kit)
    sizes, sides, directions = read_lef(kit["cell_lef"] + kit["macro_lef"])
    report = Report()

    die, components, pins, nets, wires = read_def(arguments.placed)
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = xs[-1], ys[-1]
    notch_x, notch_y = xs[1], ys[1]
    margin = float(settings["core_margin"])
    core = (width - 2 * margin) * (height - 2 * margin) - (width - notch_x) * (height - notch_y)
    aspect = width / height
    report.figure("outline aspect (W/H)", f"{aspect:.3f}", f"{float(settings['aspect']):.2f} +- 1%",
                  abs(aspect / float(settings["aspect"]) - 1) < 0.01)
    notch_share = (width - notch_x) / width, (height - notch_y) / height
    report.figure("notch (share of W, H)", f"{notch_share[0]:.3f} {notch_share[1]:.3f}",
                  f"{float(settings['notch_width']):.3f} {float(settings['notch_height']):.3f} +- 1%",
                  abs(notch_share[0] - float(settings["notch_width"])) < 0.01
                  and abs(notch_share[1] - float(settings["notch_height"])) < 0.01)

    def used_area(parts):
        cells = macros = 0.0
        for master, _ in parts.values():
            w, h = sizes[master]
            if master.startswith("TAPCELL"):
                continue
            if master in sides:
                macros += w * h
            else:
                cells += w * h
        return cells, macros

    start = read_def(arguments.floorplan)[1]
    cells, macros = used_area(start)
    target = float(settings["utilization"])
    if "slot" in settings:
        report.figure("utilization at floorplan", f"{(cells + macros) / core:.1%}", "(figure)", True)
        print(f"  the outline is taken from the slot, so utilization is reported and not held to the {target:.0%} target")
    else:
        report.figure("utilization at floorplan", f"{(cells + macros) / core:.1%}",
                      f"{target:.0%} +- {UTILIZATION_TOLERANCE:.1%}", abs((cells + macros) / core - target) <= UTILIZATION_TOLERANCE)
    cells, macros = used_area(components)
    report.figure("utilization placed", f"{(cells + macros) / core:.1%}", "(figure)", True)

    # macros: halos and the side their pins face
    halo = float(settings["macro_halo"])
    boxes = []
    for name, (master, location) in components.items():
        if master in sides:
            w, h = sizes[master]
            orientation = location[2]
            if orientation in ("E", "W", "FE", "FW"):
                report.figure(f"macro {name} turned", orientation, "N, S, FN or FS", False)
                continue
            boxes.append((name, master, location[0], location[1], w, h, orientation))
    intruders = 0
    for name, master, x0, y0, w, h, _ in boxes:
        for other, (cell, location) in components.items():
            if cell in sides or cell.startswith("TAPCELL") or location is None:
                continue
            cw, ch = sizes[cell]
            cx, cy = location[0], location[1]
            if cx < x0 + w + halo and cx + cw > x0 - halo and cy < y0 + h + halo and cy + ch > y0 - halo:
                intruders += 1
    report.figure("cells inside macro halos", str(intruders), f"0 within {halo} um", intruders == 0)

    facing = 0
    for name, master, x0, y0, w, h, orientation in boxes:
        side = sides[master]
        if orientation in ("FN", "S"):
            side = "east" if side == "west" else "west"
        probe_x = x0 - halo - 1.0 if side == "west" else x0 + w + halo + 1.0
        probe = (probe_x, y0 + h / 2)
        inside = margin <= probe[0] <= width - margin and margin <= probe[1] <= height - margin
        inside = inside and not (probe[0] > notch_x - margin and probe[1] > notch_y - margin)
        blocked = any(bx <= probe[0] <= bx + bw and by <= probe[1] <= by + bh for _, _, bx, by, bw, bh, _ in boxes)
        if inside and not blocked:
            facing += 1
        else:
            print(f"  pins of {name} face {side} into the edge or another macro")
    report.figure("macros with pins facing logic", f"{facing}/{len(boxes)}", "all", facing == len(boxes) and len(boxes) == 19)

    # pins by edge
    def edge(location):
        x, y = location
        if x <= 0.5:
            return "west"
        if y <= 0.5:
            return "south"
        if abs(x - notch_x) <= 0.5 and y >= notch_y - 0.5 or abs(y - notch_y) <= 0.5 and x >= notch_x - 0.5:
            return "notch"
        if x >= width - 0.5:
            return "east"
        return "north"

    wanted = {"tlb_": "west", "axi_": "notch", "reg_": "south", "scan_": "south"}
    wrong = []
    for name, (layers, location, special, _) in pins.items():
        if special:
            continue
        side = next((side for prefix, side in wanted.items() if name.startswith(prefix)), "south")
        if location is None or edge(location) != side:
            wrong.append(name)
    report.figure("pins on their edge", f"{len(pins) - len(wrong) - 2}/{len(pins) - 2}", "tlb west, axi notch, rest south",
                  not wrong)
    for name in wrong[:10]:
        print(f"  {name} is off its edge")

    # routing layers
    top = int(settings["signal_layers"].split("-")[1].lstrip("M"))
    high_pins = [name for name, (layers, _, special, _) in pins.items() if not special and any(int(layer[1:]) > TOP_SIGNAL_LAYER for layer in layers)]
    high_wires = sum(count for layer, count in wires.items() if layer.startswith("M") and int(layer[1:]) > TOP_SIGNAL_LAYER)
    report.figure("top signal layer in the flow", f"M{top}", f"M{TOP_SIGNAL_LAYER} or lower", top <= TOP_SIGNAL_LAYER)
    report.figure("signal pins and wires above M7", str(len(high_pins) + high_wires), "0", not high_pins and high_wires == 0)

    # threshold flavours and the kit revision's banned cells
    standard = [master for master, _ in components.values() if master not in sides and not master.startswith("TAPCELL")]
    slvt = sum(1 for master in standard if master.endswith("_SL"))
    patterns = revision["banned"].split()
    banned = sum(1 for master in standard if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns))
    report.figure("SLVT share of instances", f"{slvt / len(standard):.2%}", f"<= {SLVT_SHARE:.0%}", slvt / len(standard) <= SLVT_SHARE)
    if arguments.revised_kit:
        report.figure("cells that the kit revision bans", str(banned), "none on the revised kit", banned == 0)
    else:
        share = float(revision["banned_share"])
        report.figure("banned-class share of instances", f"{banned / len(standard):.2%}", f"< {share:.0%}",
                      banned / len(standard) < share)
    report.figure("standard-cell instances", str(len(standard)), "(figure)", True)

    # slot of the released block
    if "slot" in settings:
        slot = read_def(settings["slot"])
        layout = read_def(arguments.slot_layout) if arguments.slot_layout else slot
        faults, counts = compare_slot((die, components, pins), slot, layout, set(sides))
        report.figure("outline as the slot's", "same" if not faults["outline"] else "differs", settings["slot"],
                      not faults["outline"])
        wrong = {name for name, _ in faults["pins"]}
        report.figure("pins as in the slot", f"{counts['pins'] - len(wrong)}/{counts['pins']}", "layer, place and side",
                      not faults["pins"])
        report.figure("pin order along each side", f"{counts['order'] - len(faults['order'])}/{counts['order']} sides",
                      "as in the slot", not faults["order"])
        wrong = {name for name, _ in faults["macros"]}
        report.figure("macros as in the block's layout", f"{counts['macros'] - len(wrong)}/{counts['macros']}",
                      "place and orientation", not faults["macros"] and counts["macros"] > 0)
        for kind in ("outline", "pins", "order", "macros"):
            for name, message in faults[kind][:10]:
                print(f"  {name} {message}")

    # scan chains
    pin_net = {}
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                pin_net[pin] = net
            else:
                net_of[(instance, pin)] = net

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                if pins.get(pin) and pin.startswith(("core_clk", "cfg_clk")):
                    return ("PIN", pin)
            elif pin in OUTPUTS:
                return (instance, pin)
        return None

    def clock_of(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]][0]
            passing = next((pin for prefix, pin in CLOCK_PASS.items() if master.startswith(prefix)), None)
            if passing is None:
                return None
            net = net_of.get((source[0], passing))
        return None

    chains = []
    planned = []
    for clock, count in zip(settings["chains"].split()[0::2], settings["chains"].split()[1::2]):
        planned += [clock] * int(count)
    in_chain = set()
    for index, clock in enumerate(planned):
        net = pin_net.get(f"scan_in[{index}]")
        members, ok = [], False
        while net is not None and len(members) <= len(components):
            if any(instance == "PIN" and pin == f"scan_out[{index}]" for instance, pin in nets.get(net, [])):
                ok = True
                break
            reached, frontier, seen = set(), [net], {net}
            for _ in range(16):
                further = []
                for hop in frontier:
                    for instance, pin in nets.get(hop, []):
                        if pin == "SI":
                            reached.add(instance)
                        elif pin == "A" and instance != "PIN" and re.match(r"(BUF|INV|HB|CKINV)", components[instance][0]):
                            further.append(net_of.get((instance, "Y")))
                        elif instance == "PIN" and pin == f"scan_out[{index}]":
                            ok = True
                frontier = [hop for hop in further if hop and hop not in seen]
                seen.update(frontier)
                if not frontier:
                    break
            if ok or len(reached) != 1:
                if not ok:
                    print(f"  chain {index} breaks after {len(members)} flops at net {net}")
                break
            member = reached.pop()
            members.append(member)
            net = net_of.get((member, "QN"))
        clocks = {clock_of(member) for member in members}
        plain = [member for member in members if not components[member][0].startswith("SDFH")]
        good = ok and members and clocks == {clock} and not plain
        chains.append(good)
        in_chain.update(members)
        report.figure(f"scan chain {index}", f"{len(members)} flops", f"stitched, {clock} alone", good)
    scan_flops = [name for name, (master, _) in components.items() if master.startswith("SDFH") and not SPARE_NAME.match(name)]
    loose = [name for name in scan_flops if name not in in_chain]
    report.figure("scan flops on no chain", str(len(loose)), "0", not loose)
    plain_flops = [name for name, (master, _) in components.items() if master.startswith("DFFHQN")]
    report.figure("flops left without scan", str(len(plain_flops)), "(synchronizer stages)", True)

    # spare cells
    plan = spare_plan(settings)
    units, rows = parse_rows(Path(arguments.placed).read_text())
    faults, points = compare_spares(components, nets, units, rows, plan, sizes, directions)
    spares = {name: part for name, part in components.items() if SPARE_NAME.match(name)}
    wrong = {name for name, _ in faults["clusters"]}
    report.figure("spare clusters on the grid", f"{len(points) - len(wrong & set(points))}/{len(points)}",
                  "one on each grid point", not faults["clusters"] and len(points) > 0)
    wrong = {name for name, _ in faults["cells"]}
    report.figure("spare cells as planned", f"{len(spares) - len(wrong & set(spares))}/{len(spares)}",
                  f"{len(plan['cells'])} a cluster", not faults["cells"])
    present = {SPARE_NAME.match(name).group(1) for name in spares} & set(points)
    off = {name for name, _ in faults["places"]}
    report.figure("spare clusters near their point", f"{len(present - off)}/{len(present)}",
                  f"within {plan['reach']} um", not faults["places"])
    report.figure("spare inputs tied, outputs open", str(len(faults["ties"])), "0 faults", not faults["ties"])
    for kind in ("clusters", "cells", "places", "ties"):
        for name, message in faults[kind][:10]:
            print(f"  {name} {message}")
    spare_area = sum(sizes[master][0] * sizes[master][1] for master, _ in spares.values())
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, _ in components.values()
                    if master not in sides and not master.startswith("TAPCELL"))
    report.figure("spare share of standard cells", f"{len(spares) / len(standard):.2%}", "(figure)", True)
    report.figure("spare share of cell area", f"{spare_area:.1f} um2, {spare_area / cell_area:.2%}", "(figure)", True)

    def centre(name):
        master, location = components[name]
        return location[0] + sizes[master][0] / 2, location[1] + sizes[master][1] / 2

    centres = defaultdict(list)
    for name in spares:
        centres[SPARE_NAME.match(name).group(1)].append(centre(name))
    clusters = {cluster: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
                for cluster, cells in centres.items()}
    registers = {name: clock_of(name) for name, (master, _) in components.items()
                 if master.startswith(("SDFH", "DFFHQN")) and name not in spares}
    farthest = max((min(abs(x - cx) + abs(y - cy) for cx, cy in clusters.values()), name)
                   for name, (x, y) in ((name, centre(name)) for name in registers)) if clusters else (float("inf"), "")
    report.figure("register farthest from a cluster", f"{farthest[0]:.1f} um", f"<= {SPARE_DISTANCE:.0f} um of wire",
                  farthest[0] <= SPARE_DISTANCE)
    print(f"  {farthest[1]}")
    flop_clocks = {name: clock_of(name) for name in spares if SPARE_NAME.match(name).group(2) == "flop"}
    badly_clocked = [name for name, clock in flop_clocks.items()
                     if clock not in ("core_clk", "cfg_clk") or name.endswith("_flop_0") and clock != "core_clk"]
    report.figure("spare flops on a clock tree", f"{len(flop_clocks) - len(badly_clocked)}/{len(flop_clocks)}",
                  "core_clk, cfg_clk near registers", not badly_clocked)
    for name in badly_clocked[:10]:
        print(f"  {name} is clocked from {flop_clocks[name]}")
    cfg_flops = [centre(name) for name, clock in flop_clocks.items() if clock == "cfg_clk"]
    cfg_registers = [centre(name) for name, clock in registers.items() if clock == "cfg_clk"]
    cfg_farthest = max(min(abs(x - fx) + abs(y - fy) for fx, fy in cfg_flops) for x, y in cfg_registers) \
        if cfg_flops and cfg_registers else float("inf")
    report.figure("cfg_clk register farthest from", f"{cfg_farthest:.1f} um", f"<= {SPARE_DISTANCE:.0f} um of wire",
                  cfg_farthest <= SPARE_DISTANCE)
    print(f"  a cfg_clk spare flop, {len(cfg_flops)} of them")

    if report.misses:
        print(f"FLOORPLAN CHECK FAILED: {report.misses} target(s) missed")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
