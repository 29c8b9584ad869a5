#!/usr/bin/env python3
"""Cut a metal-only ECO's final DEF down to what its picture shows: the macros, the spare cells, the cells whose
pins the patch moved, the signal pins and the wires of the nets that the patch touched."""
import argparse
import json
import re
import sys


def statements(lines):
    """The DEF's section items: each '- ' item with its continuation lines, ended by ';'."""
    item = []
    for line in lines:
        if not item and not line.lstrip().startswith("- "):
            yield None, line
            continue
        item.append(line)
        if line.rstrip().endswith(";"):
            yield item, None
            item = []
    if item:
        raise SystemExit("patch_picture: a DEF item has no end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    patch = json.loads(open(arguments.patch).read())
    def plain(name):
        return name.replace("\\", "")

    cells = {plain(cell["name"]) for cell in patch["cells"]} | {plain(move["inst"]) for move in patch["moves"]}
    nets = {plain(net) for net in patch["new_nets"]} | {plain(move["from"]) for move in patch["moves"]}
    for cell in patch["cells"]:
        nets.update(plain(net) for net in cell["pins"].values())
    if not cells or not nets:
        raise SystemExit("patch_picture: the patch names no cell or no net")

    lines = open(arguments.def_file).read().splitlines(keepends=True)
    out = []
    section = None
    kept = {"COMPONENTS": 0, "NETS": 0, "PINS": 0}
    found = set()
    pending = []
    for item, line in statements(lines):
        if line is not None:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) > 1:
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            if section != "SPECIALNETS" and words[:2] != ["END", "SPECIALNETS"] \
                    and words[:1] not in (["ROW"], ["TRACKS"], ["GCELLGRID"]):
                out.append(line)
            continue
        if section == "SPECIALNETS":
            continue
        first = item[0].split()
        name = plain(first[1])
        if section == "COMPONENTS":
            master = first[2]
            if name in cells or name.startswith("spare_") or master.startswith("fake"):
                out.append("".join(item))
                kept["COMPONENTS"] += 1
                found.add(name)
        elif section == "NETS":
            if name in nets:
                out.append("".join(item))
                kept["NETS"] += 1
                pending.append(len(out) - 1)
        elif section == "PINS":
            # the supply pins cover the die
            if not re.search(r"\+ USE (POWER|GROUND)", "".join(item)):
                out.append("".join(item))
                kept["PINS"] += 1
        else:
            out.append("".join(item))
    # the kept nets lose their pins on cells that are left out
    def connection(match):
        owner = match.group(1)
        if owner == "PIN" or re.fullmatch(r"[-\d*]+", owner) or plain(owner) in found:
            return match.group(0)
        return ""

    for position in pending:
        out[position] = re.sub(r"\( (\S+) (\S+) \)", connection, out[position])
    missing = sorted(cells - found)
    if missing:
        raise SystemExit(f"patch_picture: {len(missing)} cells of the patch are not in the DEF, such as {missing[:3]}")
    # section counts follow what was kept
    text = "".join(out)
    text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {kept['COMPONENTS']} ;", text, flags=re.M)
    text = re.sub(r"^NETS \d+ ;", f"NETS {kept['NETS']} ;", text, flags=re.M)
    text = re.sub(r"^PINS \d+ ;", f"PINS {kept['PINS']} ;", text, flags=re.M)
    open(arguments.out, "w").write(text)
    print(f"patch_picture: {kept['COMPONENTS']} cells and {kept['NETS']} nets kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
