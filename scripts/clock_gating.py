#!/usr/bin/env python3
# ==============================================================================
# clock_gating.py : share of flops behind a clock gate
# ==============================================================================

import argparse
import collections
import re
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

SPARE_TIE = re.compile(r"spare_\w+_tied\d+")


def clock_source(connectivity, net, memo):
    """Port and gate state of a clock net, traced back through buffers and inverters."""
    seen = []
    while net not in memo:
        seen.append(net)
        driver = connectivity.driver.get(net)
        if driver is None:
            raise nl.NetlistError(f"clock net {net} has no driver")
        instance, pin = driver
        if instance == "":
            memo[net] = (pin, False)
            break
        if instance == "=":
            net = pin
            continue
        cell = connectivity.cell_of(instance)
        if cell.kind == "clock_gate":
            clock_pin = next(iter(cell.clock_pins))
            root, _ = clock_source(connectivity, connectivity.net_of(instance, clock_pin), memo)
            memo[net] = (root, True)
            break
        follower = cell.follower()
        if follower is None:
            memo[net] = (f"logic {instance}", False)
            break
        net = connectivity.net_of(instance, follower[0])
        if net is None:
            raise nl.NetlistError(f"{instance} on a clock path has no input net")
    result = memo[net]
    for name in seen:
        memo[name] = result
    return result


def main():
    parser = argparse.ArgumentParser(description="Counts the flops whose clock passes a clock gate.")
    parser.add_argument("netlist")
    parser.add_argument("--target", type=float, default=90.0, help="least share in percent")
    parser.add_argument("--report", help="file for the table")
    arguments = parser.parse_args()

    try:
        cells = nl.read_liberty()
        netlist = nl.read_verilog(arguments.netlist)
        connectivity = nl.Connectivity(netlist, cells)

        memo = {}
        by_root = collections.defaultdict(lambda: [0, 0])
        ungated = collections.Counter()
        for instance, (cell_name, _) in sorted(netlist.instances.items()):
            cell = cells[cell_name]
            if cell.kind != "ff":
                continue
            # Spare flops are left out until a metal-only change wires them:
            # an unwired one has its D pin on a tie net.
            if instance.startswith("spare_"):
                data = connectivity.net_of(instance, "D")
                if data is None or SPARE_TIE.fullmatch(data):
                    continue
            if len(cell.clock_pins) != 1:
                raise nl.NetlistError(f"{cell_name} has {len(cell.clock_pins)} clock pins")
            net = connectivity.net_of(instance, next(iter(cell.clock_pins)))
            if net is None:
                raise nl.NetlistError(f"flop {instance} has no clock net")
            root, gated = clock_source(connectivity, net, memo)
            by_root[root][0] += 1
            if gated:
                by_root[root][1] += 1
            else:
                ungated[instance.split(".")[0]] += 1
    except (nl.NetlistError, OSError) as error:
        print(f"clock_gating: FAIL: {error}")
        return 1

    total = sum(count for count, _ in by_root.values())
    gated = sum(count for _, count in by_root.values())
    if total == 0:
        print("clock_gating: FAIL: the netlist holds no flop")
        return 1
    share = 100.0 * gated / total

    lines = [f"netlist {arguments.netlist}", "",
             f"{'Clock':<12} {'Flops':>8} {'Gated':>8} {'Share':>8}"]
    for root, (count, behind) in sorted(by_root.items()):
        lines.append(f"{root:<12} {count:>8} {behind:>8} {100.0 * behind / count:>7.1f}%")
    lines.append(f"{'all':<12} {total:>8} {gated:>8} {share:>7.1f}%")
    lines.append("")
    lines.append("Ungated flops by top-level instance")
    for owner, count in ungated.most_common():
        lines.append(f"  {owner:<40} {count:>6}")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    print(text, end="")

    if any(root.startswith("logic ") for root in by_root):
        print("clock_gating: FAIL: a clock passes logic other than buffers, inverters and clock gates")
        return 1
    if share < arguments.target:
        print(f"clock_gating: FAIL: {share:.1f}% of flops behind a clock gate, below {arguments.target:.0f}%")
        return 1
    print(f"clock_gating: PASS: {share:.1f}% of flops behind a clock gate (at least {arguments.target:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
