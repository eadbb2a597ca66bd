#!/usr/bin/env python3
# ==============================================================================
# check_spares.py : spare-cell clusters of a layout against the settings
# ==============================================================================
"""Usage: check_spares.py [FINAL.def] [--settings flow/settings.tcl] [--lef FILE ...]

Exits 0 only if every rule passes, 1 if one fails, and 2 if the check cannot
run: a missing or unparsed file, a setting that is not set, or no spare in
the layout."""

import argparse
import bisect
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import DEFAULT_LEFS, read_lefs, read_settings

SPARE = re.compile(r"spare_(\d+)_(\d+)_(\w+)")
TIE = re.compile(r"tie(\d+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Largest step between sampled points of the core, in um
SAMPLE_UM = 10.0

# Clock pins of the kit's flops, which its LEF marks as signal pins
CLOCK_PINS = {"CLK"}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
def setting(settings, name, count=1):
    values = settings.get(name)
    if values is None or len(values) < count:
        raise CheckError(f"settings: {name} is not set")
    return values


def number(settings, name):
    try:
        return float(setting(settings, name)[0])
    except ValueError:
        raise CheckError(f"settings: {name} is not a number")


def spare_kinds(settings):
    values = setting(settings, "spare_cells", 3)
    if len(values) % 3:
        raise CheckError("settings: spare_cells is not a list of kind, master and count")
    kinds = {}
    for kind, master, count in zip(values[0::3], values[1::3], values[2::3]):
        if not count.isdigit():
            raise CheckError(f"settings: spare_cells gives '{count}' as the count of {kind}")
        kinds[kind] = (master, int(count))
    return kinds


# Grid of clusters as the spares stage lays it: an even number of columns
# at most the pitch apart, and rows about the row pitch apart
def cluster_count(settings):
    width, height = (float(value) for value in setting(settings, "core_size_um", 2)[:2])
    core_rows = round(height / number(settings, "row_height_um"))
    columns = 2 * math.ceil(width / (2.0 * number(settings, "spare_pitch_um")))
    rows = max(1, round(core_rows / number(settings, "spare_pitch_rows")))
    return columns, rows


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Rows, components and net connections, read line by line. Routed wires
    follow the connections of a net and are skipped."""
    layout = {"rows": [], "components": {}, "nets": {}}
    section = None
    statement = []
    net = None
    collecting = False
    seen = set()
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text:
                continue
            words = text.split()
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    layout["dbu"] = float(words[3])
                elif words[0] == "ROW":
                    layout["rows"].append(words)
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    seen.add(section)
                continue
            if words[:2] == ["END", section]:
                if statement or collecting:
                    raise CheckError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue

            if section == "COMPONENTS":
                statement.append(text)
                if text.endswith(";"):
                    add_component(layout, " ".join(statement), path, number)
                    statement = []
                continue

            if words[0] == "-":
                if net is not None and collecting:
                    raise CheckError(f"{path}:{number}: net {net} has no end")
                net = unescape(words[1])
                layout["nets"][net] = []
                collecting = True
                text = text.split(None, 2)[2] if len(words) > 2 else ""
            if collecting:
                part = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
                layout["nets"][net] += [(unescape(inst), pin) for inst, pin in CONNECTION.findall(part[0])]
                if len(part) > 1:
                    collecting = False
            elif net is None:
                raise CheckError(f"{path}:{number}: unparsed line in NETS '{text[:60]}'")
            if text.endswith(";"):
                net = None
                collecting = False
    if section is not None:
        raise CheckError(f"{path}: {section} has no END")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in seen:
            raise CheckError(f"{path}: no {needed} section")
    if "dbu" not in layout or not layout["rows"]:
        raise CheckError(f"{path}: no UNITS or no ROW")
    return layout


def add_component(layout, text, path, number):
    match = re.match(r"- (\S+) (\S+)", text)
    if not match:
        raise CheckError(f"{path}:{number}: unparsed component '{text[:60]}'")
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    dbu = layout["dbu"]
    layout["components"][unescape(match.group(1))] = {
        "master": match.group(2),
        "status": place.group(1) if place else "UNPLACED",
        "x": float(place.group(2)) / dbu if place else None,
        "y": float(place.group(3)) / dbu if place else None,
    }


def core_box(layout, row_height):
    dbu = layout["dbu"]
    boxes = []
    for words in layout["rows"]:
        try:
            x, y = float(words[3]) / dbu, float(words[4]) / dbu
            count = int(words[7]) if words[6] == "DO" else 1
            step = float(words[words.index("STEP") + 1]) / dbu
        except (IndexError, ValueError):
            raise CheckError(f"def: unparsed row '{' '.join(words)}'")
        boxes.append((x, y, x + count * step, y + row_height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def rule(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<24} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def listed(faults, limit=4):
    text = ", ".join(faults[:limit])
    return text + (f" and {len(faults) - limit} more" if len(faults) > limit else "")


def check_distance(report, spares, kinds, masters, core, goal):
    lx, ly, ux, uy = core
    steps_x = max(1, math.ceil((ux - lx) / SAMPLE_UM))
    steps_y = max(1, math.ceil((uy - ly) / SAMPLE_UM))
    xs = [lx + (ux - lx) * index / steps_x for index in range(steps_x + 1)]
    ys = [ly + (uy - ly) * index / steps_y for index in range(steps_y + 1)]
    for kind, (master, _) in kinds.items():
        width = masters[master]["width"]
        height = masters[master]["height"]
        centres = sorted((cell["x"] + width / 2, cell["y"] + height / 2)
                         for name, cell in spares.items() if cell["kind"] == kind and cell["master"] == master)
        if not centres:
            report.rule(f"distance {kind}", False, f"no {master} left to measure from")
            continue
        lefts = [centre[0] for centre in centres]
        worst = (-1.0, None)
        for x in xs:
            start = bisect.bisect_left(lefts, x)
            for y in ys:
                best = math.inf
                # Outward from the nearest x until the x gap alone exceeds the best
                for index in range(start, len(centres)):
                    gap = centres[index][0] - x
                    if gap >= best:
                        break
                    best = min(best, gap + abs(centres[index][1] - y))
                for index in range(start - 1, -1, -1):
                    gap = x - centres[index][0]
                    if gap >= best:
                        break
                    best = min(best, gap + abs(centres[index][1] - y))
                if best > worst[0]:
                    worst = (best, (x, y))
        distance, (x, y) = worst
        report.rule(f"distance {kind}", distance <= goal,
                    f"worst {distance:.1f} um at ({x:.1f}, {y:.1f}) from {len(centres)} {master}, goal {goal:.0f} um")


def check_ties(report, layout, spares, ties, masters, tie_master, tie_loads):
    components = layout["components"]
    net_of = {}
    for net, ends in layout["nets"].items():
        for end in ends:
            net_of[end] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        return masters[components[inst]["master"]]["pins"].get(pin, "INPUT")

    faults = []
    crowded = []
    pins = 0
    for name, cell in sorted(spares.items()):
        for pin, way in masters[cell["master"]]["pins"].items():
            if way != "INPUT":
                continue
            pins += 1
            net = net_of.get((name, pin))
            if net is None:
                faults.append(f"{name}/{pin} is open")
                continue
            ends = layout["nets"][net]
            drivers = [end for end in ends if direction(*end) in ("OUTPUT", "INOUT", "PORT")]
            loads = [end for end in ends if end not in drivers]
            if len(drivers) != 1:
                faults.append(f"{name}/{pin} is on {net} with {len(drivers)} drivers")
                continue
            driver = drivers[0][0]
            if driver not in ties or ties[driver]["cluster"] != cell["cluster"] \
                    or components[driver]["master"] != tie_master:
                faults.append(f"{name}/{pin} is on {net}, driven by {driver}")
                continue
            strangers = [f"{inst}/{load_pin}" for inst, load_pin in loads
                         if inst not in spares or spares[inst]["cluster"] != cell["cluster"]]
            if strangers:
                faults.append(f"{name}/{pin} shares {net} with {strangers[0]}")
            elif len(loads) > tie_loads:
                crowded.append(f"{driver} drives {len(loads)}")
            elif pin in CLOCK_PINS and len(loads) > 1:
                crowded.append(f"{driver} drives {name}/{pin} and {len(loads) - 1} more")
    report.rule("ties", not faults,
                listed(faults) or f"{pins} inputs, each on a {tie_master} of its own cluster and nothing else")
    report.rule("tie loads", not crowded,
                listed(sorted(set(crowded))) or f"at most {tie_loads} inputs on each tie cell, clock pins alone")
    return net_of


def check_outputs(report, layout, spares, masters, net_of):
    driven = []
    outputs = 0
    for name, cell in sorted(spares.items()):
        for pin, way in masters[cell["master"]]["pins"].items():
            if way != "OUTPUT":
                continue
            outputs += 1
            net = net_of.get((name, pin))
            if net is not None and len(layout["nets"][net]) > 1:
                driven.append(f"{name}/{pin} on {net}")
    report.rule("outputs", not driven, listed(driven) or f"{outputs} outputs, none connected")


def check_counts(report, spares, ties, kinds, clusters):
    columns, rows = clusters
    for kind, (master, count) in kinds.items():
        cells = [cell for cell in spares.values() if cell["kind"] == kind]
        right = sum(1 for cell in cells if cell["master"] == master)
        expected = columns * rows * count
        other = len(cells) - right
        report.rule(f"count {kind}", right == expected and not other,
                    f"{right} {master} of {expected} ({columns} x {rows} clusters of {count})"
                    + (f", {other} of another master" if other else ""))
    loose = [name for name, cell in list(spares.items()) + list(ties.items()) if cell["status"] != "FIXED"]
    report.rule("placement", not loose, listed(loose) or f"{len(spares) + len(ties)} spare and tie cells FIXED")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("layout", nargs="?", default="build/flow/final.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        kinds = spare_kinds(settings)
        clusters = cluster_count(settings)
        goal = number(settings, "spare_goal_um")
        row_height = number(settings, "row_height_um")
        tie_cells = setting(settings, "tie_cells", 4)
        tie_master = dict(zip(tie_cells[0::2], tie_cells[1::2])).get("low")
        if tie_master is None:
            raise CheckError("settings: tie_cells names no low tie cell")
        tie_loads = int(number(settings, "static_tie_loads"))
        masters, _ = read_lefs(arguments.lef or DEFAULT_LEFS)
        for master, _ in kinds.values():
            if master not in masters:
                raise CheckError(f"lef: no view of {master}")
        layout = read_def(arguments.layout)
        core = core_box(layout, row_height)

        spares = {}
        ties = {}
        for name, component in layout["components"].items():
            match = SPARE.fullmatch(name)
            if not match:
                continue
            cell = dict(component, cluster=(int(match.group(1)), int(match.group(2))))
            if component["master"] not in masters:
                raise CheckError(f"lef: no view of {component['master']}")
            if TIE.fullmatch(match.group(3)):
                ties[name] = cell
                continue
            kind, _, index = match.group(3).rpartition("_")
            if kind not in kinds or not index.isdigit():
                raise CheckError(f"def: spare {name} is of no kind in spare_cells")
            if component["x"] is None:
                raise CheckError(f"def: spare {name} is not placed")
            cell["kind"] = kind
            spares[name] = cell
        if not spares:
            raise CheckError(f"{arguments.layout}: no spare cell found")
        print(f"layout {arguments.layout}: {len(spares)} spare gates and flops, {len(ties)} tie cells, "
              f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")

        check_distance(report, spares, kinds, masters, core, goal)
        net_of = check_ties(report, layout, spares, ties, masters, tie_master, tie_loads)
        check_outputs(report, layout, spares, masters, net_of)
        check_counts(report, spares, ties, kinds, clusters)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  {'check':<24} could not run: {error}")
        return 2
    print(f"check_spares: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
