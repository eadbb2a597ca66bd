#!/usr/bin/env python3
# ==============================================================================
# kit_drc_tiles.py : kit extra DRC rules on overlapping tiles
# ==============================================================================
"""Usage: kit_drc_tiles.py --gds FINAL.gds --top CELL --tiles 4x2 --build DIR
                        [--halo 32] [--jobs 4] [--slots DIR] [--region X1,Y1,X2,Y2]
       kit_drc_tiles.py --build DIR --resume [--only r0c0,r1c2]
       kit_drc_tiles.py --build DIR --merge-only

Runs the kit's deck sg13g2_maximal.drc unchanged on clipped tiles of the
layout, each grown by the halo, and keeps the markers whose centre lies in
the tile's own region. Writes DIR/merged.lyrdb and DIR/markers.txt. Exits 1
on any marker, and 2 on a tile that did not run, did not finish or left a
report that cannot be read."""

import argparse
import collections
import fcntl
import json
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

DRC_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc"
DECK = DRC_DIR / "rule_decks" / "sg13g2_maximal.drc"
COMPLETED = "DRC run for maximum ruleSet completed"
MAX_JOBS = 4

# Reach of the deck's rules, in um
# Slt.c opens wide metal by 15 um, so a marker depends on metal up to 30 um
# away. LU.a grows ties 20 um inside NWell. The pad, seal ring and backside
# etch rules reach up to 75 um, but only act on the layers listed below.
REACH = 30.0
FAR_REACH = 75.0
FAR_LAYERS = {(9, 0): "Passiv", (39, 0): "EdgeSeal", (41, 0): "dfpad", (157, 0): "LBE"}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--tiles", default="1x1", help="columns x rows, e.g. 3x2")
    parser.add_argument("--halo", type=float, default=32.0, help="um around each tile")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, choices=range(1, MAX_JOBS + 1))
    parser.add_argument("--region", help="X1,Y1,X2,Y2 in um, a part of the die")
    parser.add_argument("--memory-gb", type=float, default=14.0, help="resident memory of all tiles")
    parser.add_argument("--timeout", type=int, default=10800, help="seconds per tile")
    parser.add_argument("--threads", type=int, default=1, help="the deck's threads switch")
    parser.add_argument("--retries", type=int, default=1, help="reruns of a tile whose deck crashed")
    parser.add_argument("--slots", help="folder of lock files shared by runs side by side")
    parser.add_argument("--resume", action="store_true", help="run again the tiles of DIR that did not finish")
    parser.add_argument("--only", help="with --resume, these tiles alone, e.g. r0c0,r1c2")
    parser.add_argument("--merge-only", action="store_true", help="read the tiles of an earlier run")
    args = parser.parse_args()
    if not (args.merge_only or args.resume) and not (args.gds and args.top):
        parser.error("--gds and --top are needed, unless --resume or --merge-only reads an earlier run")
    match = re.fullmatch(r"(\d+)\s*x\s*(\d+)", args.tiles)
    if not match or int(match.group(1)) < 1 or int(match.group(2)) < 1:
        parser.error("--tiles takes COLUMNSxROWS, e.g. 3x2")
    args.columns, args.rows = int(match.group(1)), int(match.group(2))
    if args.region:
        values = [float(v) for v in args.region.split(",")]
        if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
            parser.error("--region takes X1,Y1,X2,Y2 with X1 < X2 and Y1 < Y2")
        args.region = db.DBox(*values)
    return args


def log(message):
    print(f"kit_drc_tiles: {message}", flush=True)


def fail(message):
    log(f"FAILED: {message}")
    sys.exit(2)


# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
def split(low, high, count, dbu):
    steps = round((high - low) / dbu)
    return [low + round(steps * index / count) * dbu for index in range(count + 1)]


def make_tiles(area, die, columns, rows, halo, dbu):
    # A tile's own region is open on every side that lies on the die edge,
    # so that a marker centred just outside the die still has an owner.
    xs = split(area.left, area.right, columns, dbu)
    ys = split(area.bottom, area.top, rows, dbu)
    tiles = []
    for row in range(rows):
        for column in range(columns):
            own = [xs[column], ys[row], xs[column + 1], ys[row + 1]]
            if column == 0 and own[0] <= die.left:
                own[0] = -math.inf
            if row == 0 and own[1] <= die.bottom:
                own[1] = -math.inf
            if column == columns - 1 and own[2] >= die.right:
                own[2] = math.inf
            if row == rows - 1 and own[3] >= die.top:
                own[3] = math.inf
            own = [round(value, 6) for value in own]
            window = [round(value, 6) for value in (xs[column] - halo, ys[row] - halo,
                                                    xs[column + 1] + halo, ys[row + 1] + halo)]
            tiles.append({"name": f"r{row}c{column}", "own": own, "window": window})
    return tiles


def owns(tile, x, y):
    left, bottom, right, top = tile["own"]
    return left <= x < right and bottom <= y < top


def check_reach(layout, top, halo):
    present = [name for (layer, datatype), name in FAR_LAYERS.items()
               if (index := layout.find_layer(layer, datatype)) is not None
               and not top.bbox_per_layer(index).empty()]
    need = FAR_REACH if present else REACH
    if halo < need:
        fail(f"a halo of {halo} um is below the deck's reach of {need} um"
             + (f" on {', '.join(present)}" if present else ""))


def count_top(layout, top, window):
    box = window.to_itype(layout.dbu)
    shapes = sum(1 for index in layout.layer_indexes() for _ in top.shapes(index).each_overlapping(box))
    return shapes + sum(1 for _ in top.each_overlapping_inst(box))


def clip_tiles(args, build):
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    check_reach(layout, top, args.halo)

    die = top.dbbox()
    area = args.region & die if args.region else die
    if area.empty():
        fail(f"region {args.region} lies outside the die {die}")
    tiles = make_tiles(area, die, args.columns, args.rows, args.halo, layout.dbu)

    # The clip cell takes the top cell's name in its own file, so that each
    # tile runs with the same topcell as the whole layout.
    for tile in tiles:
        window = db.DBox(*tile["window"])
        tile["weight"] = count_top(layout, top, window)
        clip = layout.clip(top, window)
        layout.rename_cell(clip.cell_index(), args.top)
        options = db.SaveLayoutOptions()
        options.select_cell(clip.cell_index())
        tile["gds"] = str(build / f"{tile['name']}.gds")
        layout.write(tile["gds"], options)
        layout.prune_cell(clip.cell_index(), -1)
        log(f"tile {tile['name']} window {tile['window']} weight {tile['weight']} written")

    manifest = {"gds": os.path.abspath(args.gds), "top": args.top, "halo": args.halo,
                "columns": args.columns, "rows": args.rows, "die": [die.left, die.bottom, die.right, die.top],
                "area": [area.left, area.bottom, area.right, area.top],
                "cells": sorted(cell.name for cell in layout.each_cell()), "tiles": tiles}
    (build / "tiles.json").write_text(json.dumps(manifest, indent=1) + "\n")
    return manifest


# ------------------------------------------------------------------------------
# Deck runs
# ------------------------------------------------------------------------------
def deck_switches(args, top, tile, build):
    # The switches of run_drc.py --mp, which turns off the main-deck groups
    # of every part. The maximal deck reads only threads, run_mode,
    # no_recommended and the file names. run_drc.py sets threads to the core
    # count, but deep mode ran on one core, and two of five tiles run with
    # 15 threads crashed in KLayout 0.30.8 (SIGSEGV in a worker thread).
    tech_json = (DRC_DIR / "../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json").resolve()
    default_json = (DRC_DIR / "rule_decks/sg13g2_tech_default.json").resolve()
    return {
        "threads": args.threads,
        "drc_json_default": default_json,
        "drc_json": tech_json if tech_json.is_file() else default_json,
        "run_mode": "deep",
        "precheck_drc": "false",
        "disable_extra_rules": "false",
        "no_feol": "true",
        "no_beol": "true",
        "no_offgrid": "false",
        "no_angle": "false",
        "density_sanity": "false",
        "density": "true",
        "no_forbidden": "true",
        "no_pin": "true",
        "no_recommended": "false",
        "topcell": top,
        "input": tile["gds"],
        "report": build / f"{tile['name']}.lyrdb",
        "log": build / f"{tile['name']}.log",
        "tables": "sg13g2_maximal",
    }


def resident_kb(pid):
    try:
        for line in open(f"/proc/{pid}/status"):
            if line.startswith("VmRSS:"):
                return int(line.split()[1])
    except OSError:
        pass
    return 0


def finished(build, tile):
    deck_log = build / f"{tile['name']}.log"
    return deck_log.is_file() and COMPLETED in deck_log.read_text(errors="replace")


def take_slot(folder):
    # One lock file a process, so that the runs of several revisions side
    # by side keep to MAX_JOBS processes in all
    if folder is None:
        return open(os.devnull)
    folder.mkdir(parents=True, exist_ok=True)
    for index in range(MAX_JOBS):
        handle = open(folder / f"slot{index}.lock", "w")
        try:
            fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
            return handle
        except BlockingIOError:
            handle.close()
    return None


def start_tile(args, top, tile, build):
    for suffix in (".lyrdb", ".log"):
        (build / f"{tile['name']}{suffix}").unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(DECK)]
    for key, value in deck_switches(args, top, tile, build).items():
        command += ["-rd", f"{key}={value}"]
    output = open(build / f"{tile['name']}.out", "w")
    process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT)
    log(f"tile {tile['name']} started, pid {process.pid}")
    return process, output


def run_tiles(args, manifest, tiles, build):
    # Heaviest first, by the shapes and instances of the top cell in the window
    pending = sorted(tiles, key=lambda tile: -tile["weight"])
    slots = Path(args.slots).resolve() if args.slots else None
    running = {}
    peak_tile_kb = 0
    peak_total_kb = 0
    limit_kb = args.memory_gb * 1024 * 1024
    failed = []

    while pending or running:
        total_kb = sum(resident_kb(pid) for pid in running)
        peak_total_kb = max(peak_total_kb, total_kb)

        # Start a tile only if the largest tile seen so far still fits
        if pending and len(running) < args.jobs and (not running or total_kb + peak_tile_kb < limit_kb):
            slot = take_slot(slots)
            if slot is not None:
                tile = pending.pop(0)
                process, output = start_tile(args, manifest["top"], tile, build)
                running[process.pid] = (tile, process, output, slot, time.time())
                continue

        time.sleep(5)
        for pid in list(running):
            tile, process, output, slot, start = running[pid]
            peak_tile_kb = max(peak_tile_kb, resident_kb(pid))
            done, status, usage = os.wait4(pid, os.WNOHANG)
            if done == 0:
                if time.time() - start > args.timeout:
                    process.kill()
                    log(f"tile {tile['name']} stopped after {args.timeout} s")
                continue
            process.returncode = os.waitstatus_to_exitcode(status)
            output.close()
            slot.close()
            del running[pid]
            seconds = time.time() - start
            peak_tile_kb = max(peak_tile_kb, usage.ru_maxrss)
            tile["seconds"] = round(seconds)
            tile["peak_gb"] = round(usage.ru_maxrss / 1024 / 1024, 2)
            tile["exit"] = process.returncode
            log(f"tile {tile['name']} exit {process.returncode} after {seconds:.0f} s, "
                f"peak {tile['peak_gb']} GB")

            # The deck exits 1 on markers, and also when it is sent SIGTERM
            if process.returncode not in (0, 1) or not finished(build, tile):
                tile["crashes"] = tile.get("crashes", 0) + 1
                if tile["crashes"] <= args.retries:
                    log(f"tile {tile['name']} did not finish and is run again")
                    pending.insert(0, tile)
                else:
                    failed.append(tile["name"])

    manifest["peak_total_gb"] = round(peak_total_kb / 1024 / 1024, 2)
    log(f"largest sum of tile memory {manifest['peak_total_gb']} GB (sampled every 5 s)")
    return failed


# ------------------------------------------------------------------------------
# Markers
# ------------------------------------------------------------------------------
def orientation(trans):
    return str(trans.s_trans()).split()[0]


def placements(layout, top, names):
    # A deep-mode report holds a marker once in the cell that holds it and
    # gives a single example of its placement, so every placement is taken
    # from the tile's own layout.
    targets = {}
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            raise ValueError(f"report names cell {name}, which the tile does not hold")
        targets[cell.cell_index()] = name
    result = collections.defaultdict(list)
    if targets:
        iterator = top.begin_instances_rec()
        iterator.targets = list(targets)
        while not iterator.at_end():
            result[targets[iterator.inst_cell().cell_index()]].append(iterator.dtrans() * iterator.inst_dtrans())
            iterator.next()
    return result


def same_place(first, second):
    return (orientation(first) == orientation(second) and abs(first.mag - second.mag) < 1e-9
            and (first.disp - second.disp).length() < 0.002)


def placements_of(cell, database, paths, top):
    if cell.name() == top and not cell.variant():
        return [db.DCplxTrans()]
    # An orientation variant (r0, m90, ...) holds the markers of the
    # placements in that orientation. A numbered variant (1, 2, ...) holds
    # markers that depend on the cell's surroundings, and the report names
    # only one of its placements, so its markers are put at every placement
    # of the cell: a marker may then be counted where it is not, but none is
    # left out.
    variant = cell.variant()
    if variant.isdigit():
        variant = ""
    found = [trans for trans in paths[cell.name()] if not variant or orientation(trans) == variant]
    examples = [reference.trans for reference in cell.each_reference()
                if database.cell_by_id(reference.parent_cell_id).name() == top]
    if not any(same_place(example, trans) for example in examples for trans in found):
        raise ValueError(f"placements of cell {cell.qname()} do not match the report's own reference")
    return found


def shapes_of(item):
    shapes = []
    for value in item.each_value():
        if value.is_polygon():
            shapes.append(value.polygon())
        elif value.is_box():
            shapes.append(db.DPolygon(value.box()))
        elif value.is_edge_pair():
            shapes.append(value.edge_pair())
        elif value.is_edge():
            shapes.append(value.edge())
        elif value.is_path():
            shapes.append(value.path().polygon())
    return shapes


def original_name(name, cells):
    # Clipping names a cut cell NAME$1, NAME$2 and so on
    while name not in cells and re.search(r"\$\d+$", name):
        name = re.sub(r"\$\d+$", "", name)
    return name


def inside(layout, top, centre, cells):
    # The largest instance of the top cell under the marker, a macro if any
    point = db.DBox(centre, centre).to_itype(layout.dbu)
    best = None
    for instance in top.each_overlapping_inst(point):
        if best is None or instance.bbox().area() > best.bbox().area():
            best = instance
    return original_name(best.cell.name, cells) if best else "-"


def read_tile(tile, build, manifest):
    report = build / f"{tile['name']}.lyrdb"
    if not finished(build, tile):
        raise ValueError(f"the deck did not finish on tile {tile['name']} ({build / tile['name']}.log)")
    if not report.is_file():
        raise ValueError(f"tile {tile['name']} has no report {report}")
    if "</report-database>" not in report.read_text(errors="replace")[-200:]:
        raise ValueError(f"report {report} is not complete")
    database = rdb.ReportDatabase("")
    database.load(str(report))
    if database.top_cell_name != manifest["top"]:
        raise ValueError(f"report {report} is of cell {database.top_cell_name}")

    layout = db.Layout()
    layout.read(tile["gds"])
    top = layout.cell(manifest["top"])
    names = {database.cell_by_id(item.cell_id()).name() for item in database.each_item()}
    paths = placements(layout, top, names - {manifest["top"]})

    cells = set(manifest["cells"])
    markers = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        cell = database.cell_by_id(item.cell_id())
        shapes = shapes_of(item)
        if not shapes:
            raise ValueError(f"report {report} holds a marker of {category.name()} without a shape")
        box = db.DBox()
        for shape in shapes:
            box += shape.bbox()
        name = original_name(cell.name(), cells) + (f":{cell.variant()}" if cell.variant() else "")
        for trans in placements_of(cell, database, paths, manifest["top"]):
            centre = trans * box.center()
            if owns(tile, centre.x, centre.y):
                markers.append({"rule": category.name(), "description": category.description,
                                "cell": name, "inside": inside(layout, top, centre, cells), "local": box,
                                "shapes": [trans * shape for shape in shapes], "centre": centre,
                                "tile": tile["name"]})
    return markers


def write_results(markers, manifest, build):
    merged = rdb.ReportDatabase("Kit extra rules on tiles")
    merged.top_cell_name = manifest["top"]
    merged.original_file = manifest["gds"]
    top = merged.create_cell(manifest["top"])
    categories = {}
    for marker in markers:
        if marker["rule"] not in categories:
            categories[marker["rule"]] = merged.create_category(marker["rule"])
            categories[marker["rule"]].description = marker["description"]
        item = merged.create_item(top.rdb_id(), categories[marker["rule"]].rdb_id())
        for shape in marker["shapes"]:
            item.add_value(shape)
        item.add_value(f"cell {marker['cell']} in {marker['inside']}, tile {marker['tile']}")
    merged.save(str(build / "merged.lyrdb"))

    with open(build / "markers.txt", "w") as listing:
        for marker in sorted(markers, key=lambda m: (m["rule"], m["cell"], m["centre"].x, m["centre"].y)):
            listing.write(f"{marker['rule']:20s} {marker['cell']:40s} {marker['inside']:36s} "
                          f"{marker['centre'].x:10.3f} {marker['centre'].y:10.3f}  {marker['tile']}\n")


def main():
    args = parse_args()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    if args.merge_only or args.resume:
        if not (build / "tiles.json").is_file():
            fail(f"no tiles.json in {build}")
        manifest = json.loads((build / "tiles.json").read_text())
        failed = []
        if args.resume:
            only = set(args.only.split(",")) if args.only else None
            again = [tile for tile in manifest["tiles"]
                     if (only is None or tile["name"] in only) and not finished(build, tile)]
            log(f"tiles to run again: {' '.join(tile['name'] for tile in again) or 'none'}")
            failed = run_tiles(args, manifest, again, build)
    else:
        for stale in ("merged.lyrdb", "markers.txt", "tiles.json"):
            (build / stale).unlink(missing_ok=True)
        manifest = clip_tiles(args, build)
        failed = run_tiles(args, manifest, manifest["tiles"], build)
    for tile in manifest["tiles"]:
        tile["own"] = [float(v) for v in tile["own"]]

    # Merge
    problems = [f"the deck stopped on tile {name}" for name in failed]
    markers = []
    for tile in manifest["tiles"]:
        try:
            markers += read_tile(tile, build, manifest)
        except Exception as error:
            problems.append(str(error))
    if len(manifest["tiles"]) != manifest["columns"] * manifest["rows"]:
        problems.append(f"{len(manifest['tiles'])} tiles listed for {manifest['columns']}x{manifest['rows']}")
    if problems:
        for problem in problems:
            log(f"FAILED: {problem}")
        log(f"no result: {len(problems)} of the tile checks failed")
        return 2

    write_results(markers, manifest, build)

    # Counts by rule
    placed = collections.Counter(marker["rule"] for marker in markers)
    distinct = collections.defaultdict(set)
    cells = collections.defaultdict(set)
    for marker in markers:
        box = marker["local"]
        distinct[marker["rule"]].add((marker["cell"], round(box.left, 3), round(box.bottom, 3),
                                      round(box.right, 3), round(box.top, 3)))
        cells[marker["rule"]].add(marker["cell"])
    print(f"{'rule':20s} {'placed':>8s} {'in cells':>8s}  cells")
    for rule in sorted(placed):
        print(f"{rule:20s} {placed[rule]:8d} {len(distinct[rule]):8d}  {' '.join(sorted(cells[rule]))}")
    seconds = time.time() - started
    log(f"{len(markers)} markers placed on {manifest['top']} from {len(manifest['tiles'])} tiles "
        f"({manifest['columns']}x{manifest['rows']}, halo {manifest['halo']} um) in {seconds:.0f} s")
    log(f"merged report {build / 'merged.lyrdb'}")
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
