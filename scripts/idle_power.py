#!/usr/bin/env python3
# ==============================================================================
# idle_power.py : workload windows and the idle share of cell power
# ==============================================================================

import argparse
import re
import sys

WINDOW_FIGURES = ("idle_start_ns", "idle_end_ns", "load_start_ns", "load_end_ns")
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Bench figures
# ------------------------------------------------------------------------------
def figures(path, passed, required=WINDOW_FIGURES):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    found = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line.strip())
        if match:
            found.setdefault(match.group(1), int(match.group(2)))
        if line.startswith("BENCH FAIL") or line.startswith("ERROR"):
            raise CheckError(f"{path}: {line.strip()}")
    if passed and "BENCH PASS" not in (line.strip() for line in lines):
        raise CheckError(f"{path}: the workload run did not pass")
    missing = [name for name in required if name not in found]
    if missing:
        raise CheckError(f"{path}: no FIGURE {', '.join(missing)}")
    if required == WINDOW_FIGURES:
        idle = (found["idle_start_ns"], found["idle_end_ns"])
        load = (found["load_start_ns"], found["load_end_ns"])
        if not (idle[0] < idle[1] and load[0] < load[1]):
            raise CheckError(f"{path}: empty window, idle {idle}, load {load}")
    return found


def windows(arguments):
    found = figures(arguments.log, passed=True)
    print(" ".join(str(found[name] * 1000) for name in WINDOW_FIGURES))


# ------------------------------------------------------------------------------
# Power reports
# ------------------------------------------------------------------------------
def power_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    groups = {}
    for line in lines:
        text = line.strip()
        if not text or set(text) == {"-"}:
            continue
        if re.fullmatch(r"Group\s+Internal\s+Switching\s+Leakage\s+Total", text):
            continue
        if re.fullmatch(r"Power\s+Power\s+Power\s+Power \(Watts\)", text):
            continue
        if re.fullmatch(rf"(?:{NUMBER}%\s*)+", text):
            continue
        match = re.fullmatch(rf"(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})%", text)
        if match and match.group(1) in POWER_GROUPS:
            groups[match.group(1)] = [float(match.group(index)) for index in range(2, 6)]
            continue
        raise CheckError(f"{path}: cannot read '{text}'")
    missing = [group for group in POWER_GROUPS if group not in groups]
    if missing:
        raise CheckError(f"{path}: no row for {', '.join(missing)}")
    return groups


def cell_power(groups):
    """Total power less the macros and pads, in W."""
    return groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]


def saif_duration(path):
    with open(path) as saif:
        head = saif.read(4096)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not timescale or not duration:
        raise CheckError(f"{path}: no TIMESCALE or DURATION")
    scale = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}.get(timescale.group(2))
    if scale is None:
        raise CheckError(f"{path}: time unit {timescale.group(2)} is not known")
    return int(duration.group(1)) * int(timescale.group(1)) * scale


def share(arguments):
    expected = figures(arguments.rtl_log, passed=True)
    for log, required in ((arguments.idle_log, WINDOW_FIGURES[:2]), (arguments.load_log, WINDOW_FIGURES)):
        seen = figures(log, passed=False, required=required)
        for name in required:
            if seen[name] != expected[name]:
                raise CheckError(f"{log}: FIGURE {name} {seen[name]}, the RTL run gave {expected[name]}")

    idle_ns = expected["idle_end_ns"] - expected["idle_start_ns"]
    load_ns = expected["load_end_ns"] - expected["load_start_ns"]
    for path, length in ((arguments.idle_activity, idle_ns), (arguments.load_activity, load_ns)):
        if abs(saif_duration(path) - length) > 1e-6:
            raise CheckError(f"{path}: activity covers {saif_duration(path):.0f} ns, the window {length} ns")

    idle = power_report(arguments.idle_report)
    load = power_report(arguments.load_report)
    if cell_power(load) <= 0.0:
        raise CheckError(f"{arguments.load_report}: no standard-cell power under load")
    ratio = 100.0 * cell_power(idle) / cell_power(load)

    basis = {"final": "final netlist, extracted parasitics",
             "placed": "placed netlist, parasitics estimated from placement (an estimate)"}[arguments.source]
    lines = [
        f"Idle power share, {basis}",
        "",
        f"{'Window':<8} {'From (ns)':>10} {'To (ns)':>10} {'Cells (mW)':>11} {'Clock (mW)':>11} {'Macros (mW)':>12}",
    ]
    for name, groups, start in (("idle", idle, "idle"), ("load", load, "load")):
        lines.append(f"{name:<8} {expected[start + '_start_ns']:>10} {expected[start + '_end_ns']:>10} "
                     f"{1e3 * cell_power(groups):>11.3f} {1e3 * groups['Clock'][3]:>11.3f} "
                     f"{1e3 * groups['Macro'][3]:>12.3f}")
    lines.append("")
    lines.append(f"Standard-cell power when idle is {ratio:.1f}% of full load (at most {arguments.target:.0f}%).")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    print(text, end="")
    if ratio > arguments.target:
        print(f"idle_power: FAIL: {ratio:.1f}% above {arguments.target:.0f}%")
        return 1
    estimate = " (estimate)" if arguments.source == "placed" else ""
    print(f"idle_power: PASS: {ratio:.1f}%{estimate}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Windows of the workload run and the idle share of cell power.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("windows", help="print the four window edges in ps")
    command.add_argument("log", help="log of the workload run")

    command = commands.add_parser("share", help="idle power as a share of load power")
    command.add_argument("--rtl-log", required=True)
    command.add_argument("--idle-log", required=True)
    command.add_argument("--load-log", required=True)
    command.add_argument("--idle-activity", required=True)
    command.add_argument("--load-activity", required=True)
    command.add_argument("--idle-report", required=True)
    command.add_argument("--load-report", required=True)
    command.add_argument("--source", choices=("final", "placed"), required=True)
    command.add_argument("--target", type=float, default=15.0, help="largest share in percent")
    command.add_argument("--report")
    arguments = parser.parse_args()

    try:
        if arguments.command == "windows":
            windows(arguments)
            return 0
        return share(arguments)
    except CheckError as error:
        print(f"idle_power: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
