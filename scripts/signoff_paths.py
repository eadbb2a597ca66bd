#!/usr/bin/env python3
# ==============================================================================
# signoff_paths.py : worst setup and hold paths of a sign-off run
# ==============================================================================
"""Usage: signoff_paths.py SIGNOFF_FOLDER [--format markdown|rst] [--count 5] [--report FILE]

Exits 0 when the first row of each table agrees with report.json to the
printed precision, 1 when it does not, and 2 when an input cannot be read."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from worst_paths import ARRIVAL, EDGE, ROW, SLACK, split_paths

SETUP_CORNER = "slow_1p08V_125C"
HOLD_CORNER  = "fast_1p32V_m40C"
DIGITS       = 4
REPORT_STEP  = 1e-4

SIDES = {
    "setup": {"corner": SETUP_CORNER, "side": "max", "report": "setup.rpt"},
    "hold": {"corner": HOLD_CORNER, "side": "min", "report": "hold.rpt"},
}

LABEL = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?([a-z_ ]+?)\s*$")
LABELS = {
    "clock source latency", "clock uncertainty", "clock reconvergence pessimism",
    "library setup time", "library hold time", "library recovery time", "library removal time",
    "input external delay", "output external delay", "max_delay", "min_delay",
}
REQUIRED = re.compile(r"^\s*-?[\d.]+\s+data required time\s*$")
HEADING = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.+?)\s*$")
NOTE = re.compile(r"^\s*\((.+)\)\s*$")
CLOCKED = re.compile(r"(?:clocked by|against \S+ clock) (\S+)$")
FURNITURE = re.compile(r"^\s*$|^-+$|^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")


class Unreadable(Exception):
    pass


def fail(message):
    print(f"signoff_paths: {message}", file=sys.stderr)
    sys.exit(2)


# ------------------------------------------------------------------------------
# Slack of every endpoint
# ------------------------------------------------------------------------------
# The path reports hold five paths per group at four decimals, so the ranking
# is taken from the timer's list of every endpoint, and the reports give the
# detail of the chosen paths only.
def read_slacks(path, side):
    """Slack rows of one side and the timer's worst slack, from sta.tsv."""
    rows, worst, ended = [], None, False
    try:
        with open(path) as facts:
            for number, line in enumerate(facts, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "end":
                    ended = True
                elif kind == "worst" and len(fields) == 3 and fields[1] == side:
                    worst = float(fields[2])
                elif kind == "slack":
                    if len(fields) != 7:
                        raise Unreadable(f"{path}:{number}: slack row of {len(fields)} fields")
                    if fields[1] == side:
                        _, _, _, _, slack, end, start = fields
                        rows.append({"slack": float(slack), "end": end, "start": start})
    except OSError as error:
        raise Unreadable(str(error))
    except ValueError:
        raise Unreadable(f"{path}:{number}: no number in {line.strip()!r}")
    if not ended:
        raise Unreadable(f"{path} has no end row, so the timer stopped early")
    if worst is None or not rows:
        raise Unreadable(f"{path} holds no {side} slack")
    return rows, worst


# ------------------------------------------------------------------------------
# Path reports
# ------------------------------------------------------------------------------
def read_path(lines, where):
    path = {"notes": {}, "sections": [[], []], "arrival": None, "slack": None}
    section = 0
    last_heading = None
    for line in lines:
        heading = HEADING.match(line)
        if heading:
            key, value = heading.groups()
            if key in ("Startpoint", "Endpoint"):
                name, _, note = value.partition(" ")
                path[key] = name
                if note:
                    path["notes"][key] = note.strip("()")
            else:
                path[key] = value
            last_heading = key
            continue
        note = NOTE.match(line)
        if note and last_heading in ("Startpoint", "Endpoint") and last_heading not in path["notes"]:
            path["notes"][last_heading] = note.group(1)
            continue
        last_heading = None
        row = ROW.match(line)
        if row:
            fanout, _, _, delay, time, _, pin, cell = row.groups()
            path["sections"][section].append(("row", {
                "pin": pin, "cell": cell, "delay": float(delay), "time": float(time), "output": fanout is not None}))
            continue
        edge = EDGE.match(line)
        if edge:
            path["sections"][section].append(("edge", {"clock": edge.group(3), "time": float(edge.group(2))}))
            continue
        label = LABEL.match(line)
        if label and label.group(3) in LABELS:
            path["sections"][section].append(("label", {
                "name": label.group(3), "delay": float(label.group(1)), "time": float(label.group(2))}))
            continue
        arrival = ARRIVAL.match(line)
        if arrival:
            if path["arrival"] is None:
                path["arrival"] = float(arrival.group(1))
                section = 1
            continue
        slack = SLACK.match(line)
        if slack:
            path["slack"] = float(slack.group(1))
            continue
        if REQUIRED.match(line) or FURNITURE.match(line):
            continue
        raise Unreadable(f"{where}: unreadable line {line.strip()!r}")
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in path:
            raise Unreadable(f"{where}: a path has no {key}")
    if path["arrival"] is None or path["slack"] is None or not path["sections"][0]:
        raise Unreadable(f"{where}: path to {path['Endpoint']} has no arrival, slack or data rows")
    rows = [item for kind, item in path["sections"][0] if kind == "row"]
    path["end_pin"] = rows[-1]["pin"]
    if path["end_pin"] != path["Endpoint"] and not path["end_pin"].startswith(path["Endpoint"] + "/"):
        raise Unreadable(f"{where}: path to {path['Endpoint']} ends at {path['end_pin']}")
    return path


def read_report(path):
    try:
        with open(path) as report:
            text = report.read()
    except OSError as error:
        raise Unreadable(str(error))
    paths = [read_path(lines, path) for lines in split_paths(text)]
    if not paths:
        raise Unreadable(f"{path} holds no path")
    return paths


# ------------------------------------------------------------------------------
# What limits a path
# ------------------------------------------------------------------------------
def clock_of(path, key):
    found = CLOCKED.search(path["notes"].get(key, ""))
    return found.group(1) if found else "none"


def analyse(path, check, code):
    """Splits the slack of a path into data path, clock skew and library terms."""
    launch, capture = path["sections"]
    launch_edge = next((item["time"] for kind, item in launch if kind == "edge"), 0.0)
    capture_edge = next((item["time"] for kind, item in capture if kind == "edge"), None)
    labels = {item["name"]: item["delay"] for kind, item in launch + capture if kind == "label"}
    start = path["Startpoint"]

    # Launch at the register's clock pin, or at an input port's external delay
    position = next((index for index, (kind, item) in enumerate(launch)
                     if kind == "label" and item["name"] == "input external delay"), None)
    if position is not None:
        launch_time = launch[position][1]["time"]
        launch_latency = launch_time - launch[position][1]["delay"] - launch_edge
    else:
        position = next((index for index, (kind, item) in enumerate(launch)
                         if kind == "row" and not item["output"] and item["pin"].startswith(start + "/")), None)
        if position is None:
            raise Unreadable(f"path from {start} to {path['end_pin']} has no launch clock pin")
        launch_time = launch[position][1]["time"]
        launch_latency = launch_time - launch_edge
    stages = [item for kind, item in launch[position + 1:] if kind == "row"]
    data = path["arrival"] - launch_time

    # Skew net of the reconvergence pessimism, as the check sees it
    capture_rows = [item for kind, item in capture if kind == "row"]
    if capture_rows and capture_edge is not None:
        skew = capture_rows[-1]["time"] - capture_edge - launch_latency
        skew += labels.get("clock reconvergence pessimism", 0.0)
    else:
        skew = 0.0

    library = next(((name, value) for name, value in labels.items() if name.startswith("library ")), None)
    widest = max(stages, key=lambda item: item["delay"]) if stages else None
    if widest is None:
        stage = "no stage"
    elif widest["output"]:
        stage = f"{code(widest['pin'])} ({widest['cell']}) {widest['delay']:.3f} ns"
    else:
        stage = f"wire to {code(widest['pin'])} {widest['delay']:.3f} ns"
    data_text = f"data path {data:.3f} ns, largest {stage}"
    external_in = labels.get("input external delay", 0.0)
    external_out = labels.get("output external delay", 0.0)
    end_cell = next((item["cell"] for item in reversed(stages) if item["pin"] == path["end_pin"]), "")

    # Setup terms take slack away when positive, hold terms when they exceed the data path
    if check == "setup":
        causes = [(data, data_text), (external_in, f"input external delay {external_in:.3f} ns"),
                  (-external_out, f"output external delay {-external_out:.3f} ns"), (-skew, f"clock skew {skew:+.3f} ns")]
        if library:
            causes.append((-library[1], f"{library[0]} {-library[1]:.3f} ns ({end_cell})"))
        causes.sort(key=lambda cause: -cause[0])
        text = causes[0][1]
        if text != data_text:
            text += f", {data_text}"
        elif skew < -0.1:
            text += f", clock skew {skew:+.3f} ns"
    else:
        causes = [(skew, f"clock skew {skew:+.3f} ns"), (external_out, f"output external delay {external_out:.3f} ns")]
        if library:
            causes.append((library[1], f"{library[0]} {library[1]:.3f} ns ({end_cell})"))
        causes.sort(key=lambda cause: -cause[0])
        text = causes[0][1]
        if causes[1][0] > 0.05:
            text += f" and {causes[1][1]}"
        cells = sum(1 for item in stages if item["output"])
        text += f" against a data path of {data:.3f} ns through {cells} cell{'s' if cells != 1 else ''}"
    return {"limit": text,
            "clocks": f"{path['Path Group']}: {clock_of(path, 'Startpoint')} to {clock_of(path, 'Endpoint')}"}


# ------------------------------------------------------------------------------
# Ranking
# ------------------------------------------------------------------------------
def modes_of(figures, check, corner):
    pattern = re.compile(rf"^{check}_slack_(\w+?)_{corner}_ns$")
    return sorted(match.group(1) for match in map(pattern.match, figures) if match)


def rank(folder, figures, check, count, code):
    corner, side, report_name = SIDES[check]["corner"], SIDES[check]["side"], SIDES[check]["report"]
    modes = modes_of(figures, check, corner)
    if not modes:
        raise Unreadable(f"report.json has no {check}_slack_MODE_{corner}_ns figure")
    disagreements = []
    worst_of = {}
    reports = {}
    for mode in modes:
        timing = os.path.join(folder, "timing", mode, corner)
        reports[mode] = read_report(os.path.join(timing, report_name))
        rows, worst = read_slacks(os.path.join(timing, "sta.tsv"), side)
        figure = figures[f"{check}_slack_{mode}_{corner}_ns"]
        if f"{worst:.6f}" != f"{figure:.6f}":
            disagreements.append(f"{check} {mode}: sta.tsv gives {worst:+.6f} ns, report.json {figure:+.6f} ns")
        for row in rows:
            row["mode"] = mode
            held = worst_of.get(row["end"])
            if held is None or row["slack"] < held["slack"]:
                worst_of[row["end"]] = row
    chosen = sorted(worst_of.values(), key=lambda row: (row["slack"], modes.index(row["mode"]), row["end"]))[:count]

    # Each chosen endpoint must stand among the detailed paths of its mode
    for row in chosen:
        where = os.path.join(folder, "timing", row["mode"], corner, report_name)
        matches = [path for path in reports[row["mode"]] if path["end_pin"] == row["end"]
                   and (row["start"] == path["Startpoint"] or row["start"].startswith(path["Startpoint"] + "/"))
                   and abs(path["slack"] - row["slack"]) <= REPORT_STEP / 2 + 1e-9]
        if not matches:
            raise Unreadable(f"{where} does not detail the path from {row['start']} to {row['end']} "
                             f"({row['slack']:+.6f} ns)")
        row.update(analyse(matches[0], check, code))
    return {"modes": modes, "corner": corner, "rows": chosen, "endpoints": len(worst_of),
            "disagreements": disagreements}


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
COLUMNS = ("Rank", "Mode", "Path group: clocks", "Slack (ns)", "Startpoint", "Endpoint", "Limited by")


CODE = {"markdown": lambda name: f"`{name}`", "rst": lambda name: f"``{name}``"}


def table(check, ranking, style):
    title = (f"{check.capitalize()} at {ranking['corner']}, modes {' and '.join(ranking['modes'])}: "
             f"the {len(ranking['rows'])} worst of {ranking['endpoints']} endpoints, "
             f"each endpoint listed once at its worst path")
    body = [[str(number), row["mode"], row["clocks"], f"{row['slack']:+.{DIGITS}f}",
             CODE[style](row["start"]), CODE[style](row["end"]), row["limit"]]
            for number, row in enumerate(ranking["rows"], 1)]
    if style == "markdown":
        lines = [f"**{title}**", "", "| " + " | ".join(COLUMNS) + " |", "|" + "---|" * len(COLUMNS)]
        lines += ["| " + " | ".join(cells) + " |" for cells in body]
    else:
        lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for cells in [list(COLUMNS)] + body:
            lines.append(f"   * - {cells[0]}")
            lines.extend(f"     - {cell}" for cell in cells[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off output folder")
    parser.add_argument("folder", help="sign-off output folder, such as build/signoff/npusch_rx")
    parser.add_argument("--format", choices=("markdown", "rst"), default="markdown")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--report", help="file for the tables")
    arguments = parser.parse_args()
    if arguments.count < 1:
        parser.error("--count must be at least 1")

    try:
        with open(os.path.join(arguments.folder, "report.json")) as report:
            figures = json.load(report)["figures"]
        overall = {check: float(figures[f"{check}_slack_ns"]) for check in SIDES}
        rankings = {check: rank(arguments.folder, figures, check, arguments.count, CODE[arguments.format])
                    for check in SIDES}
    except KeyError as error:
        fail(f"{arguments.folder}/report.json has no {error}")
    except (OSError, ValueError, TypeError) as error:
        fail(f"cannot read {arguments.folder}/report.json: {error}")
    except Unreadable as error:
        fail(str(error))

    text = "\n".join(table(check, rankings[check], arguments.format) for check in SIDES)
    print(text, end="")
    if arguments.report:
        try:
            with open(arguments.report, "w") as report:
                report.write(text)
        except OSError as error:
            fail(f"cannot write {arguments.report}: {error}")

    # First rows against the sign-off figures
    problems = [line for check in SIDES for line in rankings[check]["disagreements"]]
    for check in SIDES:
        first = f"{rankings[check]['rows'][0]['slack']:+.{DIGITS}f}"
        figure = f"{overall[check]:+.{DIGITS}f}"
        verdict = "agrees" if first == figure else "DIFFERS"
        print(f"signoff_paths: {check}: first row {first} ns, report.json {check}_slack_ns {figure} ns, {verdict}",
              file=sys.stderr)
        if first != figure:
            problems.append(f"{check}: first row {first} ns against {check}_slack_ns {figure} ns")
    for problem in problems:
        print(f"signoff_paths: FAIL {problem}", file=sys.stderr)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
