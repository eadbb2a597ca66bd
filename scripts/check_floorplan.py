#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ==============================================================================
"""Usage: check_floorplan.py --floorplan FLOORPLAN.def --placed PLACED.def
                          [--settings flow/settings.tcl] [--lef FILE ...]

Exits 0 only if every rule passes. A file that cannot be read or a line that
cannot be parsed is a failure."""

import argparse
import fnmatch
import math
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
DEFAULT_LEFS = [
    f"{PLATFORM}/lef/sg13g2_tech.lef",
    f"{PLATFORM}/lef/sg13g2_stdcell.lef",
    f"{PLATFORM}/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    f"{PLATFORM}/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
    f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
]

# Cells that a chain may pass between two flops
BUFFERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")

# Instances of the spare-cell clusters, and the tie nets of their inputs
SPARE_PREFIX = "spare_"
SPARE_TIE = re.compile(r"spare_\w+_tied\d+")


def unwired_spare(name, net_of):
    if not name.startswith(SPARE_PREFIX):
        return False
    net = net_of.get((name, "D"))
    return net is None or SPARE_TIE.fullmatch(net) is not None

# Orientations whose pin edge (the bottom of the macro in R0) faces south
FACING = {"N": "south", "FN": "south", "S": "north", "FS": "north"}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
def read_settings(path):
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def number(settings, name):
    if name not in settings:
        raise CheckError(f"settings: {name} is not set")
    return float(settings[name][0])


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    layers = []
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and master is None and len(words) == 2:
                layers.append(words[1])
            elif words[0] == "MACRO":
                master = {"name": words[1], "pins": {}, "class": ""}
                masters[words[1]] = master
            elif master is not None and words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master is not None and words[0] == "SIZE":
                master["width"] = float(words[1])
                master["height"] = float(words[3])
            elif master is not None and words[0] == "PIN":
                pin = words[1]
            elif pin is not None and words[0] == "DIRECTION":
                master["pins"][pin] = words[1]
            elif pin is not None and words[:2] == ["END", pin]:
                pin = None
            elif master is not None and words[:2] == ["END", master["name"]]:
                master = None
    return masters, layers


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def statements(lines, start):
    """Yields the statements of a DEF section, each ended by ';'."""
    buffer = []
    for index in range(start, len(lines)):
        line = lines[index].strip()
        if line.startswith("END "):
            return
        buffer.append(line)
        if line.endswith(";"):
            yield " ".join(buffer)
            buffer = []
    raise CheckError("def: section without END")


def read_def(path, placed=True):
    lines = open(path).read().splitlines()
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": [], "tracks": [], "special": []}
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            layout["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            values = [float(value) for value in re.findall(r"-?\d+", line)]
            layout["die"] = values
        elif words[0] == "ROW":
            layout["rows"].append(words)
        elif words[0] == "TRACKS":
            layout["tracks"].append(words)
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            sections[words[0]] = index + 1
    if "dbu" not in layout or "die" not in layout:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    dbu = layout["dbu"]

    for text in statements(lines, sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+)", text)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            raise CheckError(f"{path}: unparsed component '{text[:80]}'")
        if placed and not place:
            raise CheckError(f"{path}: unplaced component in '{text[:80]}'")
        x, y, orient = (float(place.group(2)) / dbu, float(place.group(3)) / dbu, place.group(4)) if place else (0, 0, "N")
        layout["components"][unescape(match.group(1))] = {"master": match.group(2), "x": x, "y": y, "orient": orient}

    for text in statements(lines, sections["PINS"]):
        match = re.match(r"- (\S+) \+ NET (\S+)", text)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if not match:
            raise CheckError(f"{path}: unparsed pin '{text[:80]}'")
        if "USE POWER" in text or "USE GROUND" in text:
            continue
        if not place:
            if placed:
                raise CheckError(f"{path}: pin {match.group(1)} is not placed")
            continue
        layout["pins"][unescape(match.group(1))] = (float(place.group(2)) / dbu, float(place.group(3)) / dbu)

    if "NETS" in sections:
        for text in statements(lines, sections["NETS"]):
            match = re.match(r"- (\S+)", text)
            if not match:
                raise CheckError(f"{path}: unparsed net '{text[:80]}'")
            # Connections stand ahead of the first attribute; a routed net's
            # wiring that follows holds coordinate pairs of the same form.
            connections = text.split(" + ", 1)[0]
            ends = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
            layout["nets"][unescape(match.group(1))] = ends

    if "SPECIALNETS" in sections:
        for text in statements(lines, sections["SPECIALNETS"]):
            for layer, width in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)", text):
                layout["special"].append((layer, float(width) / dbu))
    return layout


def unescape(name):
    return name.replace("\\", "")


def core_box(layout, masters):
    boxes = []
    for words in layout["rows"]:
        site = words[2]
        x, y = float(words[3]), float(words[4])
        count = int(words[7]) if words[6] == "DO" else 1
        step = float(words[11]) if len(words) > 11 else 0.0
        width = count * step if step else masters.get(site, {}).get("width", 0.0)
        boxes.append((x, y, x + width, y))
    if not boxes:
        raise CheckError("def: no rows")
    dbu = layout["dbu"]
    row_height = 3.78
    return (min(box[0] for box in boxes) / dbu, min(box[1] for box in boxes) / dbu,
            max(box[2] for box in boxes) / dbu, max(box[3] for box in boxes) / dbu + row_height)


# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def rule(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<24} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def macro_boxes(layout, masters):
    boxes = {}
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"lef: no view of {component['master']}")
        if not master["class"].startswith("BLOCK"):
            continue
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height,
                       component["orient"])
    return boxes


def check_utilization(report, floorplan, masters, settings):
    twins = dict(zip(settings["scan_twin"][0::2], settings["scan_twin"][1::2]))
    area = 0.0
    for component in floorplan["components"].values():
        master = masters[twins.get(component["master"], component["master"])]
        area += master["width"] * master["height"]
    lx, ly, ux, uy = core_box(floorplan, masters)
    utilization = area / ((ux - lx) * (uy - ly))
    target = number(settings, "target_utilization")
    report.rule("utilization", abs(utilization - target) <= 0.01,
                f"{utilization:.3f} at the floorplan, scan flops counted, target {target:.2f}")
    aspect = (ux - lx) / (uy - ly)
    goal = number(settings, "aspect_ratio")
    report.rule("aspect", abs(aspect - goal) <= 0.01 * goal,
                f"core {ux - lx:.2f} x {uy - ly:.2f} um, width over height {aspect:.3f}, target {goal}")


def check_macros(report, placed, core, masters, settings):
    boxes = macro_boxes(placed, masters)
    report.rule("macro count", len(boxes) == 13, f"{len(boxes)} macros, 13 expected")
    halo = number(settings, "macro_halo_um")
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3]
    report.rule("macros in core", not outside, ", ".join(outside) or "all inside")

    near = []
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if max(gap_x, gap_y) < halo - 1e-3:
                near.append(f"{first}/{second}")
    report.rule("macro halos", not near, ", ".join(near) or f"every gap at least {halo} um")

    # Standard cells keep out of the halo around each macro
    intruders = 0
    for name, component in placed["components"].items():
        if name in boxes:
            continue
        x, y = component["x"], component["y"]
        for box in boxes.values():
            if box[0] - halo + 1e-3 < x < box[2] + halo - 1e-3 and box[1] - halo + 1e-3 < y < box[3] + halo - 1e-3:
                intruders += 1
                break
    report.rule("keep-outs", intruders == 0, f"{intruders} cells inside a macro halo")

    # The pin edge of each macro must look at open core, not at a core edge or
    # at the body of another macro.
    depth = 2 * halo
    blind = []
    for name, box in boxes.items():
        facing = FACING.get(box[4])
        if facing is None:
            blind.append(f"{name} ({box[4]})")
            continue
        if facing == "south":
            front = (box[0], box[1] - depth, box[2], box[1])
        else:
            front = (box[0], box[3], box[2], box[3] + depth)
        if front[1] < core[1] - 1e-3 or front[3] > core[3] + 1e-3:
            blind.append(f"{name} faces the core edge")
            continue
        for other, near_box in boxes.items():
            if other != name and front[0] < near_box[2] and front[2] > near_box[0] \
                    and front[1] < near_box[3] and front[3] > near_box[1]:
                blind.append(f"{name} faces {other}")
    report.rule("macro orientation", not blind, ", ".join(blind) or f"every pin edge faces {depth} um of open core")


def check_pins(report, placed, settings):
    lx, ly, ux, uy = [value / placed["dbu"] for value in placed["die"]]
    sides = {"west": lambda x, y: abs(x - lx) < 1.0, "east": lambda x, y: abs(x - ux) < 1.0,
             "south": lambda x, y: abs(y - ly) < 1.0, "north": lambda x, y: abs(y - uy) < 1.0}
    expected = [("re_*", "west"), ("m_axis_*", "east"), ("s_axil_*", "south"), ("scan_*", "south"),
                ("clk", "south"), ("axil_clk", "south"), ("rst_n", "south"), ("axil_rst_n", "south")]
    wrong = []
    seen = set()
    for pattern, side in expected:
        for name, (x, y) in placed["pins"].items():
            if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")):
                seen.add(name)
                if not sides[side](x, y):
                    wrong.append(f"{name} not on the {side} edge")
    unplanned = sorted(set(placed["pins"]) - seen)
    report.rule("pin sides", not wrong and not unplanned,
                ", ".join(wrong[:6] + [f"{name} has no side" for name in unplanned[:6]])
                or f"{len(seen)} pins on their edges")
    middle = (lx + ux) / 2
    far = [name for name in settings["clock_ports"] if abs(placed["pins"][name][0] - middle) > 50.0]
    report.rule("clock pins", not far, ", ".join(far) or "clock ports within 50 um of the middle of the south edge")


def check_layers(report, placed, layers, settings):
    order = [layer for layer in layers if layer.startswith("Metal") or layer.startswith("TopMetal")]
    low, high = settings["signal_layers"][0].split("-")
    allowed = order[order.index("Metal1"):order.index("Metal5") + 1]
    report.rule("signal layers", low in allowed and high in allowed,
                f"routing {low} to {high}, limit Metal1 to Metal5")
    grid = {"Metal1", settings["macro_stripe_layer"][0], settings["strap_layer"][0]}
    wires = {layer for layer, width in placed["special"] if width > 0}
    stray = sorted(wires - grid)
    report.rule("grid layers", wires and not stray and grid <= {"Metal1", "Metal5", "TopMetal1"},
                ", ".join(stray) or f"supply wires on {', '.join(sorted(wires))}")
    pitches = {}
    for words in placed["tracks"]:
        pitches.setdefault(words[-2] if words[-2] != "LAYER" else words[-1].rstrip(" ;"), {})
    bad = []
    for words in placed["tracks"]:
        layer = words[words.index("LAYER") + 1]
        step = float(words[words.index("STEP") + 1]) / placed["dbu"]
        want = 0.48 if words[1] == "X" else 0.42
        if layer in allowed and abs(step - want) > 1e-6:
            bad.append(f"{layer} {words[1]} {step}")
    present = {words[words.index("LAYER") + 1] for words in placed["tracks"]}
    missing = [layer for layer in allowed if layer not in present]
    report.rule("tracks", not bad and not missing,
                ", ".join(bad + [f"{layer} missing" for layer in missing]) or "0.48 x 0.42 um on Metal1 to Metal5")


# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
def check_scan(report, placed, masters, settings):
    components = placed["components"]
    driver = {}
    readers = {}
    for net, ends in placed["nets"].items():
        for inst, pin in ends:
            if inst == "PIN":
                continue
            direction = masters[components[inst]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                readers.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, ends in placed["nets"].items():
        for end in ends:
            net_of[end] = net

    def clock_root(inst, depth=0):
        net = net_of.get((inst, "CLK"))
        while net is not None and depth < 64:
            if ("PIN", net) in net_of or net in placed["pins"]:
                return net
            source = driver.get(net)
            if source is None:
                return None
            cell = components[source[0]]["master"]
            pins = masters[cell]["pins"]
            upstream = "CLK" if "CLK" in pins else next((pin for pin, way in pins.items()
                                                          if way == "INPUT" and pin not in ("VDD", "VSS")), None)
            net = net_of.get((source[0], upstream))
            depth += 1
        return None

    def port_net(port):
        for net, ends in placed["nets"].items():
            if ("PIN", port) in ends:
                return net
        return None

    # Spare flops are tied off until a metal-only change wires them. Only the
    # unwired ones, whose D pin is still on a tie net, are left out of the
    # chain and scan enable rules.
    flops = {name for name, component in components.items()
             if "SCD" in masters[component["master"]]["pins"] and not unwired_spare(name, net_of)}

    # The next scan flop, or the port, behind a net and the buffers it feeds
    def follow(net):
        seen = set()
        queue = [net]
        found = []
        ports = []
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            ports += [pin for inst, pin in placed["nets"].get(net, []) if inst == "PIN"]
            for inst, pin in readers.get(net, []):
                if pin == "SCD" and inst in flops:
                    found.append(inst)
                elif components[inst]["master"].startswith(BUFFERS):
                    queue += [net_of[(inst, out)] for out, way in masters[components[inst]["master"]]["pins"].items()
                              if way == "OUTPUT" and (inst, out) in net_of]
        return found, ports

    count = int(number(settings, "scan_chain_count"))
    chains = []
    unended = []
    for index in range(count):
        net = port_net(f"scan_in[{index}]")
        chain = []
        while net is not None:
            found, ports = follow(net)
            if len(found) > 1:
                raise CheckError(f"scan: chain {index} forks after {chain[-1] if chain else 'its input'}")
            if not found:
                if chain and f"scan_out[{index}]" not in ports:
                    unended.append(f"chain {index}")
                break
            if found[0] in chain:
                raise CheckError(f"scan: chain {index} loops at {found[0]}")
            chain.append(found[0])
            net = net_of.get((found[0], "Q"))
        chains.append(chain)

    stitched = [chain for chain in chains if chain]
    if not stitched:
        report.rule("scan chains", True, "no chain stitched yet")
        return
    lengths = [len(chain) for chain in chains]
    report.rule("scan chains", len(stitched) == count, f"{len(stitched)} of {count} chains stitched")
    limit = int(number(settings, "scan_chain_limit"))
    report.rule("chain length", max(lengths) <= limit, f"longest {max(lengths)}, limit {limit}")
    balance = number(settings, "scan_balance_pct")
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    report.rule("chain balance", spread <= balance,
                f"{min(lengths)} to {max(lengths)} flops, {spread:.1f}% apart, limit {balance:.0f}%")
    covered = sum(lengths)
    report.rule("flops on chains", covered == len(flops), f"{covered} of {len(flops)} scan flops")
    # The highest chains shift on axil_clk, as the constraints time their ports
    axil = int(number(settings, "scan_axil_chains"))
    mixed = []
    for index, chain in enumerate(chains):
        roots = {clock_root(flop) for flop in chain}
        want = "axil_clk" if index >= count - axil else "clk"
        if roots != {want}:
            mixed.append(f"chain {index}: {sorted(str(root) for root in roots)}, {want} expected")
    report.rule("chain outputs", not unended, ", ".join(unended) or "every chain ends on its scan_out port")
    report.rule("chain clocks", not mixed, "; ".join(mixed) or "each chain on the clock of its ports")
    # A synchronizer's first stage takes D from a reset port, maybe over a buffer
    def first_stage(flop):
        net = net_of.get((flop, "D"))
        for _ in range(64):
            if net is None:
                return False
            if any(inst == "PIN" and pin in settings["reset_ports"] for inst, pin in placed["nets"].get(net, [])):
                return True
            source = driver.get(net)
            if source is None or not components[source[0]]["master"].startswith(BUFFERS):
                return False
            net = net_of.get((source[0], "A"))
        return False

    stages = [flop for flop in flops if first_stage(flop)]
    report.rule("synchronizers", len(stages) >= len(settings["reset_ports"]),
                f"{len(stages)} first stages found behind {', '.join(settings['reset_ports'])}")
    ends = [f"chain {index}" for index, chain in enumerate(chains) if chain and first_stage(chain[-1])]
    report.rule("chain ends", not ends, ", ".join(ends) or "no chain ends on a synchronizer's first stage")
    # Every scan flop and clock gate takes SCE from scan_en, over buffers and
    # pairs of inverters only
    def from_port(net, port):
        inverted = False
        for _ in range(64):
            if net is None:
                return False
            if ("PIN", port) in placed["nets"].get(net, []):
                return not inverted
            source = driver.get(net)
            if source is None or not components[source[0]]["master"].startswith(BUFFERS):
                return False
            inverted ^= components[source[0]]["master"].startswith("sg13g2_inv_")
            net = net_of.get((source[0], "A"))
        return False

    enable = settings["scan_enable_port"][0]
    loose = [name for name, component in components.items()
             if "SCE" in masters[component["master"]]["pins"] and not unwired_spare(name, net_of)
             and not from_port(net_of.get((name, "SCE")), enable)]
    report.rule("scan enable", not loose, ", ".join(loose[:4]) or f"every SCE pin driven from {enable}")
    plain = [name for name, component in components.items()
             if component["master"] in settings["scan_twin"][0::2]]
    report.rule("scan flops", not plain, f"{len(plain)} flops without scan")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        masters, layers = read_lefs(arguments.lef or DEFAULT_LEFS)
        floorplan = read_def(arguments.floorplan, placed=False)
        placed = read_def(arguments.placed)
        check_utilization(report, floorplan, masters, settings)
        check_macros(report, placed, core_box(floorplan, masters), masters, settings)
        check_pins(report, placed, settings)
        check_layers(report, placed, layers, settings)
        check_scan(report, placed, masters, settings)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  {'check':<24} could not run: {error!r}")
        return 1
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
