#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py : cells and clock gates of each unit in a netlist
# ==============================================================================

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description="Cells of each top-level instance")
    parser.add_argument("netlist", help="flat netlist whose names keep their module path")
    parser.add_argument("--part", action="append", default=[], help="instance path counted on its own too")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"unit_cells: {error}")

    cells = collections.Counter()
    gates = collections.Counter()
    flops = collections.Counter()
    parts = collections.Counter()
    for cell, name in INSTANCE.findall(text):
        name = name.lstrip("\\")
        for part in args.part:
            if name.startswith(part + "."):
                parts[part] += 1
        unit = name.split(".")[0] if "." in name else "(top)"
        if not unit.startswith("u_"):
            unit = "(top)"
        if re.match(r"u_(combine|turbo)_bank_\d+$|u_(slot_buffer|context_table)$", unit):
            unit = "(SRAM wrappers)"
        cells[unit] += 1
        if "lgcp" in cell:
            gates[unit] += 1
        if re.match(r"sg13g2_s?df", cell):
            flops[unit] += 1
    if not cells:
        sys.exit(f"unit_cells: no cells in {args.netlist}")

    print(f"{'Unit':24s} {'Cells':>8s} {'Flops':>7s} {'Gates':>6s}")
    for unit, count in cells.most_common():
        print(f"{unit:24s} {count:8d} {flops[unit]:7d} {gates[unit]:6d}")
    for part in args.part:
        if not parts[part]:
            sys.exit(f"unit_cells: no cells under {part}")
        print(f"{'  ' + part:24s} {parts[part]:8d}")
    print(f"{'total':24s} {sum(cells.values()):8d} {sum(flops.values()):7d} {sum(gates.values()):6d}")


if __name__ == "__main__":
    main()
