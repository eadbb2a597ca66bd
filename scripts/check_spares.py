#!/usr/bin/env python3
# ==============================================================================
# check_spares.py : spare-cell clusters of a layout against the settings
# ==============================================================================
"""Usage: check_spares.py [FINAL.def] [--settings flow/settings.tcl] [--lef FILE ...]
                       [--used SPARES.rpt [--base BASE.def]]

Without --used every spare must be untouched. With the spare report of a
metal-only change, the spares that it lists must be wired, all others must
be untouched, and the distance and tie rules hold for the spares left.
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

GRID_SPARE = re.compile(r"spare_(\d+)_(\d+)_(\w+)")
FIELD_SPARE = re.compile(r"spare_([a-z]+)_(\d+)_(\d+)_(\w+)")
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


def spare_kinds(settings, name):
    values = setting(settings, name, 3)
    if len(values) % 3:
        raise CheckError(f"settings: {name} is not a list of kind, master and count")
    kinds = {}
    for kind, master, count in zip(values[0::3], values[1::3], values[2::3]):
        if not count.isdigit():
            raise CheckError(f"settings: {name} gives '{count}' as the count of {kind}")
        kinds[kind] = (master, int(count))
    return kinds


def spare_fields(settings):
    values = setting(settings, "spare_fields", 4)
    if len(values) % 4:
        raise CheckError("settings: spare_fields is not a list of name, pattern, columns and rows")
    fields = {}
    for field, _, columns, rows in zip(values[0::4], values[1::4], values[2::4], values[3::4]):
        if not (re.fullmatch(r"[a-z]+", field) and columns.isdigit() and rows.isdigit()):
            raise CheckError(f"settings: spare_fields has '{field} {columns} {rows}' as a field")
        fields[field] = (int(columns), int(rows))
    return fields


# Fields whose flops take their clock from a register of the base
def clocked_fields(settings, fields):
    values = settings.get("spare_field_clocks", [])
    if len(values) % 2:
        raise CheckError("settings: spare_field_clocks is not a list of field and pattern")
    clocked = set(values[0::2])
    unknown = clocked - set(fields)
    if unknown:
        raise CheckError(f"settings: spare_field_clocks names {', '.join(sorted(unknown))}, which spare_fields lacks")
    return clocked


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
        "orient": place.group(4) if place else None,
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


# Spare gates and flops, and tie cells, by name. A field cluster is named
# after its field, so both kinds of cluster have a label such as 12_3 or
# scale_0_1, as in the spare report of a metal change.
def find_spares(layout, masters, grid_kinds, field_kinds, fields):
    spares = {}
    ties = {}
    for name, component in layout["components"].items():
        if not name.startswith("spare_"):
            continue
        match = GRID_SPARE.fullmatch(name)
        if match:
            field, column, row, rest = None, match.group(1), match.group(2), match.group(3)
            kinds = grid_kinds
        else:
            match = FIELD_SPARE.fullmatch(name)
            if not match:
                raise CheckError(f"def: spare {name} is named after no grid or field cluster")
            field, column, row, rest = match.groups()
            if field not in fields:
                raise CheckError(f"def: spare {name} is of no field in spare_fields")
            kinds = field_kinds
        if component["master"] not in masters:
            raise CheckError(f"lef: no view of {component['master']}")
        cluster = f"{field}_{column}_{row}" if field else f"{column}_{row}"
        cell = dict(component, field=field, column=int(column), row=int(row), cluster=cluster)
        if TIE.fullmatch(rest):
            ties[name] = cell
            continue
        kind, _, index = rest.rpartition("_")
        if kind not in kinds or not index.isdigit():
            raise CheckError(f"def: spare {name} is of no kind in {'spare_field_cells' if field else 'spare_cells'}")
        if component["x"] is None:
            raise CheckError(f"def: spare {name} is not placed")
        cell["kind"] = kind
        spares[name] = cell
    return spares, ties


# ------------------------------------------------------------------------------
# Used spares
# ------------------------------------------------------------------------------
# One line a spare after a header: spare, cluster, master, a role of one or
# more words (a clock leaf copy has a phrase), and the PIN=NET items of its pins
def read_used(path):
    used = {}
    doubles = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or (number == 1 and words[0] == "spare"):
                continue
            items = [index for index, word in enumerate(words) if "=" in word]
            first = items[0] if items else len(words)
            if first < 4 or not words[0].startswith("spare_") \
                    or not all(re.fullmatch(r"[^=\s]+=\S+", word) for word in words[first:]):
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            name = unescape(words[0])
            if name in used:
                doubles.append(name)
            pins = dict(word.split("=", 1) for word in words[first:])
            used[name] = {"cluster": words[1], "master": words[2], "role": " ".join(words[3:first]),
                          "pins": {pin: unescape(net) for pin, net in pins.items()}}
    return used, doubles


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

    def note(self, name, detail):
        print(f"NOTE  {name:<24} {detail}")


def listed(faults, limit=4):
    text = ", ".join(faults[:limit])
    return text + (f" and {len(faults) - limit} more" if len(faults) > limit else "")


def check_distance(report, spares, kinds, masters, core, goal, remaining):
    lx, ly, ux, uy = core
    steps_x = max(1, math.ceil((ux - lx) / SAMPLE_UM))
    steps_y = max(1, math.ceil((uy - ly) / SAMPLE_UM))
    xs = [lx + (ux - lx) * index / steps_x for index in range(steps_x + 1)]
    ys = [ly + (uy - ly) * index / steps_y for index in range(steps_y + 1)]
    for kind, (master, _) in kinds.items():
        width = masters[master]["width"]
        height = masters[master]["height"]
        cells = [cell for cell in spares.values() if cell["kind"] == kind and cell["master"] == master]
        centres = sorted((cell["x"] + width / 2, cell["y"] + height / 2) for cell in cells)
        in_fields = sum(1 for cell in cells if cell["field"])
        source = f"{len(centres)} {master}{' left' if remaining else ''} ({in_fields} in fields)"
        if not centres:
            report.rule(f"distance {kind}", False, f"no {master}{' left' if remaining else ''} to measure from")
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
                    f"worst {distance:.1f} um at ({x:.1f}, {y:.1f}) from {source}, goal {goal:.0f} um")


def pin_nets(layout):
    net_of = {}
    for net, ends in layout["nets"].items():
        for end in ends:
            net_of[end] = net
    return net_of


def pins_of(masters, cell, way):
    return [pin for pin, direction in masters[cell["master"]]["pins"].items() if direction == way]


def drivers_of(layout, masters, net):
    components = layout["components"]
    drivers = []
    for inst, pin in layout["nets"][net]:
        if inst != "PIN" and inst not in components:
            raise CheckError(f"def: net {net} connects {inst}, which is no component")
        if inst == "PIN" or masters[components[inst]["master"]]["pins"].get(pin, "INPUT") in ("OUTPUT", "INOUT"):
            drivers.append(inst)
    return drivers


# An untouched spare has every input on a tie cell of its own cluster and
# its outputs open
def untouched_faults(layout, masters, net_of, name, cell, ties, tie_master):
    inputs = []
    outputs = []
    for pin in pins_of(masters, cell, "INPUT"):
        net = net_of.get((name, pin))
        if net is None:
            inputs.append(f"{name}/{pin} is open")
            continue
        drivers = drivers_of(layout, masters, net)
        if len(drivers) != 1:
            inputs.append(f"{name}/{pin} is on {net} with {len(drivers)} drivers")
            continue
        driver = drivers[0]
        if pin in CLOCK_PINS and cell.get("clocked"):
            if driver in ties or driver == "PIN":
                inputs.append(f"{name}/{pin} of a clocked field is on {net}, driven by {driver}")
            continue
        if driver not in ties or ties[driver]["cluster"] != cell["cluster"] \
                or ties[driver]["master"] != tie_master:
            inputs.append(f"{name}/{pin} is on {net}, driven by {driver}")
    for pin in pins_of(masters, cell, "OUTPUT"):
        net = net_of.get((name, pin))
        if net is not None and len(layout["nets"][net]) > 1:
            outputs.append(f"{name}/{pin} drives {net}")
    return inputs, outputs


# A used spare has left every tie and drives at least one load
def used_faults(layout, masters, net_of, name, cell, ties):
    faults = []
    for pin in pins_of(masters, cell, "INPUT"):
        net = net_of.get((name, pin))
        if net is None:
            faults.append(f"{name}/{pin} is open")
        elif any(driver in ties for driver in drivers_of(layout, masters, net)):
            faults.append(f"{name}/{pin} is still on tie net {net}")
    driving = [pin for pin in pins_of(masters, cell, "OUTPUT")
               if net_of.get((name, pin)) and len(layout["nets"][net_of[(name, pin)]]) > 1]
    if not driving:
        faults.append(f"{name} drives nothing")
    return faults


def check_untouched(report, layout, masters, net_of, spares, ties, tie_master, used):
    idle = {name: cell for name, cell in spares.items() if name not in used}
    input_faults = []
    output_faults = []
    inputs = 0
    outputs = 0
    for name, cell in sorted(idle.items()):
        inputs += len(pins_of(masters, cell, "INPUT"))
        outputs += len(pins_of(masters, cell, "OUTPUT"))
        pin_faults, drive_faults = untouched_faults(layout, masters, net_of, name, cell, ties, tie_master)
        input_faults += pin_faults
        output_faults += drive_faults
    which = f" of the {len(idle)} unused spares" if used else ""
    report.rule("ties", not input_faults,
                listed(input_faults) or f"{inputs} inputs{which}, each on a {tie_master} of its own cluster")
    report.rule("outputs", not output_faults,
                listed(output_faults) or f"{outputs} outputs{which}, none connected")


def check_used(report, layout, masters, net_of, spares, ties, used, doubles):
    faults = [f"{name} is listed twice" for name in doubles]
    for name, entry in sorted(used.items()):
        cell = spares.get(name)
        if cell is None:
            faults.append(f"{name} is no spare of the layout")
            continue
        if entry["cluster"] != cell["cluster"] or entry["master"] != cell["master"]:
            faults.append(f"{name} is listed as {entry['master']} of {entry['cluster']}, "
                          f"the layout has {cell['master']} of {cell['cluster']}")
        faults += used_faults(layout, masters, net_of, name, cell, ties)
        for pin, net in entry["pins"].items():
            if net_of.get((name, pin)) != net:
                faults.append(f"{name}/{pin} is listed on {net}, the layout has {net_of.get((name, pin))}")
    report.rule("used", not faults,
                listed(faults) or f"{len(used)} listed spares wired, no input on a tie, each driving a load, "
                                   f"pins as listed")


# Every tie drives inputs of its own cluster alone, at most the limit of
# data inputs or exactly one clock pin. After a metal change a tie can be
# left without loads.
def check_tie_loads(report, layout, masters, net_of, spares, ties, tie_loads, metal):
    faults = []
    empty = []
    for name, tie in sorted(ties.items()):
        loads = []
        for pin in pins_of(masters, tie, "OUTPUT"):
            net = net_of.get((name, pin))
            if net is not None:
                loads += [end for end in layout["nets"][net] if end != (name, pin)]
        if not loads:
            empty.append(name)
            continue
        strangers = [f"{inst}/{pin}" for inst, pin in loads
                     if inst not in spares or spares[inst]["cluster"] != tie["cluster"]
                     or pin not in pins_of(masters, spares[inst], "INPUT")]
        clocks = [end for end in loads if end[1] in CLOCK_PINS]
        if strangers:
            faults.append(f"{name} drives {strangers[0]}")
        elif len(loads) > tie_loads:
            faults.append(f"{name} drives {len(loads)}")
        elif clocks and len(loads) > 1:
            faults.append(f"{name} drives {clocks[0][0]}/{clocks[0][1]} and {len(loads) - 1} more")
    if not metal:
        faults += [f"{name} drives nothing" for name in empty]
    detail = f"{len(ties)} ties, at most {tie_loads} inputs of their own cluster on each, clock pins alone"
    if metal:
        detail += f", {len(empty)} left without a load"
    report.rule("tie loads", not faults, listed(faults) or detail)


def cluster_faults(spares, kind, master, count, clusters, prefix):
    held = {}
    for cell in spares:
        if cell["kind"] == kind and cell["master"] == master:
            held[(cell["column"], cell["row"])] = held.get((cell["column"], cell["row"]), 0) + 1
    columns, rows = clusters
    faults = {f"{prefix}_{column}_{row}": f"holds {held.get((column, row), 0)}"
              for column in range(columns) for row in range(rows) if held.get((column, row), 0) != count}
    faults.update({f"{prefix}_{column}_{row}": f"is off the {columns} x {rows} clusters"
                   for column, row in held if column >= columns or row >= rows})
    return faults


def check_counts(report, spares, ties, grid_kinds, field_kinds, clusters, fields):
    columns, rows = clusters
    grid = [cell for cell in spares.values() if cell["field"] is None]
    for kind, (master, count) in grid_kinds.items():
        cells = [cell for cell in grid if cell["kind"] == kind]
        right = sum(1 for cell in cells if cell["master"] == master)
        expected = columns * rows * count
        other = len(cells) - right
        faults = [f"{cluster} {fault}" for cluster, fault in
                  cluster_faults(grid, kind, master, count, clusters, "spare").items()]
        report.rule(f"count {kind}", right == expected and not other and not faults,
                    f"{right} {master} of {expected} ({columns} x {rows} clusters of {count})"
                    + (f", {other} of another master" if other else "")
                    + (f", {listed(faults, 2)}" if faults else ""))

    for field, (field_columns, field_rows) in fields.items():
        cells = [cell for cell in spares.values() if cell["field"] == field]
        faults = []
        wrong = {}
        for kind, (master, count) in field_kinds.items():
            right = sum(1 for cell in cells if cell["kind"] == kind and cell["master"] == master)
            other = sum(1 for cell in cells if cell["kind"] == kind) - right
            expected = field_columns * field_rows * count
            off = cluster_faults(cells, kind, master, count, (field_columns, field_rows), f"spare_{field}")
            if right != expected or other or off:
                faults.append(f"{right} {kind} of {expected}" + (f" and {other} of another master" if other else ""))
                wrong.update(off)
        per_cluster = sum(count for _, count in field_kinds.values())
        detail = f"{listed(faults, 3)}, in {listed(list(wrong), 3)}" if wrong else listed(faults, 3)
        report.rule(f"count field {field}", not faults,
                    detail or f"{len(cells)} spares in {field_columns} x {field_rows} clusters, "
                              f"{per_cluster} of {len(field_kinds)} kinds in each")

    loose = [name for name, cell in list(spares.items()) + list(ties.items()) if cell["status"] != "FIXED"]
    report.rule("placement", not loose, listed(loose) or f"{len(spares) + len(ties)} spare and tie cells FIXED")


def check_base(report, spares, ties, base, base_path):
    cells = dict(spares, **ties)
    faults = [f"{name} is not in the base" for name in sorted(set(cells) - set(base))]
    faults += [f"{name} is gone" for name in sorted(set(base) - set(cells))]
    for name in sorted(set(cells) & set(base)):
        now, then = cells[name], base[name]
        if now["master"] != then["master"]:
            faults.append(f"{name} is {now['master']}, {then['master']} in the base")
        elif (now["x"], now["y"], now["orient"]) != (then["x"], then["y"], then["orient"]):
            faults.append(f"{name} is at ({now['x']}, {now['y']}) {now['orient']}, "
                          f"({then['x']}, {then['y']}) {then['orient']} in the base")
    report.rule("base", not faults,
                listed(faults) or f"{len(cells)} spare and tie cells of {base_path} by name, master and place")


def print_taken(spares, used, grid_kinds, field_kinds, fields, path):
    taken = [spares[name] for name in used if name in spares]
    groups = ["grid"] + list(fields)
    kinds = list(grid_kinds) + [kind for kind in field_kinds if kind not in grid_kinds]
    print(f"used {path}: {len(used)} spares listed, {len(taken)} of them in the layout")
    print(f"      {'kind':<8}" + "".join(f"{group:>10}" for group in groups) + f"{'taken':>8}{'left':>8}")
    for kind in kinds:
        counts = [sum(1 for cell in taken if cell["kind"] == kind and (cell["field"] or "grid") == group)
                  for group in groups]
        total = sum(1 for cell in spares.values() if cell["kind"] == kind)
        print(f"      {kind:<8}" + "".join(f"{count:>10}" for count in counts)
              + f"{sum(counts):>8}{total - sum(counts):>8}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("layout", nargs="?", default="build/flow/final.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--used", help="spare report of a metal-only change")
    parser.add_argument("--base", help="base layout whose spare and tie cells the change keeps")
    arguments = parser.parse_args()
    if arguments.base and not arguments.used:
        parser.error("--base needs --used")

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        grid_kinds = spare_kinds(settings, "spare_cells")
        field_kinds = spare_kinds(settings, "spare_field_cells")
        fields = spare_fields(settings)
        clusters = cluster_count(settings)
        goal = number(settings, "spare_goal_um")
        row_height = number(settings, "row_height_um")
        tie_cells = setting(settings, "tie_cells", 4)
        tie_master = dict(zip(tie_cells[0::2], tie_cells[1::2])).get("low")
        if tie_master is None:
            raise CheckError("settings: tie_cells names no low tie cell")
        tie_loads = int(number(settings, "static_tie_loads"))
        masters, _ = read_lefs(arguments.lef or DEFAULT_LEFS)
        for master, _ in list(grid_kinds.values()) + list(field_kinds.values()) + [(tie_master, 0)]:
            if master not in masters:
                raise CheckError(f"lef: no view of {master}")

        used, doubles = read_used(arguments.used) if arguments.used else ({}, [])
        layout = read_def(arguments.layout)
        core = core_box(layout, row_height)
        spares, ties = find_spares(layout, masters, grid_kinds, field_kinds, fields)
        clocked = clocked_fields(settings, fields)
        for cell in spares.values():
            cell["clocked"] = cell["field"] in clocked
        if not spares:
            raise CheckError(f"{arguments.layout}: no spare cell found")
        in_fields = sum(1 for cell in spares.values() if cell["field"])
        print(f"layout {arguments.layout}: {len(spares)} spare gates and flops ({in_fields} in fields), "
              f"{len(ties)} tie cells, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
        if arguments.used:
            print_taken(spares, used, grid_kinds, field_kinds, fields, arguments.used)

        unused = {name: cell for name, cell in spares.items() if name not in used}
        check_distance(report, unused, grid_kinds, masters, core, goal, bool(arguments.used))
        net_of = pin_nets(layout)
        if arguments.used:
            check_used(report, layout, masters, net_of, spares, ties, used, doubles)
        check_untouched(report, layout, masters, net_of, spares, ties, tie_master, used)
        check_tie_loads(report, layout, masters, net_of, spares, ties, tie_loads, bool(arguments.used))
        check_counts(report, spares, ties, grid_kinds, field_kinds, clusters, fields)

        if arguments.base:
            base_layout = read_def(arguments.base)
            base_spares, base_ties = find_spares(base_layout, masters, grid_kinds, field_kinds, fields)
            check_base(report, spares, ties, dict(base_spares, **base_ties), arguments.base)
        elif arguments.used:
            report.note("base", "names, masters and places not compared, no --base given")
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  {'check':<24} could not run: {error}")
        return 2
    print(f"check_spares: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
