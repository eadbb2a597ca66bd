#!/usr/bin/env python3
# ==============================================================================
# drc_markers.py : markers of a kit DRC run by rule
# ==============================================================================
"""Usage: drc_markers.py REPORT.lyrdb [REPORT.lyrdb ...]

Counts the markers of the report databases by rule and cell, and exits 1 on
any marker, or on a report that is missing or cannot be read."""

import collections
import os
import re
import sys


def main():
    reports = sys.argv[1:]
    if not reports:
        sys.exit(__doc__)
    for path in reports:
        if not os.path.isfile(path):
            print(f"drc_markers: no report {path}")
            return 1
    counts = collections.Counter()
    for path in reports:
        text = open(path, errors="replace").read()
        if "</report-database>" not in text:
            print(f"drc_markers: {path} is not a complete report")
            return 1
        for item in re.findall(r"<item>(.*?)</item>", text, re.S):
            rule = re.search(r"<category>'?([^<']*)'?</category>", item)
            cell = re.search(r"<cell>([^<]*)</cell>", item)
            if not rule or not cell:
                print(f"drc_markers: {path} holds a marker without rule or cell")
                return 1
            counts[(os.path.basename(path), rule.group(1), cell.group(1))] += 1
    for (report, rule, cell), count in sorted(counts.items()):
        print(f"{count:8d}  {rule:28s} {cell:36s} {report}")
    total = sum(counts.values())
    print(f"drc_markers: {total} markers in {len(reports)} reports")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
