#!/usr/bin/env python3
# ==============================================================================
# power_table.py : power by store from the instance power table
# ==============================================================================

import argparse
import collections
import csv
import re
import sys

FLOP = re.compile(r"sg13g2_s?df")
GATE = re.compile(r"sg13g2_s?lgcp")

# Stores named in the plan's power section, as unit path and register
STORES = (
    ("u_siso.alpha_lifo", r"\.u_siso\.alpha_lifo"),
    ("u_siso.beta_store", r"\.u_siso\.beta_store"),
    ("u_siso.input_lifo", r"\.u_siso\.input_lifo"),
    ("u_combiner.param_average", r"^u_combiner\.param_average"),
    ("u_combiner.track", r"^u_combiner\.track"),
    ("u_combiner.desc_stale", r"^u_combiner\.desc_stale"),
    ("u_combiner.param_frequency", r"^u_combiner\.param_frequency"),
    ("u_combiner.param_theta", r"^u_combiner\.param_theta"),
    ("u_turbo_decoder.result_bits", r"^u_turbo_decoder\.result_bits"),
    ("u_ingress.slots_received", r"^u_ingress\.slots_received"),
)


def read(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"power_table: {error}")
    needed = {"instance", "cell", "total_w"}
    if not rows or not needed <= set(rows[0]):
        sys.exit(f"power_table: {path} has no columns {', '.join(sorted(needed))}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Power by store and by kind of cell")
    parser.add_argument("instances", help="instances.tsv of the sign-off power check")
    args = parser.parse_args()

    flops = collections.Counter()
    power = collections.Counter()
    kinds = collections.Counter()
    for row in read(args.instances):
        name = row["instance"].replace("\\", "")
        cell = row["cell"]
        try:
            watts = float(row["total_w"])
        except ValueError:
            sys.exit(f"power_table: unreadable power on {name}: {row['total_w']}")
        if FLOP.match(cell):
            kinds["flops"] += watts
            for store, pattern in STORES:
                if re.search(pattern, name):
                    flops[store] += 1
                    power[store] += watts
                    break
        elif GATE.match(cell):
            kinds["clock gates"] += watts
        elif cell.startswith("RM_"):
            kinds["macros"] += watts
        elif name.startswith(("clkbuf", "clkload", "clknet")):
            kinds["clock buffers"] += watts
        else:
            kinds["other cells"] += watts

    print(f"{'Store':32s} {'Flops':>6s} {'mW':>7s}")
    for store, _ in STORES:
        if not flops[store]:
            sys.exit(f"power_table: no flops of {store}")
        print(f"{store:32s} {flops[store]:6d} {power[store] * 1e3:7.2f}")
    print()
    print(f"{'Kind':32s} {'mW':>7s}")
    for kind in ("flops", "clock gates", "clock buffers", "other cells", "macros"):
        print(f"{kind:32s} {kinds[kind] * 1e3:7.2f}")
    print(f"{'total':32s} {sum(kinds.values()) * 1e3:7.2f}")


if __name__ == "__main__":
    main()
