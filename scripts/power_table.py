#!/usr/bin/env python3
"""Prints the power of levels side by side from their power runs, and fails where a figure is missing."""

import argparse
import json
import math
import sys
from pathlib import Path

COLUMNS = [("leakage SS", "SS", "leakage"), ("leakage TT", "TT", "leakage"), ("total TT", "TT", "total")]


def figures(path):
    """A level's summary, and its figures in mW for the whole level and for its standard cells alone."""
    summary = json.loads(Path(path).read_text())
    whole, cells = [], []
    for _, corner, kind in COLUMNS:
        report = json.loads((Path(path).parent / f"power_{corner}.json").read_text())
        value = float(report["Total"][kind])
        macros = float(report["Macro"][kind])
        if not all(math.isfinite(figure) and figure >= 0 for figure in (value, macros)) or value == 0:
            raise ValueError(f"{path}: {kind} power at {corner} is {value}, of it {macros} in the macros")
        whole.append(value * 1e3)
        cells.append((value - macros) * 1e3)
    return summary, whole, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", nargs="+", help="power.json of each level's run")
    arguments = parser.parse_args()

    try:
        levels = [figures(path) for path in arguments.results]
    except (OSError, KeyError, ValueError) as error:
        print(f"POWER FAILED: {error}")
        sys.exit(1)

    print(f"{'level':17s} {'core_clk':21s} {'part':15s}" + "".join(f" {name:>10s}" for name, *_ in COLUMNS) + "  (mW)")
    for summary, whole, cells in levels:
        clock = f"{summary['core_clk_ps']:.2f} ps, {1e6 / summary['core_clk_ps']:.0f} MHz"
        print(f"{summary['level']:17s} {clock:21s} {'whole level':15s}" + "".join(f" {value:10.3f}" for value in whole))
        print(f"{'':17s} {'':21s} {'standard cells':15s}" + "".join(f" {value:10.3f}" for value in cells))
    print()
    for summary, _, _ in levels:
        corners = " and ".join(f"{corner} {conditions}" for corner, conditions in summary["corners"].items())
        print(f"{summary['level']}: {summary['database']}, {summary['flavours']} cells of {summary['kit']}, {corners}")
        print(f"  activity of all {summary['annotated_pins']} pins from the testbench's {summary['workload']} on the final "
              f"netlist at {summary['core_clk_ps']:.2f} ps, {summary['dump_ns'] / 1e3:.1f} us")
    print("The macros have typical views only, so their part is the same at SS. The macro powers that the IR drop "
          "analysis adds are not included.")


if __name__ == "__main__":
    main()
