#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py : chain order from the netlist, report and shift bench
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_DATA_PIN = "SCD"


# ------------------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------------------
def read_report(path):
    if not os.path.isfile(path):
        raise nl.NetlistError(f"chain report {path} is missing")
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        head = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line.rstrip("\n"))
        member = re.fullmatch(r"  (\S+)", line.rstrip("\n"))
        if head:
            index = int(head.group(1))
            if index in chains:
                raise nl.NetlistError(f"{path}:{number}: chain {index} listed twice")
            current = {"clock": head.group(2), "length": int(head.group(3)), "flops": []}
            chains[index] = current
        elif member and current is not None:
            current["flops"].append(member.group(1).replace("\\", ""))
        else:
            raise nl.NetlistError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise nl.NetlistError(f"{path}: chain {index} lists {len(chain['flops'])} flops, its head says {chain['length']}")
    if sorted(chains) != list(range(len(chains))):
        raise nl.NetlistError(f"{path}: chain numbers {sorted(chains)} are not 0 to {len(chains) - 1}")
    return [chains[index]["flops"] for index in range(len(chains))]


# ------------------------------------------------------------------------------
# Netlist stitching
# ------------------------------------------------------------------------------
def sinks(connectivity, net):
    """Scan data pins and output ports behind a net, through buffers and inverters."""
    found = []
    pending = [(net, False)]
    visited = set()
    while pending:
        net, inverted = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in connectivity.loads.get(net, []):
            if instance == "":
                found.append(("port", pin, inverted))
            elif instance == "=":
                pending.append((pin, inverted))
            else:
                cell = connectivity.cell_of(instance)
                if cell.kind == "ff" and pin == SCAN_DATA_PIN:
                    found.append(("flop", instance, inverted))
                    continue
                follower = cell.follower()
                if follower and follower[0] == pin:
                    output = connectivity.net_of(instance, cell.outputs()[0])
                    if output is not None:
                        pending.append((output, inverted != follower[1]))
    return found


def trace_chains(connectivity):
    netlist = connectivity.netlist
    if SCAN_IN not in netlist.widths or SCAN_OUT not in netlist.widths:
        raise nl.NetlistError(f"the netlist has no {SCAN_IN} or {SCAN_OUT} bus")
    count = len(netlist.bits(SCAN_IN))
    chains = []
    for index in range(count):
        chain = []
        inversions = 0
        net = nl.bit_name(SCAN_IN, index)
        where = "its input"
        while True:
            found = [sink for sink in sinks(connectivity, net)
                     if sink[0] == "flop" or sink[1].startswith(SCAN_OUT + "[")]
            if len(found) != 1:
                names = ", ".join(name for _, name, _ in found) or "nothing"
                raise nl.NetlistError(f"chain {index}: {where} reaches {names}")
            kind, name, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if name != nl.bit_name(SCAN_OUT, index):
                    raise nl.NetlistError(f"chain {index} ends on {name}")
                break
            if name in chain:
                raise nl.NetlistError(f"chain {index} loops at {name}")
            chain.append(name)
            cell = connectivity.cell_of(name)
            outputs = [pin for pin in cell.outputs() if connectivity.net_of(name, pin)]
            if outputs != ["Q"]:
                raise nl.NetlistError(f"chain {index}: flop {name} drives {outputs}, only Q is followed")
            net = connectivity.net_of(name, "Q")
            where = name
        if inversions % 2:
            raise nl.NetlistError(f"chain {index} inverts its data")
        chains.append(chain)
    return chains


# ------------------------------------------------------------------------------
# Shift bench expectations
# ------------------------------------------------------------------------------
def escaped(name):
    return f"\\{name} "


def write_include(path, chains):
    lengths = ", ".join(str(len(chain)) for chain in chains)
    lines = [
        "// Generated from the chain report, one check a flop",
        f"localparam int CHAIN_COUNT = {len(chains)};",
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};",
        f"localparam int LONGEST_CHAIN = {max(len(chain) for chain in chains)};",
        "",
        "task automatic check_flops();",
    ]
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain):
            lines.append(f"  check_flop({index}, {position}, dut.{escaped(flop)}.Q);")
    lines.append("endtask")
    with open(path, "w") as include:
        include.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist against the flow's report.")
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True, help="chain report of the flow")
    parser.add_argument("--include", required=True, help="SystemVerilog include for the shift bench")
    arguments = parser.parse_args()

    try:
        expected = read_report(arguments.report)
        write_include(arguments.include, expected)
        cells = nl.read_liberty()
        connectivity = nl.Connectivity(nl.read_verilog(arguments.netlist), cells)
        stitched = trace_chains(connectivity)
    except (nl.NetlistError, OSError) as error:
        print(f"scan_chains: FAIL: {error}")
        return 1

    failures = 0
    if len(stitched) != len(expected):
        print(f"scan_chains: the netlist has {len(stitched)} chains, the report {len(expected)}")
        failures += 1
    print(f"{'Chain':>5} {'Report':>7} {'Netlist':>8}  Order")
    for index, (listed, traced) in enumerate(zip(expected, stitched)):
        order = "same"
        if listed != traced:
            first = next((position for position, pair in enumerate(zip(listed, traced)) if pair[0] != pair[1]),
                         min(len(listed), len(traced)))
            order = f"differs from position {first}"
            failures += 1
        print(f"{index:>5} {len(listed):>7} {len(traced):>8}  {order}")
    flops = sum(len(chain) for chain in stitched)
    if failures:
        print(f"scan_chains: FAIL: {failures} chains differ from the report")
        return 1
    print(f"scan_chains: PASS: {len(stitched)} chains, {flops} flops, stitched as the report lists them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
