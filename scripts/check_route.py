#!/usr/bin/env python3
# ==============================================================================
# check_route.py : routed design against the flow's own rules
# ==============================================================================
"""Usage: check_route.py --reports build/flow/reports/route [--pending signoff/pending]

Reads the facts and reports of the route report stage, one session for each
mode and corner, and exits 0 only if every rule passes or is listed as open.
A rule whose report is missing or cannot be parsed fails. A pending row of
this check under which nothing fails is a failure too, so that rows are
removed once their item is closed."""

import argparse
import fnmatch
import os
import re
import sys

DESIGN = "npusch_rx"
SESSIONS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
LAYOUT_SESSION = "func_slow"
MACRO_COUNT = 13

# Messages of the timer for a constraint whose object list came out empty
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing|matches nothing)")
UNCONSTRAINED = re.compile(r"There (?:are|is) (\d+) unconstrained endpoints?")
END_LINE = re.compile(r"^(\S+)(?:\s+\([^)]*\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s*(\(\w+\))?$")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
def read_text(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    return open(path, errors="replace").read()


def read_facts(path):
    facts = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) != 2:
            raise CheckError(f"{path}: unparsed line '{line}'")
        facts[words[0]] = words[1]
    if facts.get("done") != "1":
        raise CheckError(f"{path}: the session did not finish")
    return facts


def integer(facts, name, path):
    value = facts.get(name)
    if value is None or not re.fullmatch(r"\d+", value):
        raise CheckError(f"{path}: {name} is '{value}', not a count")
    return int(value)


def slack(facts, name, path):
    try:
        return float(facts[name])
    except (KeyError, ValueError):
        raise CheckError(f"{path}: {name} is missing or not a number")


def failing_ends(path):
    """Endpoints of a -format end report, with their slack."""
    ends = []
    for line in read_text(path).splitlines():
        match = END_LINE.match(line.strip())
        if match:
            ends.append((match.group(1), float(match.group(4))))
    return [end for end in ends if end[1] < 0]


def unmatched_constraints(path):
    text = read_text(path)
    start = text.find("route_report: constraints of")
    end = text.find("route_report: constraints read")
    if start < 0 or end < 0:
        raise CheckError(f"{path}: the constraints were not read to the end")
    return [line.strip() for line in text[start:end].splitlines() if UNMATCHED.search(line)]


def unconstrained_count(path):
    counts = [int(value) for value in UNCONSTRAINED.findall(read_text(path))]
    return sum(counts)


# ------------------------------------------------------------------------------
# Pending rows
# ------------------------------------------------------------------------------
def read_pending(path):
    rows = {}
    if not path or not os.path.exists(path):
        return rows
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        # Own rows carry no colon, so the sign-off command leaves them alone:
        # route.setup.func_slow stands for the rule route:setup:func_slow.
        if key.startswith("route."):
            rows[key.replace(".", ":")] = reason.strip()
    return rows


class Report:
    def __init__(self, pending):
        self.pending = pending
        self.used = set()
        self.passed = 0
        self.failed = 0
        self.open = 0

    def rule(self, key, ok, detail):
        rows = [row for row in self.pending if fnmatch.fnmatchcase(key, row)]
        if ok:
            verdict = "PASS"
            self.passed += 1
        elif rows:
            verdict = "OPEN"
            self.open += 1
            self.used.update(rows)
        else:
            verdict = "FAIL"
            self.failed += 1
        print(f"{verdict:<5} {key:<30} {detail}")

    def broken(self, key, error):
        print(f"FAIL  {key:<30} could not run: {error}")
        self.failed += 1

    def stale_rows(self):
        for row in sorted(set(self.pending) - self.used):
            print(f"FAIL  {row:<30} pending row under which nothing fails: {self.pending[row]}")
            self.failed += 1


# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
def check_session(report, folder, session):
    facts_path = os.path.join(folder, f"{session}.facts")
    facts = read_facts(facts_path)

    unmatched = unmatched_constraints(os.path.join(folder, f"{session}.log"))
    report.rule(f"route:unmatched:{session}", not unmatched,
                f"{len(unmatched)} constraints match nothing" + (f", first: {unmatched[0]}" if unmatched else ""))

    listed = unconstrained_count(os.path.join(folder, f"{session}_unconstrained.rpt"))
    count = integer(facts, "unconstrained_ends", facts_path)
    unloaded = integer(facts, "unloaded_inputs", facts_path)
    bounded = integer(facts, "bounded_ends", facts_path)
    if count + unloaded + bounded != listed:
        raise CheckError(f"{session}: {listed} endpoints listed, {count + unloaded + bounded} sorted")
    report.rule(f"route:unconstrained:{session}", count == 0,
                f"{count} unconstrained endpoints ({unloaded} inputs without loads and "
                f"{bounded} ends under set_max_delay alone left out)")

    for kind, check in (("max", "setup"), ("min", "hold")):
        worst = slack(facts, f"{check}_wns_ns", facts_path)
        ends = failing_ends(os.path.join(folder, f"{session}_{check}_failing.rpt"))
        if worst < 0 and not ends:
            raise CheckError(f"{session}: {check} slack {worst:.3f} ns but no failing endpoint was parsed")
        detail = f"worst {worst:+.3f} ns, {len(ends)} failing endpoints"
        if ends:
            detail += f", worst at {min(ends, key=lambda end: end[1])[0]}"
        report.rule(f"route:{check}:{session}", worst >= 0 and not ends, detail)


def check_layout(report, folder):
    path = os.path.join(folder, f"{LAYOUT_SESSION}.facts")
    facts = read_facts(path)

    macros = integer(facts, "macros", path)
    illegal = integer(facts, "macros_illegal", path)
    report.rule("route:macros", macros == MACRO_COUNT and illegal == 0,
                f"{macros} macros, {MACRO_COUNT} expected, {illegal} overlapping, outside the core or off the grid")

    pins = integer(facts, "supply_pins_open", path)
    grids = integer(facts, "supply_grids_open", path)
    report.rule("route:supply", pins == 0 and grids == 0,
                f"{pins} supply pins off their net, {grids} supply nets with unconnected shapes")

    unrouted = integer(facts, "nets_unrouted", path)
    report.rule("route:unrouted", unrouted == 0, f"{unrouted} nets with pins and no wire")

    opens = integer(facts, "nets_open", path)
    report.rule("route:opens", opens == 0, f"{opens} opens in the routed wires")

    markers = integer(facts, "drc_markers", path)
    report.rule("route:drc", markers == 0, f"{markers} router DRC markers")

    antennas = integer(facts, "antenna_violations", path)
    report.rule("route:antenna", antennas == 0, f"{antennas} nets over the antenna ratio")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    report = Report(read_pending(arguments.pending))
    for session in SESSIONS:
        try:
            check_session(report, arguments.reports, session)
        except (CheckError, OSError, ValueError) as error:
            report.broken(f"route:{session}", error)
    try:
        check_layout(report, arguments.reports)
    except (CheckError, OSError, ValueError) as error:
        report.broken("route:layout", error)
    report.stale_rows()

    print(f"route_check: {report.open} open items listed in the pending file")
    print(f"route_check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
