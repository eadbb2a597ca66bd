#!/usr/bin/env python3
# ==============================================================================
# compare_grid.py : supply wiring of a changed DEF against its start
# ==============================================================================
"""Usage: compare_grid.py --start START.def --changed CHANGED.def [--nets VDD VSS]

Exits 0 only if every special wire and via of each supply net, and the
definition of every via that they use, is the same in both DEF files. A file
without its special nets, a supply net without wiring or a statement that
cannot be parsed fails."""

import argparse
import collections
import sys

WIRE_TYPES = {"ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"}
SEGMENT_OPTIONS = {"SHAPE", "MASK", "STYLE"}


class GridError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF sections
# ------------------------------------------------------------------------------
def read_sections(path):
    """Statements of the VIAS and SPECIALNETS sections, each as its tokens."""
    sections = {"VIAS": [], "SPECIALNETS": []}
    current = None
    statement = []
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in sections:
                    current = words[0]
                    statement = []
                elif words[0] == "NETS":
                    break
                continue
            if words[:2] == ["END", current]:
                if statement:
                    raise GridError(f"{path}: {current} ends inside a statement")
                sections[current + " ended"] = True
                current = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                sections[current].append(statement[:-1])
                statement = []
    if current is not None:
        raise GridError(f"{path}: the file ends inside {current}")
    if "SPECIALNETS ended" not in sections:
        raise GridError(f"{path}: no SPECIALNETS section")
    return sections


def via_definitions(statements, path):
    vias = {}
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            raise GridError(f"{path}: unparsed via statement '{' '.join(words[:8])}'")
        vias[words[1]] = words[2:]
    return vias


def segments(words, path):
    """Wire segments of one special net, in the order written, and the vias they use."""
    found = []
    used_vias = set()
    index = 0
    while index < len(words) and words[index] != "+":
        index += 1
    current = None
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else None
        if word == "+" and following in WIRE_TYPES:
            current = [following]
            found.append(current)
            index += 2
        elif word == "NEW" and current is not None:
            current = [found[-1][0]]
            found.append(current)
            index += 1
        elif word == "+" and following in SEGMENT_OPTIONS and current is not None:
            current.extend(words[index:index + 3])
            index += 3
        elif word == "+" and following in {"RECT", "POLYGON", "VIA"}:
            current = [following]
            found.append(current)
            index += 2
        elif word == "+":
            current = None
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            if current is None:
                raise GridError(f"{path}: unparsed word '{word}' in a special net")
            current.append(word)
            index += 1
    for segment in found:
        for position, word in enumerate(segment):
            if position and segment[position - 1] == ")" and word not in {"(", ")", "+"}:
                used_vias.add(word)
    return [tuple(segment) for segment in found], used_vias


def supply_wiring(path, nets):
    sections = read_sections(path)
    vias = via_definitions(sections["VIAS"], path)
    wiring = {}
    for words in sections["SPECIALNETS"]:
        if len(words) < 2 or words[0] != "-":
            raise GridError(f"{path}: unparsed special net '{' '.join(words[:8])}'")
        if words[1] in nets:
            wiring[words[1]] = segments(words, path)
    for net in nets:
        if net not in wiring or not wiring[net][0]:
            raise GridError(f"{path}: supply net {net} has no special wiring")
    return wiring, vias


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def via_count(found):
    return sum(1 for segment in found for position, word in enumerate(segment)
               if position and segment[position - 1] == ")" and word not in {"(", ")", "+"})


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    try:
        start, start_vias = supply_wiring(arguments.start, arguments.nets)
        changed, changed_vias = supply_wiring(arguments.changed, arguments.nets)
    except (GridError, OSError) as error:
        print(f"compare_grid: FAIL, could not compare: {error}")
        return 1

    failed = 0
    for net in arguments.nets:
        start_segments, used = start[net]
        changed_segments, changed_used = changed[net]
        missing = collections.Counter(start_segments) - collections.Counter(changed_segments)
        added = collections.Counter(changed_segments) - collections.Counter(start_segments)
        redefined = sorted(via for via in used | changed_used
                           if start_vias.get(via) != changed_vias.get(via))
        verdict = "PASS" if not missing and not added and not redefined else "FAIL"
        print(f"{verdict:<5} {net}: {len(start_segments)} wire segments with {via_count(start_segments)} vias at the start, "
              f"{sum(missing.values())} missing, {sum(added.values())} added, "
              f"{len(redefined)} via definitions changed")
        for label, difference in (("missing", missing), ("added", added)):
            for segment in list(difference)[:3]:
                print(f"      {label}: {' '.join(segment)}")
        for via in redefined[:3]:
            print(f"      via {via} is defined differently")
        if verdict == "FAIL":
            failed += 1

    print(f"compare_grid: {'FAIL' if failed else 'PASS'}, {arguments.changed} against {arguments.start}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
