#!/usr/bin/env python3
"""Checks that the revised kit views differ from the installed ones in exactly the cells and layers that the kit
revision names: every Liberty copy lacks the banned cells and holds every other cell unchanged, and the extraction
rules and layer RC raise the capacitance of exactly the named layers by the revision's scale."""

import argparse
import fnmatch
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import prepare_kit
from revise_kit import LAYER_RC, RULES_LAYER, WIRE_RC, revision

KIT_SETTING = re.compile(r"^set kit\((\S+)\) (.*)$")
TOLERANCE = 1e-5


def library_parts(path):
    """{cell: its lines} and the lines outside every cell group."""
    cells, rest, cell, body = {}, [], None, []
    for line in Path(path).read_text().splitlines():
        match = prepare_kit.CELL_START.match(line)
        if match and cell is None:
            cell, body = match.group(1), [line]
            continue
        if cell is not None:
            body.append(line)
            if line.rstrip() == "  }":
                cells[cell] = body
                cell = None
            continue
        rest.append(line)
    if cell is not None:
        raise ValueError(f"{path}: cell {cell} is not closed")
    return cells, rest


def installed_cells(library_dir, corner, flavour):
    names = set()
    for family, stamp in prepare_kit.FAMILIES:
        base = library_dir / f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{stamp}.lib"
        source = base if base.exists() else base.with_name(base.name + ".gz")
        names.update(prepare_kit.CELL_START.match(line).group(1) for line in prepare_kit.read_text(source)
                     if prepare_kit.CELL_START.match(line))
    return names


def close(value, expected):
    return math.isclose(value, expected, rel_tol=TOLERANCE, abs_tol=1e-30)


def check_libraries(faults, frozen, revised, library_dir, patterns):
    for corner in prepare_kit.CORNERS:
        for flavour in prepare_kit.FLAVOURS:
            name = f"asap7sc7p5t_{flavour}_{corner}.lib"
            before, before_rest = library_parts(frozen / "lib" / name)
            after, after_rest = library_parts(revised / "lib" / name)
            banned = {cell for cell in before if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)}
            if not banned:
                faults.append(f"{name}: the installed views hold no banned cell, so the patterns match nothing")
            if before.keys() != installed_cells(library_dir, corner, flavour):
                faults.append(f"{name}: the frozen kit's copy does not hold the installed cells")
            if left := sorted(banned & after.keys()):
                faults.append(f"{name}: banned cells remain: {' '.join(left[:5])}")
            if lost := sorted(before.keys() - banned - after.keys()):
                faults.append(f"{name}: allowed cells are missing: {' '.join(lost[:5])}")
            if new := sorted(after.keys() - before.keys()):
                faults.append(f"{name}: cells that the kit lacks: {' '.join(new[:5])}")
            if changed := sorted(cell for cell in after.keys() & before.keys() if after[cell] != before[cell]):
                faults.append(f"{name}: cells differ from the kit's: {' '.join(changed[:5])}")
            if after_rest != before_rest:
                faults.append(f"{name}: the library's header, templates or attributes differ from the kit's")
            print(f"{name}: {len(after.keys() - banned)} of {len(before)} cells kept, {len(banned - after.keys())} of "
                  f"{len(banned)} banned cells removed")


def check_rules(faults, installed, revised, levels, scale):
    before = installed.read_text().splitlines()
    after = revised.read_text().splitlines()
    if len(before) != len(after):
        faults.append(f"{revised.name}: {len(after)} lines against the kit's {len(before)}")
        return
    raised, scaled, kind = set(), 0, None
    for number, (old, new) in enumerate(zip(before, after), 1):
        header = RULES_LAYER.match(old)
        if header:
            kind = (header.group(1), header.group(2))
        fields_old, fields_new = old.split(), new.split()
        is_pattern = len(fields_old) == 4 and all(re.fullmatch(r"[-+.\deE]+", field) for field in fields_old)
        if kind and kind[0] in levels and kind[1] != "RESOVER" and is_pattern and not header:
            if len(fields_new) != 4 or fields_new[0] != fields_old[0] or fields_new[3] != fields_old[3]:
                faults.append(f"{revised.name}:{number}: distance or resistance changed: {new}")
                continue
            for column in (1, 2):
                if not close(float(fields_new[column]), float(fields_old[column]) * scale):
                    faults.append(f"{revised.name}:{number}: {fields_new[column]} is not {scale:g} x {fields_old[column]}")
            if float(fields_old[1]) or float(fields_old[2]):
                raised.add(kind[0])
            scaled += 1
        elif new != old:
            faults.append(f"{revised.name}:{number}: a line outside the raised layers differs: {new}")
    if missing := sorted(levels - raised, key=int):
        faults.append(f"{revised.name}: no capacitance raised on Metal {' '.join(missing)}")
    print(f"{revised.name}: {scaled} wire patterns of Metal {' '.join(sorted(raised, key=int))} compared against "
          f"{scale:g} x the kit's")


def check_layer_rc(faults, installed, revised, layers, scale):
    before = installed.read_text().splitlines()
    after = revised.read_text().splitlines()
    if len(before) != len(after):
        faults.append(f"{revised.name}: {len(after)} lines against the kit's {len(before)}")
        return
    raised = set()
    for old, new in zip(before, after):
        match_old = LAYER_RC.match(old) or WIRE_RC.match(old)
        match_new = LAYER_RC.match(new) or WIRE_RC.match(new)
        if match_old and (match_old.group(1) in layers or WIRE_RC.match(old)):
            if not match_new or match_new.group(1) != match_old.group(1) or match_new.group(2) != match_old.group(2) \
                    or not close(float(match_new.group(3)), float(match_old.group(3)) * scale):
                faults.append(f"{revised.name}: {new!r} is not {old!r} with {scale:g} x the capacitance")
            elif LAYER_RC.match(old):
                raised.add(match_old.group(1))
        elif new != old:
            faults.append(f"{revised.name}: a line outside the raised layers differs: {new}")
    if missing := sorted(set(layers) - raised):
        faults.append(f"{revised.name}: no capacitance raised on {' '.join(missing)}")
    print(f"{revised.name}: {' '.join(sorted(raised))} and the wire estimates compared against {scale:g} x the kit's")


def kit_settings(path):
    return dict(match.groups() for line in Path(path).read_text().splitlines() if (match := KIT_SETTING.match(line)))


def check_kit_tcl(faults, frozen, revised):
    before, after = kit_settings(frozen / "kit.tcl"), kit_settings(revised / "kit.tcl")
    if before.keys() != after.keys():
        faults.append(f"kit.tcl: variables differ from the frozen kit's: {' '.join(sorted(before.keys() ^ after.keys()))}")
    expected = {"rc_rules": str(revised / "rcx_revised.rules"), "set_rc": str(revised / "set_rc.tcl")}
    for key in before.keys() & after.keys():
        if key.startswith("lib,"):
            wanted = f"{{{revised / 'lib' / Path(before[key].strip('{}')).name}}}"
        elif key in expected:
            wanted = f"{{{expected[key]}}}"
        elif key == "macro_lib":
            wanted = before[key].replace(str(frozen), str(revised))
        else:
            wanted = before[key]
        if after[key] != wanted:
            faults.append(f"kit.tcl: kit({key}) is {after[key]}, not {wanted}")
    print(f"kit.tcl: {len(after)} variables, the Liberty and RC views pointing at the revised copies")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--revision", default="flow/hoopoe_ptw/revision.tcl")
    parser.add_argument("--frozen", default="build/kit", help="the frozen kit's run-time copies")
    parser.add_argument("--revised", default="build/kit_revised")
    arguments = parser.parse_args()

    settings = revision(arguments.revision)
    platform = Path(arguments.platform)
    frozen, revised = Path(arguments.frozen).resolve(), Path(arguments.revised).resolve()
    levels = {layer.lstrip("M") for layer in settings["layers"]}
    faults = []
    try:
        check_libraries(faults, frozen, revised, platform / "lib" / "NLDM", settings["banned"])
        check_rules(faults, platform / "rcx_patterns.rules", revised / "rcx_revised.rules", levels, settings["scale"])
        check_layer_rc(faults, platform / "setRC.tcl", revised / "set_rc.tcl", settings["layers"], settings["scale"])
        check_kit_tcl(faults, frozen, revised)
    except (OSError, ValueError) as error:
        faults.append(str(error))
    if faults:
        for fault in faults[:40]:
            print(fault)
        print(f"KIT REVISION CHECK FAILED: {len(faults)} faults")
        sys.exit(1)
    print("KIT REVISION CHECK PASSED")


if __name__ == "__main__":
    main()
