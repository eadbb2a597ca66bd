#!/usr/bin/env python3
# ==============================================================================
# merge_gds.py : final DEF merged with cell and macro GDS
# ==============================================================================
"""Usage: merge_gds.py --def FINAL.def --out FINAL.gds [--settings flow/settings.tcl]

Streams the routed DEF through the kit's layer map, takes every cell's and
macro's layout from their GDS files, and fails on a cell left without one."""

import argparse
import os
import re
import sys

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

# Bit-cell placeholders inside the SRAM views, drawn empty by the kit
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?$")

# Metal layers: drawing, pin and label datatypes of the layer map
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN = 0, 2


def read_settings(path):
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def view(master, kind, suffix):
    path = f"{PLATFORM}/{kind}/{master}{suffix}"
    if not os.path.exists(path):
        path = f"{KIT}/sg13g2_sram/{kind}/{master}{suffix}"
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = settings["macro_masters"]
    lefs = [f"{PLATFORM}/lef/sg13g2_tech.lef", f"{PLATFORM}/lef/sg13g2_stdcell.lef"]
    lefs += [view(master, "lef", ".lef") for master in masters]
    gds_files = [f"{PLATFORM}/gds/sg13g2_stdcell.gds"] + [view(master, "gds", ".gds") for master in masters]

    # --------------------------------------------------------------------------
    # DEF through the layer map
    # --------------------------------------------------------------------------
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = f"{PLATFORM}/sg13g2.map"
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_layout_files = gds_files
    # Always the GDS layout of a cell, never its LEF abstract
    config.macro_resolution_mode = 2
    config.dbu = 0.001

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    print(f"merge_gds: top cell {top.name}, {layout.cells()} cells")

    # --------------------------------------------------------------------------
    # Every cell must have a layout
    # --------------------------------------------------------------------------
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if not EMPTY_ALLOWED.match(cell.name):
            empty.append(cell.name)
    if empty:
        print(f"merge_gds: {len(empty)} cells without a layout, such as {', '.join(sorted(empty)[:5])}")
        return 1

    # --------------------------------------------------------------------------
    # Port shapes on the drawing layer
    # --------------------------------------------------------------------------
    # The router's wires end on the pin shapes of the ports, so each pin shape
    # must also be metal, or the port floats in the GDS.
    copied = 0
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING)
        pins = db.Region(top.shapes(pin_layer))
        missing = pins - db.Region(top.shapes(drawing_layer))
        if not missing.is_empty():
            top.shapes(drawing_layer).insert(missing)
            copied += missing.count()
        print(f"merge_gds: {name} {pins.count()} port shapes, {missing.count()} copied to datatype {DRAWING}")

    layout.write(arguments.out)
    print(f"merge_gds: wrote {arguments.out}, {copied} shapes copied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
