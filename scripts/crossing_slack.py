#!/usr/bin/env python3
# ==============================================================================
# crossing_slack.py : clk and axil_clk crossing slack of a sign-off run
# ==============================================================================
"""Usage: crossing_slack.py SIGNOFF_FOLDER [--mode func]

Reads the endpoint slacks and clock sinks that sign-off's timing wrote for
each corner, and prints the worst setup and hold slack of the paths from
axil_clk to clk and from clk to axil_clk, with the skew between the two
clock pins that they leave room for. Exits 2 when a corner's table is
missing, holds no crossing path or has a line that cannot be read."""

import argparse
import sys
from pathlib import Path

CLOCKS = ("clk", "axil_clk")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def fail(message):
    print(f"crossing_slack: {message}")
    sys.exit(2)


def read_corner(path):
    sinks = {}
    slacks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "sink":
            if len(fields) != 4:
                fail(f"{path}:{number}: sink line with {len(fields)} fields")
            sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif fields[0] == "slack" and fields[2] in ("setup", "hold"):
            if len(fields) != 7:
                fail(f"{path}:{number}: slack line with {len(fields)} fields")
            try:
                value = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[4]}' is not a number")
            slacks.append((fields[2], value, fields[6], fields[5]))
    return sinks, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    # Worst slack by check, launch clock and capture clock
    worst = {}
    for corner in CORNERS:
        path = Path(args.folder) / "timing" / args.mode / corner / "sta.tsv"
        if not path.is_file():
            fail(f"{path} is missing")
        sinks, slacks = read_corner(path)
        for check, value, start, end in slacks:
            launch = sinks.get(start.rsplit("/", 1)[0])
            capture = sinks.get(end.rsplit("/", 1)[0])
            if launch not in CLOCKS or capture not in CLOCKS or launch == capture:
                continue
            key = (corner, check, launch, capture)
            if key not in worst or value < worst[key][0]:
                worst[key] = (value, start, end)
        for check in ("setup", "hold"):
            for launch, capture in (("axil_clk", "clk"), ("clk", "axil_clk")):
                if (corner, check, launch, capture) not in worst:
                    fail(f"{corner}: no {check} path from {launch} to {capture}")

    print(f"{'corner':17} {'check':6} {'from':9} {'to':9} {'slack':>8}  path")
    for key in sorted(worst):
        value, start, end = worst[key]
        print(f"{key[0]:17} {key[1]:6} {key[2]:9} {key[3]:9} {value:+8.3f}  {start} -> {end}")

    # A later clk pin eats the hold of axil_clk to clk and the setup of clk
    # to axil_clk; a later axil_clk pin the other two
    def least(pairs):
        return min(worst[(corner, check, launch, capture)][0]
                   for corner in CORNERS for check, launch, capture in pairs)

    clk_late = least([("hold", "axil_clk", "clk"), ("setup", "clk", "axil_clk")])
    axil_late = least([("hold", "clk", "axil_clk"), ("setup", "axil_clk", "clk")])
    print(f"clk pin may arrive up to {clk_late:.3f} ns after axil_clk, and axil_clk up to {axil_late:.3f} ns after clk")


if __name__ == "__main__":
    main()
