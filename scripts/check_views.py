#!/usr/bin/env python3
"""Checks the hand-off views against the database that they come from: the abstract's pins, layers and size,
the netlist's ports and the pin order against the final DEF, the abstract's obstructions against the L-shaped die
and its pins, the timing models' pins and arcs against the block's own timing at the same corner and mode, and the
constraints' clocks against the level's sign-off limits."""

import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

from pin_order import DefError, edges, pin_order, read_def, table_rows
from shape_abstract import AbstractError, spacing_margins, tech_lef

# model against the block's own timing, in ps
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.005


class ViewError(Exception):
    pass


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}:{line}: unreadable text")
        word = match.group(0)
        if not (word.isspace() or word == "\\\n" or word.startswith("/*")):
            found.append((word, position))
        position = match.end()
    return found


def read_liberty(path):
    text = Path(path).read_text()
    words = tokens(text, path)
    place = 0

    def fail(message):
        at = words[min(place, len(words) - 1)][1]
        raise ViewError(f"{path}:{text.count(chr(10), 0, at) + 1}: {message}")

    def take(expected=None):
        nonlocal place
        if place >= len(words):
            fail("file ends early")
        word = words[place][0]
        if expected is not None and word != expected:
            fail(f"'{expected}' expected, '{word}' found")
        place += 1
        return word

    def value(word):
        return word[1:-1] if word.startswith('"') else word

    def body(group):
        while words[place][0] != "}":
            name = take()
            if words[place][0] == ":":
                take(":")
                parts = []
                while words[place][0] != ";":
                    parts.append(value(take()))
                take(";")
                group.attributes[name] = " ".join(parts)
            elif words[place][0] == "(":
                take("(")
                args = []
                while words[place][0] != ")":
                    word = take()
                    if word != ",":
                        args.append(value(word))
                take(")")
                if words[place][0] == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    take(";")
                    group.complex.setdefault(name, []).append(args)
            else:
                fail(f"attribute or group expected after '{name}'")

    take("library")
    take("(")
    library = Group("library", [value(take())])
    take(")")
    take("{")
    body(library)
    take("}")
    if place != len(words):
        fail("text after the library")
    return library


def numbers(text):
    try:
        return [float(item) for item in text.split(",")]
    except ValueError:
        raise ViewError(f"'{text}' is not a list of numbers")


def table_value(table, templates, point):
    """The table interpolated at the given value of each of its variables."""
    if table.args == ["scalar"]:
        return numbers(table.complex["values"][0][0])[0]
    template = templates.get(table.args[0])
    if template is None:
        raise ViewError(f"table template {table.args[0]} is not defined")
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = table.complex.get(f"index_{number}", template.complex.get(f"index_{number}"))
        if variable not in point or not index:
            raise ViewError(f"table variable {variable} has no index or no value to look up")
        axes.append((numbers(index[0][0]), point[variable]))
    if "values" not in table.complex:
        raise ViewError(f"table {table.kind} has no values")
    rows = [numbers(row) for row in table.complex["values"][0]]

    def weights(index, at):
        if len(index) == 1:
            return [(0, 1.0)]
        low = max(0, min(len(index) - 2, sum(1 for item in index if item <= at) - 1))
        share = (at - index[low]) / (index[low + 1] - index[low])
        return [(low, 1.0 - share), (low + 1, share)]

    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return sum(weight * values[i] for i, weight in weights(*axes[0]))
    total = 0.0
    for i, first in weights(*axes[0]):
        for j, second in weights(*axes[1]):
            total += first * second * rows[i][j]
    return total


def model_pins(library, block):
    cells = [cell for cell in library.find("cell") if cell.args == [block]]
    if len(cells) != 1:
        raise ViewError(f"the model holds {len(cells)} cells named {block}")
    cell = cells[0]
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for member in group.find("pin"):
                pins[member.args[0]] = member
                member.attributes.setdefault("direction", group.attributes.get("direction"))
    supplies = {group.args[0]: group.attributes.get("pg_type") for group in cell.find("pg_pin")}
    return cell, pins, supplies


def model_arcs(pin, templates, load):
    """{(clock, arc, edge): ps} of one pin at an ideal clock edge, no input transition and the given load."""
    arcs = {}

    def add(key, table, point):
        if key in arcs:
            raise ViewError(f"pin {pin.args[0]} has two {key[1]} {key[2]} arcs to {key[0]}")
        arcs[key] = table_value(table, templates, point)

    timings = pin.find("timing")
    for timing in timings:
        clock = timing.attributes.get("related_pin")
        kind = timing.attributes.get("timing_type")
        if kind in ("setup_rising", "hold_rising"):
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
            for edge in ("rise", "fall"):
                for table in timing.find(f"{edge}_constraint"):
                    add((clock, kind.split("_")[0], edge), table, point)
        elif kind == "rising_edge":
            # the writer keeps the early times in a second group, marked by an sdf_cond
            paired = [other for other in timings if other.attributes.get("related_pin") == clock
                      and other.attributes.get("timing_type") == kind]
            if len(paired) == 1:
                sides = ["late", "early"]
            elif len(paired) == 2 and sum("sdf_cond" in other.attributes for other in paired) == 1:
                sides = ["early"] if "sdf_cond" in timing.attributes else ["late"]
            else:
                raise ViewError(f"pin {pin.args[0]} has {len(paired)} arcs from {clock} that the check can't pair")
            point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
            for edge in ("rise", "fall"):
                for table in timing.find(f"cell_{edge}"):
                    for side in sides:
                        add((clock, side, edge), table, point)
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            side = "tree_early" if kind.startswith("min") else "tree_late"
            for edge in ("rise", "fall"):
                for table in timing.find(f"cell_{edge}"):
                    add((pin.args[0], side, edge), table, {"input_net_transition": 0.0})
        elif kind not in ("minimum_period", "min_pulse_width"):
            raise ViewError(f"pin {pin.args[0]} has a {kind} arc, which the check does not read")
    return arcs


def corner_conditions(kit, corner):
    match = re.search(rf"set kit\(conditions,{corner}\)\s+(\d+)P(\d+)V_(-?\d+)C", Path(kit).read_text())
    if not match:
        raise ViewError(f"{kit} gives no conditions for {corner}")
    return float(f"{match.group(1)}.{match.group(2)}"), float(match.group(3))


def sdc_settings(path):
    """The output load and the cells' late and early derates of an SDC."""
    text = Path(path).read_text()
    load = re.search(r"^set_load ([\d.]+) \[all_outputs\]", text, re.M)
    late = re.search(r"^set_timing_derate -late ([\d.]+) -cell_delay$", text, re.M)
    early = re.search(r"^set_timing_derate -early ([\d.]+) -cell_delay$", text, re.M)
    if not (load and late and early):
        raise ViewError(f"{path} gives no output load or no cell derates")
    if re.search(r"set_driving_cell", text):
        raise ViewError(f"{path} still sets a driving cell")
    return float(load.group(1)), float(late.group(1)), float(early.group(1))


def check_model(path, timing_path, sdc_path, kit, corner, block, pins, faults):
    library = read_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    _, model, supplies = model_pins(library, block)

    voltage, temperature = corner_conditions(kit, corner)
    if abs(float(library.attributes.get("nom_voltage", "nan")) - voltage) > 1e-6 \
            or abs(float(library.attributes.get("nom_temperature", "nan")) - temperature) > 1e-6:
        faults.append(f"{path}: conditions {library.attributes.get('nom_voltage')} V "
                      f"{library.attributes.get('nom_temperature')} C, not those of {corner}")
    if library.complex.get("capacitive_load_unit") != [["1", "fF"]] or library.attributes.get("time_unit") != "1ps":
        faults.append(f"{path}: units are not ps and fF")

    # pins against the DEF
    signals = {pin["name"]: pin["direction"].lower() for pin in pins if pin["use"] == "SIGNAL"}
    for name in sorted(set(signals) | set(model)):
        if name not in model:
            faults.append(f"{path}: pin {name} is missing")
        elif name not in signals:
            faults.append(f"{path}: pin {name} is not a pin of the layout")
        elif model[name].attributes.get("direction") != signals[name]:
            faults.append(f"{path}: pin {name} is {model[name].attributes.get('direction')}, the layout's is {signals[name]}")
    wanted = {pin["name"]: {"POWER": "primary_power", "GROUND": "primary_ground"}[pin["use"]]
              for pin in pins if pin["use"] != "SIGNAL"}
    if supplies != wanted:
        faults.append(f"{path}: supply pins {supplies}, the layout's are {wanted}")

    # arcs against the block's own timing
    load, late, early = sdc_settings(sdc_path)
    derate = {"late": late, "early": early, "tree_late": late, "tree_early": early, "setup": 1.0, "hold": 1.0}
    own = {}
    unarced = set()
    with open(timing_path) as stream:
        for row in csv.DictReader(stream):
            if row["arc"] == "none":
                unarced.add(row["port"])
            else:
                own[(row["port"], row["clock"], row["arc"], row["edge"])] = float(row["ps"])
    if not own:
        raise ViewError(f"{timing_path} holds no arcs")
    compared = 0
    worst = (0.0, None)
    for name, pin in model.items():
        if name not in signals:
            continue
        # The timer adds an output pin's own capacitance to the load that the chip puts on it, and the writer
        # gives that pin the capacitance of the block's wire from its driver to the pin.
        arcs = model_arcs(pin, templates, load + float(pin.attributes.get("capacitance", 0.0)))
        if name in unarced and arcs:
            faults.append(f"{path}: pin {name} has arcs, but no path of the layout starts or ends at it")
        for (clock, arc, edge), value in arcs.items():
            key = (name, clock, arc, edge)
            if key not in own:
                faults.append(f"{path}: {arc} {edge} of {name} to {clock} has no path in the layout")
                continue
            # The model's delays leave out the derates, since the top derates the block's instance like any cell.
            # Its setup and hold times include them.
            stated = value * derate[arc]
            gap = stated - own.pop(key)
            compared += 1
            if abs(gap) > abs(worst[0]):
                worst = (gap, key)
            if abs(gap) > max(TOLERANCE_PS, TOLERANCE_SHARE * abs(stated)):
                faults.append(f"{path}: {arc} {edge} of {name} to {clock} is {stated:.1f} ps, the layout's is "
                              f"{stated - gap:.1f} ps")
    for key in sorted(own):
        faults.append(f"{path}: {key[2]} {key[3]} of {key[0]} to {key[1]} is missing")
    print(f"Model {Path(path).name}: {len(model)} pins, {compared} arcs, widest gap {worst[0]:+.2f} ps"
          + (f" ({worst[1][2]} {worst[1][3]} of {worst[1][0]})" if worst[1] else ""))


# LEF

LEF_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "SYMMETRY", "SITE"}


def read_lef(path, block):
    macro = {"size": None, "class": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
    found = False
    section = []
    pin = None
    layer = None
    units = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        where = f"{path}:{number}"
        if keyword == "END":
            if words[1:] == ["LIBRARY"] and not section:
                continue
            if not section:
                raise ViewError(f"{where}: END without a section")
            section.pop()
            if section == ["MACRO"] and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            continue
        if keyword == "UNITS":
            section.append("UNITS")
        elif keyword == "DATABASE" and section == ["UNITS"]:
            units = float(words[2])
        elif keyword == "MACRO":
            if words[1] != block or found:
                raise ViewError(f"{where}: macro {words[1]}, one macro {block} expected")
            found = True
            section.append("MACRO")
        elif keyword == "CLASS" and section == ["MACRO"]:
            macro["class"] = words[1]
        elif keyword == "ORIGIN" and section == ["MACRO"]:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "SIZE" and section == ["MACRO"]:
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and section == ["MACRO"]:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][pin["name"]] = pin
            section.append("PIN")
        elif keyword == "DIRECTION" and section == ["MACRO", "PIN"]:
            pin["direction"] = words[1]
        elif keyword == "USE" and section == ["MACRO", "PIN"]:
            pin["use"] = words[1]
        elif keyword == "SHAPE" and section == ["MACRO", "PIN"]:
            pass
        elif keyword == "PORT" and section == ["MACRO", "PIN"]:
            section.append("PORT")
            layer = None
        elif keyword == "OBS" and section == ["MACRO"]:
            section.append("OBS")
            layer = None
        elif keyword == "LAYER" and section[-1:] in (["PORT"], ["OBS"]):
            layer = words[1]
        elif keyword == "RECT" and section[-1:] in (["PORT"], ["OBS"]) and layer:
            rect = (layer, *[float(word) for word in words[1:5]])
            if section[-1] == "PORT":
                pin["shapes"].append(rect)
            else:
                macro["obstructions"].append(rect)
            continue
        elif keyword in LEF_SKIPPED:
            continue
        else:
            raise ViewError(f"{where}: '{line.strip()}' is not read by the check")
        if keyword in ("DIRECTION", "USE", "CLASS", "SIZE", "ORIGIN", "LAYER", "DATABASE") and words[-1] != ";":
            raise ViewError(f"{where}: statement without ';'")
    if not found or macro["size"] is None or section:
        raise ViewError(f"{path}: no complete macro {block}")
    if units is None:
        raise ViewError(f"{path}: no units")
    return macro


def rounded(shape):
    return (shape[0], *[round(value, 3) for value in shape[1:]])


def side_gap(shape, side):
    """Distance from a shape to one side of the outline, zero where they touch."""
    _, (x0, y0), (x1, y1) = side
    dx = max(x0 - shape[3], shape[1] - x1, 0.0)
    dy = max(y0 - shape[4], shape[2] - y1, 0.0)
    return max(dx, dy)


def check_abstract(path, outline, pins, block, margins, faults):
    macro = read_lef(path, block)
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    if macro["class"] != "BLOCK":
        faults.append(f"{path}: class {macro['class']}, not BLOCK")
    if macro["origin"] != (0.0, 0.0) or min(xs) != 0 or min(ys) != 0:
        faults.append(f"{path}: origin {macro['origin']} and die corner ({min(xs)}, {min(ys)}) differ from (0, 0)")
    if abs(macro["size"][0] - width) > 0.0005 or abs(macro["size"][1] - height) > 0.0005:
        faults.append(f"{path}: size {macro['size'][0]} x {macro['size'][1]}, the die is {width} x {height}")
    layout = {pin["name"]: pin for pin in pins}
    for name in sorted(set(layout) | set(macro["pins"])):
        if name not in macro["pins"]:
            faults.append(f"{path}: pin {name} is missing")
            continue
        if name not in layout:
            faults.append(f"{path}: pin {name} is not a pin of the layout")
            continue
        mine, theirs = macro["pins"][name], layout[name]
        if (mine["direction"], mine["use"]) != (theirs["direction"], theirs["use"]):
            faults.append(f"{path}: pin {name} is {mine['direction']} {mine['use']}, the layout's is "
                          f"{theirs['direction']} {theirs['use']}")
        if sorted(map(rounded, mine["shapes"])) != sorted(map(rounded, theirs["shapes"])):
            faults.append(f"{path}: pin {name} has shapes {sorted(map(rounded, mine['shapes']))[:3]}, the layout's are "
                          f"{sorted(map(rounded, theirs['shapes']))[:3]}")
    for shape in macro["obstructions"]:
        if shape[1] < -0.0005 or shape[2] < -0.0005 or shape[3] > width + 0.0005 or shape[4] > height + 0.0005:
            faults.append(f"{path}: obstruction {shape} leaves the block")
    sides = edges(outline)
    inset = {}
    for pin in macro["pins"].values():
        if pin["use"] == "SIGNAL":
            inset[pin["name"]] = min(side_gap(shape, side) for shape in pin["shapes"] for side in sides)
    deepest = max(inset, key=inset.get)
    layers = sorted({shape[0] for pin in macro["pins"].values() for shape in pin["shapes"]})
    print(f"Abstract {Path(path).name}: {width:.3f} x {height:.3f} um, {len(macro['pins'])} pins on {' '.join(layers)}, "
          f"{sum(1 for gap in inset.values() if gap > 0.0005)} short of the outline by up to {inset[deepest]:.3f} um "
          f"({deepest})")
    check_obstructions(path, macro, outline, margins, faults)


def nm(value):
    return int(round(value * 1000))


def merged(spans):
    joined = []
    for low, high in sorted(spans):
        if joined and low <= joined[-1][1]:
            joined[-1] = (joined[-1][0], max(joined[-1][1], high))
        else:
            joined.append((low, high))
    return joined


def uncovered_area(targets, covers):
    """Area of the union of the target boxes that the cover boxes leave open, boxes as (x0, y0, x1, y1) in nm."""
    targets, covers = sorted(targets), sorted(covers)
    xs = sorted({x for box in targets + covers for x in (box[0], box[2])})
    open_area = 0
    active_targets, active_covers = [], []
    next_target = next_cover = 0
    for start, end in zip(xs, xs[1:]):
        while next_target < len(targets) and targets[next_target][0] <= start:
            active_targets.append(targets[next_target])
            next_target += 1
        while next_cover < len(covers) and covers[next_cover][0] <= start:
            active_covers.append(covers[next_cover])
            next_cover += 1
        active_targets = [box for box in active_targets if box[2] > start]
        active_covers = [box for box in active_covers if box[2] > start]
        if not active_targets:
            continue
        covered = merged([(box[1], box[3]) for box in active_covers])
        for low, high in merged([(box[1], box[3]) for box in active_targets]):
            length = high - low
            for cover_low, cover_high in covered:
                length -= max(0, min(high, cover_high) - max(low, cover_low))
            open_area += length * (end - start)
    return open_area


def die_boxes(outline):
    """The die as boxes in nm, one per span between the outline's corners in x."""
    points = [(nm(x), nm(y)) for x, y in outline]
    xs = sorted({x for x, _ in points})
    boxes = []
    for start, end in zip(xs, xs[1:]):
        middle = (start + end) / 2
        crossings = sorted(y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])
                           if y0 == y1 and min(x0, x1) < middle < max(x0, x1))
        boxes += [(start, low, end, high) for low, high in zip(crossings[0::2], crossings[1::2])]
    return boxes


def keep_clear(shape, margin, sides):
    """The box that no obstruction may enter around a signal pin: the pin grown by its layer's margin and carried
    out to the nearest side of the die."""
    _, (side_x0, side_y0), (side_x1, side_y1) = min(sides, key=lambda side: side_gap(shape, side))
    x0, y0, x1, y1 = shape[1] - margin, shape[2] - margin, shape[3] + margin, shape[4] + margin
    if side_x0 == side_x1:
        x0, x1 = min(x0, side_x0), max(x1, side_x0)
    else:
        y0, y1 = min(y0, side_y0), max(y1, side_y0)
    return nm(x0), nm(y0), nm(x1), nm(y1)


def check_obstructions(path, macro, outline, margins, faults):
    """Nothing is obstructed in the notch, no obstruction comes within a layer's widest spacing of a signal pin or
    of the path from it to the nearest side of the die, no obstruction overlaps a supply pin, and the obstructions,
    the pins and those clearings cover the die on every routing layer up to the highest pin."""
    die = die_boxes(outline)
    sides = edges(outline)
    obstructions = {}
    for layer, *box in macro["obstructions"]:
        obstructions.setdefault(layer, []).append(tuple(nm(value) for value in box))
    routing = list(margins)
    pin_layers = {shape[0] for pin in macro["pins"].values() for shape in pin["shapes"]}
    unknown = pin_layers - set(routing)
    if unknown:
        raise ViewError(f"{path}: pins on {sorted(unknown)}, which are not routing layers")
    required = routing[:max(routing.index(layer) for layer in pin_layers) + 1]

    clearings = {}
    blocked = 0
    for pin in macro["pins"].values():
        for shape in pin["shapes"]:
            layer = shape[0]
            if pin["use"] == "SIGNAL":
                zone = keep_clear(shape, margins[layer], sides)
            else:
                zone = tuple(nm(value) for value in shape[1:])
            clearings.setdefault(layer, []).append(zone)
            hits = [box for box in obstructions.get(layer, [])
                    if box[0] < zone[2] and zone[0] < box[2] and box[1] < zone[3] and zone[1] < box[3]]
            if hits:
                blocked += 1
                faults.append(f"{path}: {len(hits)} obstructions on {layer} within the clearing of pin {pin['name']}, "
                              f"such as {[value / 1000 for value in hits[0]]}")

    in_notch = {}
    open_die = {}
    for layer in sorted(set(obstructions) | set(required), key=lambda name: (name not in routing, name)):
        outside = uncovered_area(obstructions.get(layer, []), die)
        if outside:
            in_notch[layer] = outside / 1e6
            faults.append(f"{path}: obstructions on {layer} cover {outside / 1e6:.3f} um2 off the die, in the notch")
        if layer in required:
            left = uncovered_area(die, obstructions.get(layer, []) + clearings.get(layer, []))
            if left:
                open_die[layer] = left / 1e6
                faults.append(f"{path}: {left / 1e6:.3f} um2 of the die on {layer} is neither obstructed nor a pin "
                              f"or its clearing")
    counts = ", ".join(f"{layer} {len(obstructions.get(layer, []))}" for layer in
                       sorted(obstructions, key=lambda name: (name not in routing, routing.index(name)
                                                               if name in routing else 0, name)))
    shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
    print(f"Obstructions {Path(path).name}: {counts}. {len(in_notch)} layers obstructed in the notch, {blocked} of "
          f"{shapes} pin shapes with an obstruction in their clearing, {len(open_die)} of the {len(required)} layers "
          f"{required[0]} to {required[-1]} open beyond the clearings")


# netlist

def check_netlist(path, pins, block, faults):
    ports = {}
    text = Path(path).read_text()
    header = re.search(rf"^module {re.escape(block)} \((.*?)\);\n", text, re.S | re.M)
    if not header:
        raise ViewError(f"{path}: no module {block}")
    listed = {name.strip() for name in header.group(1).split(",")}
    for line in text[header.end():].splitlines():
        declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$", line)
        if declaration:
            direction, high, low, name = declaration.groups()
            if high:
                for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
        elif line.strip() and not re.match(r"\s*wire\b", line):
            break
    if {re.sub(r"\[\d+\]$", "", name) for name in ports} != listed:
        faults.append(f"{path}: the port list and the declarations of {block} differ")
    signals = {pin["name"]: pin["direction"].lower() for pin in pins if pin["use"] == "SIGNAL"}
    if ports != signals:
        differ = sorted(set(ports.items()) ^ set(signals.items()))
        faults.append(f"{path}: ports differ from the layout's pins, such as {differ[:4]}")
    print(f"Netlist {Path(path).name}: {len(ports)} ports")


def check_layout(path, outline, block, technology, faults):
    import klayout.db as db

    boundary = re.search(r"'DIEAREA : (\d+)/(\d+)'", Path(technology).read_text())
    if not boundary:
        raise ViewError(f"{technology} names no die-area layer")
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [block]:
        faults.append(f"{path}: top cells {tops}, not {block}")
        return
    top = layout.top_cell()
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    box = top.dbbox()
    if max(abs(box.left - min(xs)), abs(box.bottom - min(ys)), abs(box.right - max(xs)), abs(box.top - max(ys))) > 0.0005:
        faults.append(f"{path}: extent {box}, the die is ({min(xs)},{min(ys)};{max(xs)},{max(ys)})")

    # nothing but the die-area rectangle enters the notch
    scale = 1 / layout.dbu
    die = db.Region(db.Box(round(min(xs) * scale), round(min(ys) * scale), round(max(xs) * scale), round(max(ys) * scale)))
    notch = die - db.Region(db.Polygon([db.Point(round(x * scale), round(y * scale)) for x, y in outline]))
    intruders = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == (int(boundary.group(1)), int(boundary.group(2))):
            continue
        if not notch.is_empty():
            intruders += (db.Region(top.begin_shapes_rec_overlapping(index, notch.bbox())) & notch).count()
    if intruders:
        faults.append(f"{path}: {intruders} shapes lie in the notch")
    print(f"Layout {Path(path).name}: top cell {block}, {box.width():.3f} x {box.height():.3f} um, {intruders} shapes "
          f"in the notch of {notch.bbox().width() / scale:.3f} x {notch.bbox().height() / scale:.3f} um")


def limit_clocks(path):
    """[(name patterns, modes, period in ps, hold and setup uncertainty in ps)] of a level's sign-off limits."""
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    clocks = limits.get("timing", {}).get("clock", [])
    if not clocks:
        raise ViewError(f"{path} gives no clocks")
    return [(clock["name"], clock["modes"], clock["period_ns"] * 1000,
             [value * 1000 for value in clock["uncertainty_ns"]]) for clock in clocks]


def check_constraints(path, mode, limits, faults):
    text = Path(path).read_text()
    if re.search(r"^\s*source\b", text, re.M):
        faults.append(f"{path}: sources another file")
    periods = dict(re.findall(r"^create_clock -name (\S+) -period ([\d.]+) ", text, re.M))
    if sorted(periods) != ["cfg_clk", "core_clk"] or len(re.findall(r"^create_clock ", text, re.M)) != 2:
        faults.append(f"{path}: clocks {sorted(periods)}")
    uncertainty = {(clock, side): float(value) for side, value, clock in
                   re.findall(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)$", text, re.M)}
    stated = []
    for clock, period in sorted(periods.items()):
        matches = [entry for entry in limits if mode in entry[1] and any(fnmatch.fnmatchcase(clock, name)
                                                                         for name in entry[0])]
        if len(matches) != 1:
            faults.append(f"{path}: {len(matches)} entries of the limits give {clock} in {mode}")
            continue
        _, _, wanted, (hold, setup) = matches[0]
        if abs(float(period) - wanted) > 0.01:
            faults.append(f"{path}: {clock} has a period of {float(period):.2f} ps, the limits' is {wanted:.2f} ps")
        for side, value in (("setup", setup), ("hold", hold)):
            found = uncertainty.get((clock, side))
            if found is None or abs(found - value) > 0.01:
                faults.append(f"{path}: {side} uncertainty of {clock} is {found} ps, the limits' is {value:.2f} ps")
        stated.append(f"{clock} {float(period):.2f} ps")
    print(f"Constraints {Path(path).name}: {', '.join(stated)}")


def check_pin_order(path, outline, pins, faults):
    with open(path, newline="") as stream:
        written = list(csv.reader(stream))
    wanted = table_rows(pin_order(outline, pins))
    if written[:1] != wanted[:1]:
        faults.append(f"{path}: columns {written[:1]}, not {wanted[0]}")
    if len(written) != len(wanted):
        faults.append(f"{path}: {len(written) - 1} rows, the layout gives {len(wanted) - 1}")
    differ = [(number, mine, theirs) for number, (mine, theirs) in enumerate(zip(written, wanted)) if mine != theirs]
    for number, mine, theirs in differ[:8]:
        faults.append(f"{path}: row {number} is {','.join(mine)}, the layout's is {','.join(theirs)}")
    if len(differ) > 8:
        faults.append(f"{path}: {len(differ) - 8} more rows differ from the layout's")
    signals = sum(1 for row in wanted[1:] if row[2] == "signal")
    print(f"Pin order {Path(path).name}: {signals} pins, {len(wanted) - 1 - signals} supply straps, "
          f"{len(differ)} rows differ from the layout")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the database")
    parser.add_argument("--kit", required=True, help="kit settings, for the corners' conditions and the layers' spacing")
    parser.add_argument("--technology", required=True, help="layout technology, for the die-area layer")
    parser.add_argument("--top", required=True, help="top module, the cell that the views describe")
    parser.add_argument("--limits", required=True, help="the level's sign-off limits, for its clocks")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()
    views = Path(args.views)
    faults = []
    try:
        outline, pins = read_def(args.def_file)
        margins = spacing_margins(tech_lef(args.kit))
        limits = limit_clocks(args.limits)
        top = args.top
        check_abstract(views / f"{top}.lef", outline, pins, top, margins, faults)
        check_netlist(views / f"{top}.v", pins, top, faults)
        check_layout(views / f"{top}.gds", outline, top, args.technology, faults)
        check_pin_order(views / f"{top}_pins.csv", outline, pins, faults)
        for mode in args.modes:
            check_constraints(views / f"{top}_{mode}.sdc", mode, limits, faults)
            for corner in args.corners:
                check_model(views / f"{top}_{mode}_{corner}.lib", views / "check" / f"timing_{mode}_{corner}.csv",
                            views / "model" / f"{top}_{mode}.sdc", args.kit, corner, top, pins, faults)
    except (DefError, ViewError, AbstractError, OSError, KeyError, IndexError, ValueError, TypeError) as error:
        print(f"VIEWS CHECK FAILED: {error}")
        return 1
    if faults:
        print(f"VIEWS CHECK FAILED: {len(faults)} faults")
        print("\n".join(faults[:40]))
        return 1
    print(f"VIEWS CHECK PASSED ({views})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
