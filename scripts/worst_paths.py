#!/usr/bin/env python3
# ==============================================================================
# worst_paths.py : worst paths with cell and wire delay
# ==============================================================================

import argparse
import re
import sys

ROW = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
PORT_ROW = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((in|out)\)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
ARRIVAL = re.compile(r"^\s*(-?[\d.]+)\s+data arrival time")
EDGE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)")


def fail(message):
    print(f"worst_paths: {message}", file=sys.stderr)
    sys.exit(2)


def split_paths(text):
    paths = []
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
            paths.append(current)
        elif current is not None:
            current.append(line)
    return paths


def parse(lines):
    path = {"start": lines[0].split()[1], "rows": []}
    for line in lines:
        if line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        match = ROW.match(line) or PORT_ROW.match(line)
        if match:
            fanout, cap, slew, delay, time, _, pin, cell = match.groups()
            path["rows"].append({
                "pin": pin, "cell": cell, "slew": float(slew), "delay": float(delay),
                "time": float(time), "output": fanout is not None,
                "fanout": int(fanout) if fanout else 0, "cap": float(cap) if cap else 0.0,
            })
            continue
        match = SLACK.match(line)
        if match:
            path["slack"] = float(match.group(1))
        match = EDGE.match(line)
        if match:
            path.setdefault("edges", []).append(float(match.group(2)))
    for key in ("end", "slack", "edges"):
        if key not in path:
            fail(f"path from {path['start']} has no {key}")
    return path


def summarize(path):
    rows = path["rows"]
    start_pin = next((i for i, row in enumerate(rows) if row["pin"].startswith(path["start"] + "/")
                      and not row["output"]), None)
    port = start_pin is None and any(row["pin"] == path["start"] for row in rows)
    if port:
        # An input port starts at its own row, with its delay from the clock
        start_pin = next(i for i, row in enumerate(rows) if row["pin"] == path["start"])
    end_pin = next((i for i, row in enumerate(rows) if row["pin"].startswith(path["end"] + "/")
                    and not row["output"]), None)
    if start_pin is None or end_pin is None:
        fail(f"path from {path['start']} to {path['end']} has no clock or data pin rows")
    launch = 0.0 if port else rows[start_pin]["time"]
    data = rows[start_pin + 1:end_pin + 1]
    captures = [i for i, row in enumerate(rows) if i > end_pin and row["pin"].startswith(path["end"] + "/")]
    if not captures:
        fail(f"path to {path['end']} has no capture clock pin")
    capture = rows[captures[0]]["time"] - (path["edges"][1] if len(path["edges"]) > 1 else 0.0)
    cells = [row for row in data if row["output"]]
    cell_delay = sum(row["delay"] for row in cells)
    wire_delay = sum(row["delay"] for row in data if not row["output"])
    worst = max(cells, key=lambda row: row["delay"]) if cells else None
    skew = capture - launch
    total = cell_delay + wire_delay
    if worst and worst["delay"] > 0.3 * total:
        limit = f"{worst['cell']} {worst['delay']:.3f} ns ({worst['fanout']} loads, {worst['cap']:.4f} pF)"
    elif wire_delay > 0.3 * total:
        limit = "wire"
    else:
        limit = f"{len(cells)} stages of logic"
    if port:
        limit += f", from an input port {rows[start_pin]['time']:.3f} ns after the clock"
    elif abs(skew) > 0.1:
        limit += f", clock {'later' if skew > 0 else 'earlier'} at capture by {abs(skew):.3f} ns"
    return {
        "slack": path["slack"], "start": path["start"], "end": path["end"], "stages": len(cells),
        "cell": cell_delay, "wire": wire_delay, "skew": skew, "limit": limit,
    }


def main():
    parser = argparse.ArgumentParser(description="Worst paths of a timing report with cell and wire delay")
    parser.add_argument("report", help="report_checks -format full_clock_expanded -fields {input_pins ...}")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    try:
        text = open(args.report).read()
    except OSError as error:
        fail(str(error))
    paths = split_paths(text)
    if not paths:
        fail(f"{args.report} holds no path")
    summaries = [summarize(parse(lines)) for lines in paths[:args.count]]
    print(f"{'Slack':>7} {'Stages':>6} {'Cell':>6} {'Wire':>6} {'Skew':>6}  Start -> End; limit")
    for item in summaries:
        print(f"{item['slack']:7.3f} {item['stages']:6d} {item['cell']:6.3f} {item['wire']:6.3f} "
              f"{item['skew']:6.3f}  {item['start']} -> {item['end']}; {item['limit']}")


if __name__ == "__main__":
    main()
