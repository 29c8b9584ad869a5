#!/usr/bin/env python3
"""Run-time copies of the ASAP7 kit views as the late kit revision changes them, written under build/kit_revised/."""

import argparse
import fnmatch
import os
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import prepare_kit

SETTING = re.compile(r"^set eco\((\w+)\) (?:\{(.*)\}|(\S+))\s*$")
RULES_LAYER = re.compile(r"^Metal (\d+) (\S+)")
LAYER_RC = re.compile(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$")
WIRE_RC = re.compile(r"^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)\s*$")


def revision(path):
    """The kit revision's settings as the flow keeps them: banned cells, raised layers, their scale and the ECO's
    share of changed cells."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = SETTING.match(line.strip())
        if match:
            settings[match.group(1)] = match.group(2) if match.group(2) is not None else match.group(3)
    missing = {"banned", "capacitance_layers", "capacitance_scale", "change_share"} - settings.keys()
    if missing:
        sys.exit(f"{path}: no eco({', '.join(sorted(missing))})")
    return {
        "banned": settings["banned"].split(),
        "layers": settings["capacitance_layers"].split(),
        "scale": float(settings["capacitance_scale"]),
        "change_share": float(settings["change_share"]),
    }


def banned(cell, patterns):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


def without_cells(lines, patterns):
    """The library's lines less the cell groups that the patterns name, and the names removed."""
    kept, removed, inside = [], [], False
    for line in lines:
        match = prepare_kit.CELL_START.match(line)
        if match and banned(match.group(1), patterns):
            removed.append(match.group(1))
            inside = True
            continue
        if inside:
            inside = line.rstrip() != "  }"
            continue
        kept.append(line)
    return kept, removed


def scaled_rules(text, levels, scale):
    """Extraction rules with the coupling and fringe capacitance of every wire pattern on the given levels scaled."""
    lines, raised, count = [], False, 0
    for line in text.splitlines():
        header = RULES_LAYER.match(line)
        fields = line.split()
        if header:
            raised = header.group(1) in levels and header.group(2) != "RESOVER"
        elif raised and len(fields) == 4 and all(re.fullmatch(r"[-+.\deE]+", field) for field in fields):
            distance, coupling, fringe, resistance = fields
            line = f"{distance} {float(coupling) * scale:g} {float(fringe) * scale:g} {resistance}"
            count += 1
        lines.append(line)
    return "\n".join(lines) + "\n", count


def scaled_layer_rc(text, layers, scale):
    """The platform's set_layer_rc script with the capacitance of the given layers scaled. The wire estimates
    average the signal layers, all of which are raised, so they are scaled too."""
    lines, count = [], 0
    for line in text.splitlines():
        layer = LAYER_RC.match(line)
        wire = WIRE_RC.match(line)
        if layer and layer.group(1) in layers:
            line = f"set_layer_rc -layer {layer.group(1)} -resistance {layer.group(2)} -capacitance {float(layer.group(3)) * scale:.6g}"
            count += 1
        elif wire:
            line = f"set_wire_rc {wire.group(1)} -resistance {wire.group(2)} -capacitance {float(wire.group(3)) * scale:.6g}"
        lines.append(line)
    return "\n".join(lines) + "\n", count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--revision", default="flow/hoopoe_ptw/revision.tcl")
    parser.add_argument("--out", default="build/kit_revised")
    arguments = parser.parse_args()

    settings = revision(arguments.revision)
    platform = Path(arguments.platform)
    library_dir = platform / "lib" / "NLDM"
    lef_dir = platform / "lef"
    out = Path(arguments.out).resolve()
    (out / "lib").mkdir(parents=True, exist_ok=True)

    # liberty without the banned cells
    # The flow's own bars stay as dont_use marks, as in the frozen kit; the revision's cells are taken out.
    merged = {}
    for corner in prepare_kit.CORNERS:
        for flavour in prepare_kit.FLAVOURS:
            sources = []
            for family, stamp in prepare_kit.FAMILIES:
                base = library_dir / f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{stamp}.lib"
                sources.append(base if base.exists() else base.with_name(base.name + ".gz"))
            patterns = list(prepare_kit.BARRED_EVERYWHERE)
            if flavour == "SLVT":
                patterns += prepare_kit.BARRED_SLVT
            name = f"asap7sc7p5t_{flavour}_{corner}"
            text, cells, _ = prepare_kit.merge(sources, name, patterns)
            lines, removed = without_cells(text.splitlines(), settings["banned"])
            target = out / "lib" / f"{name}.lib"
            target.write_text("\n".join(lines) + "\n")
            merged[(corner, flavour)] = target
            print(f"{target.name}: {cells - len(removed)} of {cells} cells, without {' '.join(removed) or 'none'}")

    macro_libs = []
    for macro in prepare_kit.MACROS:
        target = out / "lib" / f"{macro}.lib"
        shutil.copyfile(library_dir / f"{macro}.lib", target)
        macro_libs.append(target)

    # raised wire capacitance
    levels = {layer.lstrip("M") for layer in settings["layers"]}
    rules, count = scaled_rules((platform / "rcx_patterns.rules").read_text(), levels, settings["scale"])
    (out / "rcx_revised.rules").write_text(rules)
    print(f"rcx_revised.rules: {count} wire patterns on {' '.join(settings['layers'])} scaled by {settings['scale']:g}")
    layer_rc, count = scaled_layer_rc((platform / "setRC.tcl").read_text(), settings["layers"], settings["scale"])
    (out / "set_rc.tcl").write_text(layer_rc)
    print(f"set_rc.tcl: {count} layers scaled by {settings['scale']:g}")

    # the flow's view of the revised kit, under the frozen kit's names
    lines = [
        f"set kit(platform) {{{platform}}}",
        f"set kit(tech_lef) {{{lef_dir / 'asap7_tech_1x_201209.lef'}}}",
        "set kit(cell_lef) " + prepare_kit.tcl_list(lef_dir / f"asap7sc7p5t_28_{suffix}_1x_220121a.lef"
                                                    for suffix in prepare_kit.FLAVOURS.values()),
        "set kit(macro_lef) " + prepare_kit.tcl_list(lef_dir / f"{macro}.lef" for macro in prepare_kit.MACROS),
        "set kit(macro_lib) " + prepare_kit.tcl_list(macro_libs),
        f"set kit(rc_rules) {{{out / 'rcx_revised.rules'}}}",
        f"set kit(tracks) {{{platform / 'openRoad' / 'make_tracks.tcl'}}}",
        f"set kit(set_rc) {{{out / 'set_rc.tcl'}}}",
        "set kit(macros) " + prepare_kit.tcl_list(prepare_kit.MACROS),
    ]
    for (corner, flavour), target in merged.items():
        lines.append(f"set kit(lib,{corner},{flavour}) {{{target}}}")
    for corner, conditions in prepare_kit.CORNERS.items():
        lines.append(f"set kit(conditions,{corner}) {conditions}")
    (out / "kit.tcl").write_text("\n".join(lines) + "\n")
    print(f"{out / 'kit.tcl'} written")

    # make's view of the revised kit, as the frozen kit's kit.mk gives it; the slow libraries hold every
    # flavour, since the speed grade maps to SLVT too
    libraries = [merged[("SS", flavour)] for flavour in prepare_kit.FLAVOURS] + macro_libs
    lefs = [lef_dir / "asap7_tech_1x_201209.lef"]
    lefs += [lef_dir / f"asap7sc7p5t_28_{suffix}_1x_220121a.lef" for suffix in prepare_kit.FLAVOURS.values()]
    lefs += [lef_dir / f"{macro}.lef" for macro in prepare_kit.MACROS]
    layouts = [platform / "gds" / f"asap7sc7p5t_28_{suffix}_220121a.gds" for suffix in prepare_kit.FLAVOURS.values()]
    (out / "kit.mk").write_text(
        f"KIT_SLOW_LIBS := {' '.join(map(str, libraries))}\n"
        f"KIT_LEFS := {' '.join(map(str, lefs))}\n"
        f"KIT_GDS := {' '.join(map(str, layouts))}\n"
        f"KIT_LAYERS := {platform / 'KLayout' / 'asap7.lyt'}\n"
    )
    print(f"{out / 'kit.mk'} written")


if __name__ == "__main__":
    main()
