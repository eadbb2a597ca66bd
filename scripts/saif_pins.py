#!/usr/bin/env python3
# ==============================================================================
# saif_pins.py : net activity of a flat netlist onto cell pins
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

SAIF_TOKEN = re.compile(r'\s+|(\()|(\))|("[^"]*")|((?:\\.|[^\s()\\"])+)')
FIELDS = ("T0", "T1", "TX", "TC", "IG")


def saif_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def saif_escape(text):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", text)


def read_saif(path):
    """Header items, scope path and the activity of every net in the deepest scope."""
    if not os.path.isfile(path):
        raise nl.NetlistError(f"activity file {path} is missing")
    text = open(path).read()
    stack = [[]]
    position = 0
    while position < len(text):
        match = SAIF_TOKEN.match(text, position)
        if not match:
            raise nl.NetlistError(f"{path}: cannot read '{text[position:position + 40]}'")
        position = match.end()
        if match.group(1):
            stack.append([])
        elif match.group(2):
            if len(stack) < 2:
                raise nl.NetlistError(f"{path}: unbalanced parentheses")
            item = stack.pop()
            stack[-1].append(item)
        elif match.group(3) or match.group(4):
            stack[-1].append(match.group(3) or match.group(4))
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["SAIFILE"]:
        raise nl.NetlistError(f"{path}: not one SAIFILE group")
    body = stack[0][0][1:]

    header = {}
    scope = []
    nets = {}
    level = body
    while True:
        instances = []
        for item in level:
            if not isinstance(item, list) or not item:
                raise nl.NetlistError(f"{path}: stray item {item}")
            key = item[0]
            if key == "INSTANCE":
                instances.append(item)
            elif key == "NET":
                for entry in item[1:]:
                    name = saif_unescape(entry[0])
                    values = {}
                    for field in entry[1:]:
                        if len(field) != 2 or field[0] not in FIELDS:
                            raise nl.NetlistError(f"{path}: net {name}: cannot read {field}")
                        values[field[0]] = int(field[1])
                    nets[name] = values
            elif not scope:
                header[key] = item[1:]
            else:
                raise nl.NetlistError(f"{path}: {key} inside an instance is not expected")
        if not instances:
            break
        if len(instances) != 1:
            raise nl.NetlistError(f"{path}: {len(instances)} instances in one scope, one expected")
        scope.append(instances[0][1])
        level = instances[0][2:]
    if "DURATION" not in header or not nets:
        raise nl.NetlistError(f"{path}: no duration or no net activity")
    return header, scope, nets


def entry_text(name, values):
    fields = " ".join(f"({field} {values[field]})" for field in FIELDS if field in values)
    return f"({saif_escape(name)} {fields})"


def convert(connectivity, source, target, least):
    header, scope, nets = read_saif(source)
    netlist = connectivity.netlist
    ports = set(netlist.port_bits("input") + netlist.port_bits("output"))
    known = set(connectivity.driver) | set(connectivity.loads)
    unknown = sorted(name for name in nets if name not in known and name not in netlist.declared)
    if unknown:
        raise nl.NetlistError(f"{source}: nets not in the netlist, such as {', '.join(unknown[:5])}")

    pins = {}
    cell_pins = 0
    for net in known:
        attached = list(connectivity.loads.get(net, []))
        if net in connectivity.driver:
            attached.append(connectivity.driver[net])
        attached = [pin for pin in attached if pin[0] not in ("", "=")]
        cell_pins += len(attached)
        if net not in nets:
            continue
        for instance, pin in attached:
            pins.setdefault(instance, []).append((pin, nets[net]))
    annotated = sum(len(entries) for entries in pins.values())
    share = 100.0 * annotated / cell_pins if cell_pins else 0.0

    lines = ["(SAIFILE"]
    for key in ("SAIFVERSION", "DIRECTION", "DESIGN", "DATE", "VENDOR", "PROGRAM_NAME", "VERSION",
                "DIVIDER", "TIMESCALE", "DURATION"):
        if key in header:
            lines.append(f"({key} {' '.join(str(value) for value in header[key])})")
    for name in scope:
        lines.append(f"(INSTANCE {name}")
    lines.append("  (NET")
    for net in sorted(ports & set(nets)):
        lines.append(f"    {entry_text(net, nets[net])}")
    lines.append("  )")
    for instance in sorted(pins):
        lines.append(f"  (INSTANCE {saif_escape(instance)}")
        lines.append("    (PORT")
        for pin, values in pins[instance]:
            lines.append(f"      {entry_text(pin, values)}")
        lines.append("    )")
        lines.append("  )")
    lines.extend(")" for _ in scope)
    lines.append(")")
    with open(target, "w") as output:
        output.write("\n".join(lines) + "\n")

    print(f"saif_pins: {source}: {len(nets)} nets, {annotated} of {cell_pins} cell pins annotated ({share:.1f}%)")
    if share < least:
        raise nl.NetlistError(f"{source}: {share:.1f}% of cell pins annotated, below {least:.0f}%")


def main():
    parser = argparse.ArgumentParser(description="Moves the net activity of a simulation onto the pins of each cell.")
    parser.add_argument("netlist")
    parser.add_argument("--activity", nargs=2, action="append", required=True, metavar=("NETS", "PINS"),
                        help="SAIF with one NET entry a net, and the SAIF to write with one PORT entry a cell pin")
    parser.add_argument("--least", type=float, default=95.0, help="least share of cell pins annotated, in percent")
    arguments = parser.parse_args()

    try:
        connectivity = nl.Connectivity(nl.read_verilog(arguments.netlist), nl.read_liberty())
        for source, target in arguments.activity:
            convert(connectivity, source, target, arguments.least)
    except (nl.NetlistError, OSError, ValueError) as error:
        print(f"saif_pins: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
