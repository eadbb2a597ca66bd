#!/usr/bin/env python3
# ==============================================================================
# drop_ports.py : netlist copy with output ports turned into wires
# ==============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copies a flat netlist with the named outputs made internal wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True, help="output port to drop")
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        print(f"drop_ports: FAIL: {error}")
        return 1

    head = re.search(r"\bmodule\s+[A-Za-z_][\w$]*\s*\((.*?)\)\s*;", text, re.S)
    if not head:
        print(f"drop_ports: FAIL: no module header in {arguments.netlist}")
        return 1
    names = [name.strip() for name in head.group(1).split(",")]
    for port in arguments.port:
        if port not in names:
            print(f"drop_ports: FAIL: {port} is not a port of {arguments.netlist}")
            return 1
        names.remove(port)

        # One declaration of the port, in either netlist style
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        declarations = pattern.findall(text)
        if len(declarations) != 1:
            print(f"drop_ports: FAIL: {len(declarations)} output declarations of {port}")
            return 1
        text = pattern.sub(lambda match: f"{match.group(1)}wire{match.group(2).replace('wire', '')}{port};", text)

    header = head.group(0)
    start = text.index(header)
    module = re.match(r"\s*module\s+[A-Za-z_][\w$]*", header).group(0).strip()
    text = text[:start] + f"{module}({', '.join(names)});" + text[start + len(header):]
    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
