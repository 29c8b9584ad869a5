#!/usr/bin/env python3
"""Counts the standard cells that an ECO's DEF adds, removes, resizes or moves against the frozen DEF, and the
instances of cells that the kit revision bans. Fails over the ECO's share of changed cells or on any banned
instance."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from revise_kit import revision

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def physical_masters(lefs):
    """Macros and the physical-only cells (fillers, taps, decaps) that the count leaves out."""
    found, macro = set(), None
    for lef in lefs:
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro:
                kind = " ".join(words[1:]).rstrip(" ;")
                if kind.startswith(("BLOCK", "PAD", "RING", "COVER")) or kind in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"):
                    found.add(macro)
                macro = None
    return found


def cells(def_file, physical):
    text = Path(def_file).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
    if not section:
        sys.exit(f"{def_file}: no COMPONENTS section")
    found = {}
    statements = COMPONENT.findall(section.group(2))
    if len(statements) != int(section.group(1)):
        sys.exit(f"{def_file}: {len(statements)} components read of {section.group(1)}")
    for name, master, rest in statements:
        if master in physical:
            continue
        place = PLACEMENT.search(rest)
        if not place:
            sys.exit(f"{def_file}: {name} is not placed")
        found[name] = (master, place.group(2), place.group(3), place.group(4))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="the frozen database's DEF")
    parser.add_argument("--eco", required=True, help="the ECO database's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="the technology, cell and macro LEFs")
    parser.add_argument("--revision", default="flow/hoopoe_ptw/revision.tcl")
    arguments = parser.parse_args()

    settings = revision(arguments.revision)
    limit = settings["change_share"]

    physical = physical_masters(arguments.lef)
    before = cells(arguments.frozen, physical)
    after = cells(arguments.eco, physical)
    added = sorted(after.keys() - before.keys())
    removed = sorted(before.keys() - after.keys())
    kept = before.keys() & after.keys()
    resized = sorted(name for name in kept if before[name][0] != after[name][0])
    moved = sorted(name for name in kept if before[name][1:] != after[name][1:])
    banned = sorted(name for name, (master, *_) in after.items()
                    if any(fnmatch.fnmatchcase(master, pattern) for pattern in settings["banned"]))
    frozen_banned = sum(1 for master, *_ in before.values() if any(fnmatch.fnmatchcase(master, pattern) for pattern in settings["banned"]))

    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = changed / len(before)
    print(f"Frozen: {len(before)} standard cells, {frozen_banned} of them banned by the kit revision")
    print(f"ECO: {len(after)} standard cells")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved), ("banned", banned)):
        print(f"{label:8} {len(names):6}  {' '.join(names[:5])}{' ...' if len(names) > 5 else ''}")
    print(f"Changed: {changed} of {len(before)} standard cells, {100 * share:.2f}% against the ECO's {100 * limit:g}%")
    if share > limit or banned:
        print("ECO CHANGES FAILED: " + "; ".join(
            ([f"{100 * share:.2f}% of the standard cells changed"] if share > limit else [])
            + ([f"{len(banned)} banned instances remain"] if banned else [])))
        sys.exit(1)
    print("ECO CHANGES PASSED")


if __name__ == "__main__":
    main()
