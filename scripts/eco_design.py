#!/usr/bin/env python3
# ==============================================================================
# eco_design.py : design file of a patched copy, seen from the root
# ==============================================================================
"""Usage: eco_design.py COPY > DESIGN.json

Every string of COPY/design.json that names a path inside the copy is moved
there, and every bench run reads its cases from the copy, so that sign-off
and the own checks run the changed design from the repository's root."""

import json
import os
import sys


def moved(value, root):
    if isinstance(value, dict):
        return {key: moved(item, root) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item, root) for item in value]
    if isinstance(value, str) and value and os.path.exists(os.path.join(root, value)):
        return os.path.join(root, value)
    return value


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    root = sys.argv[1]
    design = moved(json.load(open(os.path.join(root, "design.json"))), root)

    # The bench's default case folder is the base's
    cases = os.path.join(root, "tests", "cases")
    if not os.path.isdir(cases):
        sys.exit(f"eco_design: no cases in {cases}")
    runs = design["bench"]["plusargs"]
    if any("+cases=" in run for run in runs):
        sys.exit("eco_design: a bench run already names its cases")
    design["bench"]["plusargs"] = [f"{run} +cases={cases}" for run in runs]

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
