#!/usr/bin/env python3
"""Run-time copies of the ASAP7 kit views that the flow reads, written under build/kit/."""

import argparse
import fnmatch
import gzip
import os
import re
from pathlib import Path

CORNERS = {"SS": "0P63V_100C", "TT": "0P70V_25C", "FF": "0P77V_0C"}
FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
FAMILIES = [
    ("SEQ", "220123"),
    ("AO", "211120"),
    ("INVBUF", "220122"),
    ("OA", "211120"),
    ("SIMPLE", "211120"),
]
MACROS = [
    "fakeram7_64x21",
    "fakeram7_64x28",
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
]

# fractional-drive cells crowd the pin tracks, and the kit revision bans INVxp33 and INVxp67
BARRED_EVERYWHERE = ["*xp*_ASAP7_75t_*", "*x1p*_ASAP7_75t_*"]

# the kit revision bans SLVT flip-flops, latches and clock gates
BARRED_SLVT = ["DFF*_SL", "SDF*_SL", "DHL*_SL", "DLL*_SL", "ICG*_SL"]

GROUP_START = re.compile(r"^  (\w+) \((.*)\) \{\s*$")
CELL_START = re.compile(r"^  cell \((\w+)\) \{\s*$")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read().splitlines()


def split_library(lines):
    """Head lines, top-level groups as (kind, name, lines), and the tail."""
    start = next(i for i, line in enumerate(lines) if line.startswith("library ("))
    end = max(i for i, line in enumerate(lines) if line.rstrip() == "}")
    head, groups, attributes = lines[: start + 1], [], []
    index = start + 1
    while index < end:
        line = lines[index]
        match = GROUP_START.match(line)
        if not match:
            attributes.append(line)
            index += 1
            continue
        close = index + 1
        while lines[close].rstrip() != "  }":
            close += 1
        groups.append((match.group(1), match.group(2), lines[index : close + 1]))
        index = close + 1
    return head, attributes, groups


def barred(cell, patterns):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


def merge(sources, name, patterns):
    head, attributes, groups = split_library(read_text(sources[0]))
    head[-1] = f"library ({name}) {{"
    known = {}
    for kind, label, body in groups:
        known.setdefault((kind, label), []).append(body)
    cells = [body for kind, _, body in groups if kind == "cell"]
    for number, source in enumerate(sources[1:], 1):
        renamed = {}
        for kind, label, body in split_library(read_text(source))[2]:
            if kind == "cell":
                for old, new in renamed.items():
                    body = [line.replace(f"({old})", f"({new})") for line in body]
                cells.append(body)
            elif (kind, label) not in known:
                known[(kind, label)] = [body]
                groups.append((kind, label, body))
            elif kind.endswith("template") and body not in known[(kind, label)]:
                # one file of the kit indexes a template of the same name otherwise
                new = f"{label}_{number}"
                renamed[label] = new
                body = [body[0].replace(f"({label})", f"({new})")] + body[1:]
                known[(kind, new)] = [body]
                groups.append((kind, new, body))

    lines = list(head) + attributes
    for kind, _, body in groups:
        if kind != "cell":
            lines += body
    count = 0
    for body in cells:
        cell = CELL_START.match(body[0]).group(1)
        if barred(cell, patterns):
            lines += [body[0], "    dont_use : true;"] + body[1:]
            count += 1
        else:
            lines += body
    lines.append("}")
    return "\n".join(lines) + "\n", len(cells), count


def tcl_list(paths):
    return "[list " + " ".join(f"{{{path}}}" for path in paths) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit")
    arguments = parser.parse_args()

    platform = Path(arguments.platform)
    library_dir = platform / "lib" / "NLDM"
    lef_dir = platform / "lef"
    out = Path(arguments.out).resolve()
    (out / "lib").mkdir(parents=True, exist_ok=True)

    merged = {}
    for corner in CORNERS:
        for flavour, suffix in FLAVOURS.items():
            sources = []
            for family, stamp in FAMILIES:
                base = library_dir / f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{stamp}.lib"
                sources.append(base if base.exists() else base.with_name(base.name + ".gz"))
            patterns = list(BARRED_EVERYWHERE)
            if flavour == "SLVT":
                patterns += BARRED_SLVT
            name = f"asap7sc7p5t_{flavour}_{corner}"
            text, cells, count = merge(sources, name, patterns)
            target = out / "lib" / f"{name}.lib"
            target.write_text(text)
            merged[(corner, flavour)] = target
            print(f"{target.name}: {cells} cells, {count} marked dont_use")

    macro_libs = []
    for macro in MACROS:
        target = out / "lib" / f"{macro}.lib"
        target.write_text((library_dir / f"{macro}.lib").read_text())
        macro_libs.append(target)

    lines = [
        f"set kit(platform) {{{platform}}}",
        f"set kit(tech_lef) {{{lef_dir / 'asap7_tech_1x_201209.lef'}}}",
        "set kit(cell_lef) " + tcl_list(lef_dir / f"asap7sc7p5t_28_{suffix}_1x_220121a.lef" for suffix in FLAVOURS.values()),
        "set kit(macro_lef) " + tcl_list(lef_dir / f"{macro}.lef" for macro in MACROS),
        "set kit(macro_lib) " + tcl_list(macro_libs),
        f"set kit(rc_rules) {{{platform / 'rcx_patterns.rules'}}}",
        f"set kit(tracks) {{{platform / 'openRoad' / 'make_tracks.tcl'}}}",
        f"set kit(set_rc) {{{platform / 'setRC.tcl'}}}",
        "set kit(macros) " + tcl_list(MACROS),
    ]
    for (corner, flavour), target in merged.items():
        lines.append(f"set kit(lib,{corner},{flavour}) {{{target}}}")
    for corner, conditions in CORNERS.items():
        lines.append(f"set kit(conditions,{corner}) {conditions}")
    (out / "kit.tcl").write_text("\n".join(lines) + "\n")
    print(f"{out / 'kit.tcl'} written")

    libraries = " ".join(str(merged[("SS", flavour)]) for flavour in ("LVT", "RVT")) + " " + " ".join(map(str, macro_libs))
    lefs = [lef_dir / "asap7_tech_1x_201209.lef"]
    lefs += [lef_dir / f"asap7sc7p5t_28_{suffix}_1x_220121a.lef" for suffix in FLAVOURS.values()]
    lefs += [lef_dir / f"{macro}.lef" for macro in MACROS]
    layouts = [platform / "gds" / f"asap7sc7p5t_28_{suffix}_220121a.gds" for suffix in FLAVOURS.values()]
    (out / "kit.mk").write_text(
        f"KIT_SLOW_LIBS := {libraries}\n"
        f"KIT_LEFS := {' '.join(map(str, lefs))}\n"
        f"KIT_GDS := {' '.join(map(str, layouts))}\n"
        f"KIT_LAYERS := {platform / 'KLayout' / 'asap7.lyt'}\n"
    )


if __name__ == "__main__":
    main()
