#!/usr/bin/env python3
# ==============================================================================
# cell_kinds.py : cells of each unit by kind and area
# ==============================================================================
"""Usage: cell_kinds.py NETLIST [--csv FILE]

Counts the cells of a flat gate-level netlist by unit and kind, with their
area from the slow-corner Liberty. Macros are counted apart.

Flops, clock gates and macros belong to the unit their name starts with. A
combinational cell belongs to the unit with the most flops whose D input cone
holds it, the cone being traced back from D up to flops, clock gates, macros
and ports, and an even split goes to the unit listed first. A cell in no D cone
(output logic, reset and gate enables, macro inputs) is counted under other.

Kinds, decided in this order:
  flops     flops and latches
  gates     clock gates
  hold      cells of the last two levels before D that have the flop's own Q
            or its inverse on an input and feed only that path (exclusive-or
            cells excepted), an inverter of Q used only by them, and the stage
            into D if it is an inverter or takes the same select
  decode    cells whose every load is an enable pin of a hold cell or of
            another decode cell, buffer trees included
  buffers   other buffers, and inverters that are one of a pair
  ties      tie cells
  datapath  the rest

The select of a hold cell is the net, seen through buffers and inverters, of
the pins that its Liberty function pairs with Q, and its enable pins are all
its pins on that net. A hold path has the same enable as its clock gate when
the gate enable comes from one of its selects.

Exits 1 on a file that cannot be read, a line that cannot be parsed or a
cell without area in the Liberty files."""

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

UNITS = ("u_ingress", "u_channel_estimator", "u_frequency_loop", "u_combiner",
         "u_turbo_decoder", "u_stream_output", "u_register_file", "other")
KINDS = ("flops", "gates", "hold", "decode", "buffers", "ties", "datapath")
STDCELL_LIBERTY = os.path.join(nl.PLATFORM, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")


def read_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)\s*;", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
        if cell is None:
            raise nl.NetlistError(f"{path} holds no cell")
    return areas


def unit_of(name):
    head = name.split(".")[0]
    return head if head in UNITS else "other"


def partners(function, pin):
    """Other pins of the smallest parenthesized group of a Liberty function that holds pin."""
    position = re.search(rf"(?<!\w){re.escape(pin)}(?!\w)", function).start()
    group = function
    stack = []
    for index, character in enumerate(function):
        if character == "(":
            stack.append(index)
        elif character == ")":
            start = stack.pop()
            if start < position < index and index - start < len(group):
                group = function[start:index + 1]
    return set(re.findall(r"[A-Za-z_]\w*", group)) - {pin}


class Design:
    def __init__(self, path, liberty, areas):
        self.netlist = nl.read_verilog(path)
        self.instances = self.netlist.instances
        self.liberty = liberty
        for instance, (cell, _) in self.instances.items():
            if cell not in areas:
                raise nl.NetlistError(f"instance {instance}: cell {cell} has no area in the Liberty files")
        if not self.instances:
            raise nl.NetlistError(f"{path} holds no cell")
        self.connectivity = nl.Connectivity(self.netlist, liberty)
        self.roots = {}

    def cell(self, instance):
        return self.liberty[self.instances[instance][0]]

    def inputs(self, instance):
        cell = self.cell(instance)
        return {pin: bits[0] for pin, bits in self.instances[instance][1].items()
                if cell.pins.get(pin) == "input" and len(bits) == 1}

    def outputs(self, instance):
        cell = self.cell(instance)
        return [bit for pin, bits in self.instances[instance][1].items()
                if cell.pins.get(pin) == "output" for bit in bits]

    # Assigns are followed as plain wires
    def source(self, net):
        driver = self.connectivity.driver.get(net)
        while driver and driver[0] == "=":
            driver = self.connectivity.driver.get(driver[1])
        return driver[0] if driver and driver[0] else None

    def loads(self, instance):
        found = []
        pending = self.outputs(instance)
        while pending:
            for load in self.connectivity.loads.get(pending.pop(), []):
                if load[0] == "=":
                    pending.append(load[1])
                else:
                    found.append(load)
        return found

    def root(self, net):
        """First net behind buffers and inverters."""
        if net not in self.roots:
            driver = self.source(net)
            follows = driver and self.cell(driver).follower()
            self.roots[net] = self.root(next(iter(self.inputs(driver).values()))) if follows else net
        return self.roots[net]

    def is_inverter(self, instance):
        follower = instance in self.instances and self.cell(instance).follower()
        return bool(follower and follower[1])


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
def fanout_first(design, logic):
    """Logic cells ordered so that every cell comes after the cells it drives."""
    pending = {instance: sum(load in logic for load, _ in design.loads(instance)) for instance in logic}
    order = [instance for instance, count in pending.items() if count == 0]
    for instance in order:
        for net in design.inputs(instance).values():
            driver = design.source(net)
            if driver in logic:
                pending[driver] -= 1
                if pending[driver] == 0:
                    order.append(driver)
    if len(order) != len(logic):
        raise nl.NetlistError(f"{len(logic) - len(order)} cells sit on combinational loops")
    return order


def cone_units(design, logic, order, flops):
    ranked = sorted(flops, key=lambda name: (UNITS.index(unit_of(name)), name))
    bit = {flop: 1 << index for index, flop in enumerate(ranked)}
    masks = collections.Counter()
    for flop in ranked:
        masks[unit_of(flop)] |= bit[flop]

    reach, units = {}, {}
    for instance in order:
        reached = 0
        for load, pin in design.loads(instance):
            if load in flops and pin == "D":
                reached |= bit[load]
            elif load in logic:
                reached |= reach[load]
        reach[instance] = reached
        count, unit = max(((reached & masks[unit]).bit_count(), -rank) for rank, unit in enumerate(UNITS))
        units[instance] = UNITS[-unit] if count else "other"
    return units


# ------------------------------------------------------------------------------
# Hold paths
# ------------------------------------------------------------------------------
def hold_path(design, logic, flop):
    """Cells, enable pins and select nets of the hold path of a flop."""
    own = set(design.outputs(flop))
    inverters = {load: design.outputs(load)[0] for net in own
                 for load, _ in design.connectivity.loads.get(net, []) if design.is_inverter(load)}
    feedback = own | set(inverters.values())

    last = design.source(design.inputs(flop).get("D"))
    if last not in logic:
        return set(), set(), set()
    cells, enables, selects = set(), set(), set()
    for instance in dict.fromkeys([last, *map(design.source, design.inputs(last).values())]):
        if instance not in logic or design.cell(instance).follower():
            continue
        cell = design.cell(instance)
        function = cell.functions.get(cell.outputs()[0], "")
        nets = design.inputs(instance)
        own_pins = {pin for pin, net in nets.items() if net in feedback}
        if not own_pins or "^" in function or any(load not in (last, flop) for load, _ in design.loads(instance)):
            continue
        select = {design.root(nets[pin]) for own_pin in own_pins for pin in partners(function, own_pin) if pin in nets}
        cells.add(instance)
        selects |= select
        enables |= {(instance, pin) for pin, net in nets.items() if pin not in own_pins and design.root(net) in select}
    if not cells:
        return cells, enables, selects

    # Output stage into D
    if last not in cells and all(load == flop for load, _ in design.loads(last)):
        others = {pin: net for pin, net in design.inputs(last).items() if design.source(net) not in cells}
        merging = {(last, pin) for pin, net in others.items() if design.root(net) in selects}
        if merging or not others:
            cells.add(last)
            enables |= merging

    # Inverters of Q that serve nothing else
    for inverter in inverters:
        users = {load for load, _ in design.loads(inverter)}
        if users and users <= cells:
            cells.add(inverter)
    return cells, enables, selects


def enable_decode(design, order, hold, enables):
    decode = set()
    for instance in order:
        loads = design.loads(instance)
        if instance not in hold and loads and all(pin in enables or pin[0] in decode for pin in loads):
            decode.add(instance)
    return decode


def clock_gate(design, flop):
    """Nearest clock gate before a flop, through buffers and inverters."""
    clock = design.inputs(flop).get(next(iter(design.cell(flop).clock_pins)))
    driver = design.source(design.root(clock))
    return driver if driver and design.cell(driver).kind == "clock_gate" else None


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def print_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
    for row in [header, *rows]:
        print("  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                        for index, (value, width) in enumerate(zip(row, widths))))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n", 1)[1],
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="flat gate-level netlist")
    parser.add_argument("--csv", help="file for both tables as CSV")
    arguments = parser.parse_args()

    try:
        liberty = nl.read_liberty()
        areas = read_areas([STDCELL_LIBERTY])
        macro_areas = read_areas(path for path in nl.LIBERTY_FILES if path != STDCELL_LIBERTY)
        design = Design(arguments.netlist, liberty, {**areas, **macro_areas})

        kind = {}
        for instance, (cell_name, _) in design.instances.items():
            cell = liberty[cell_name]
            if cell_name in macro_areas:
                kind[instance] = "macro"
            elif cell.kind in ("ff", "latch"):
                kind[instance] = "flops"
            elif cell.kind == "clock_gate" or "lgcp" in cell_name:
                kind[instance] = "gates"
            elif not cell.inputs():
                kind[instance] = "ties"
        logic = {instance for instance in design.instances if instance not in kind}
        flops = {instance for instance, name in kind.items() if name == "flops"}
        order = fanout_first(design, logic)
        units = cone_units(design, logic, order, flops)

        paths = {flop: hold_path(design, logic, flop) for flop in sorted(flops)}
        paths = {flop: path for flop, path in paths.items() if path[0]}
        hold = set().union(*(cells for cells, _, _ in paths.values()))
        decode = enable_decode(design, order, hold, set().union(*(pins for _, pins, _ in paths.values())))
        gates = {flop: clock_gate(design, flop) for flop in paths}
        same = {flop for flop, gate in gates.items()
                if gate and design.root(design.inputs(gate)["GATE"]) in paths[flop][2]}
        same_hold = set().union(*(paths[flop][0] for flop in same))
        same_decode = enable_decode(design, order, hold, set().union(*(paths[flop][1] for flop in same)))
    except (nl.NetlistError, OSError) as error:
        print(f"cell_kinds: FAIL: {error}", file=sys.stderr)
        return 1

    for instance in logic:
        loads = [load for load, _ in design.loads(instance)]
        driver = design.source(next(iter(design.inputs(instance).values()), None))
        if instance in hold or instance in decode:
            kind[instance] = "hold" if instance in hold else "decode"
        elif design.cell(instance).follower() and not design.is_inverter(instance):
            kind[instance] = "buffers"
        elif design.is_inverter(instance) and (design.is_inverter(driver) or loads and all(map(design.is_inverter, loads))):
            kind[instance] = "buffers"
        else:
            kind[instance] = "datapath"

    # Sums by unit
    counts = {unit: collections.Counter() for unit in UNITS}
    for instance, (cell_name, _) in design.instances.items():
        unit = units.get(instance) or unit_of(instance)
        area = macro_areas.get(cell_name) or areas[cell_name]
        prefix = "macro_" if kind[instance] == "macro" else ""
        counts[unit][prefix + ("cells" if prefix else kind[instance])] += 1
        counts[unit][prefix + "area_um2"] += area
        counts[unit]["held_flops"] += instance in paths
        counts[unit]["behind_gate"] += bool(gates.get(instance))
        counts[unit]["same_enable"] += instance in same
        counts[unit]["same_hold"] += instance in same_hold
        counts[unit]["same_decode"] += instance in same_decode
    for unit in UNITS:
        counts[unit]["total"] = sum(counts[unit][name] for name in KINDS)
    counts["total"] = sum(counts.values(), collections.Counter())

    kinds_header = ["unit", *KINDS, "total", "area_um2"]
    hold_header = ["unit", "held_flops", "behind_gate", "same_enable", "same_hold", "same_decode",
                   "macro_cells", "macro_area_um2"]
    tables = []
    for header in (kinds_header, hold_header):
        tables.append([[unit, *(round(counts[unit][name]) for name in header[1:])] for unit in [*UNITS, "total"]])
        print_table(header, tables[-1])

    if arguments.csv:
        try:
            with open(arguments.csv, "w", newline="") as handle:
                rows = [first + second[1:] for first, second in zip(*tables)]
                csv.writer(handle, lineterminator="\n").writerows([kinds_header + hold_header[1:], *rows])
        except OSError as error:
            print(f"cell_kinds: FAIL: {error}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
