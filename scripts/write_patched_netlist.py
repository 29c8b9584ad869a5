#!/usr/bin/env python3
"""Writes a netlist with a functional patch applied: the patch's spare pins and moved loads reconnected, its new
nets declared. Outputs named by --internal become wires, as the equivalence check takes them off both sides."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from functional_patch import PatchError, apply_patch
from netlist_logic import database_name, read_verilog, verilog_name

STATEMENT = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);[ \t]*\n", re.M | re.S)


def instance_text(master, name, pins, vectors):
    buses = {}
    connections = []
    for pin, net in pins.items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if bit:
            buses.setdefault(bit.group(1), {})[int(bit.group(2))] = net
        elif net is not None:
            connections.append(f".{pin}({verilog_name(net, vectors).strip()})")
    for pin, bits in buses.items():
        if sorted(bits) != list(range(len(bits))):
            raise PatchError(f"{name}/{pin}: bus bits {sorted(bits)} are not contiguous")
        nets = ", ".join(verilog_name(bits[index], vectors).strip() for index in reversed(range(len(bits))))
        connections.append(f".{pin}({{{nets}}})")
    return f" {master} {verilog_name(name).strip()} ({', '.join(connections)});\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch", help="the patch (JSON); none writes the netlist as it stands")
    parser.add_argument("--internal", action="append", default=[], help="an output that becomes a wire")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    netlist = read_verilog(arguments.netlist, {})
    patch = json.loads(Path(arguments.patch).read_text()) if arguments.patch else {"cells": [], "new_nets": [], "moves": []}
    try:
        apply_patch(netlist, patch)
    except PatchError as error:
        sys.exit(f"{arguments.patch}: {error}")

    # changed instances written again, new nets declared ahead of the first instance
    changed = {cell["name"] for cell in patch["cells"]} | {move["inst"] for move in patch["moves"]}
    found = set()
    pieces = []
    position = 0
    first = None
    for statement in STATEMENT.finditer(text):
        master, name = statement.group(1), statement.group(2)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if first is None:
            first = len("".join(pieces)) + statement.start() - position
        key = database_name(name)
        if key in changed:
            pieces.append(text[position:statement.start()])
            pieces.append(instance_text(master, key, netlist.cells[key], netlist.vectors))
            position = statement.end()
            found.add(key)
    pieces.append(text[position:])
    missing = changed - found
    if missing:
        sys.exit(f"{arguments.netlist}: instances not found: {sorted(missing)[:5]}")
    text = "".join(pieces)
    declared = set(netlist.ports) | {name for name in re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", text, re.M)}
    wires = "".join(f" wire {verilog_name(net).strip()};\n" for net in patch["new_nets"] if net not in declared)
    if wires:
        if first is None:
            sys.exit(f"{arguments.netlist}: no instance")
        text = text[:first] + wires + text[first:]

    # outputs made wires: gone from the port list, declared as wires
    for port in arguments.internal:
        header = re.search(r"^\s*module\s+\w+\s*\((.*?)\)\s*;", text, re.S | re.M)
        names = [item.strip() for item in header.group(1).split(",") if item.strip()]
        if port not in names:
            sys.exit(f"{arguments.netlist}: no port {port}")
        kept = [item for item in names if item != port]
        text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text,
                              count=1, flags=re.M)
        if not count:
            sys.exit(f"{arguments.netlist}: no declaration of output {port}")
    Path(arguments.out).write_text(text)
    print(f"Wrote {arguments.out}: {len(patch['cells'])} spares, {len(patch['moves'])} moved loads, "
          f"{len(patch['new_nets'])} new nets")


if __name__ == "__main__":
    main()
