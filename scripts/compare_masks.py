#!/usr/bin/env python3
# ==============================================================================
# compare_masks.py : layer XOR of a changed GDS against its base
# ==============================================================================
"""Usage: compare_masks.py --base BASE.gds --changed CHANGED.gds [--top NAME]
                        [--may-change Metal1,Via1,...] [--csv FILE] [--threads N]
       compare_masks.py --base BASE.gds --move-one-cell OUT.gds [--move-um 0.48]

Exits 0 only if no frozen layer changed, 1 if one did, and 2 if the
comparison cannot run: a missing or unreadable file, no top cell, a layer
that the kit's layer table does not name, or any other error. The second
form writes a copy of the base with one standard cell moved in x."""

import argparse
import csv
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

LAYER_TABLE = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

MAY_CHANGE = "Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4"

# Fillers, decaps, antenna diodes and ties, passed over when one cell is moved
PASSIVE_CELLS = re.compile(r"sg13g2_(fill|decap|antenna|tiehi|tielo)")


class CompareError(Exception):
    pass


# ------------------------------------------------------------------------------
# Layer names
# ------------------------------------------------------------------------------
def read_layer_names(path):
    if not os.path.isfile(path):
        raise CompareError(f"no layer table at {path}")
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = (properties.findtext("name") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (properties.findtext("source") or "").strip())
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise CompareError(f"no layers read from {path}")
    return names


def layer_group(name):
    return name.split(".")[0]


def may_change_set(text, names):
    known = set(names.values()) | {layer_group(name) for name in names.values()}
    wanted = {entry.strip() for entry in text.split(",") if entry.strip()}
    unknown = sorted(wanted - known)
    if unknown:
        raise CompareError(f"--may-change names layers that the layer table does not hold: {', '.join(unknown)}")
    return wanted


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError(f"no such file: {path}")
    layout = db.Layout()
    layout.read(path)
    return layout


def top_cell(layout, name, path):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CompareError(f"no cell {name} in {path}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        found = ", ".join(cell.name for cell in tops) or "none"
        raise CompareError(f"{path} needs --top, its top cells are: {found}")
    return tops[0]


def used_layers(layout, top):
    layers = set()
    for index in layout.layer_indexes():
        if not top.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


# ------------------------------------------------------------------------------
# Cell content digests
# ------------------------------------------------------------------------------
# Cells are matched by content, not by name, because the GDS writer numbers
# the via cells ($1, $2) in the order that it meets them.
def array_key(array):
    if array.is_complex():
        return None
    key = (array.trans.rot, array.trans.is_mirror(), array.trans.disp.x, array.trans.disp.y)
    if array.is_regular_array():
        key += (array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)
    return key


def cell_digests(layout, top):
    digests = {}
    for index in top.called_cells():
        compute_digest(layout, index, digests)
    return digests


def compute_digest(layout, index, digests):
    if index in digests:
        return digests[index]
    cell = layout.cell(index)
    lines = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        lines += [f"{info.layer}/{info.datatype} {shape.to_s()}" for shape in cell.shapes(layer).each()]
    for instance in cell.each_inst():
        key = array_key(instance.cell_inst)
        if key is None:
            key = ("complex", str(instance.cell_inst.cplx_trans), instance.cell_inst.to_s())
        lines.append(f"{compute_digest(layout, instance.cell_index, digests)} {key}")
    digests[index] = hashlib.sha1("\n".join(sorted(lines)).encode()).hexdigest()
    return digests[index]


# ------------------------------------------------------------------------------
# Combined layout
# ------------------------------------------------------------------------------
# Both tops are placed in one layout under one top cell, with the base on one
# set of layers and the changed file on another. Cells whose content is the
# same in both files, and top-level instances of them that match in both, are
# placed once and carry both sets of layers. The two regions of a layer then
# share one hierarchy, and the XOR is worked out per cell. Across two layouts
# it took 40 to 90 s for each front-end and lower metal layer.
class Combined:
    def __init__(self, base, changed, layers):
        self.layout = db.Layout()
        self.layout.dbu = base.layout.dbu
        self.sides = {"base": base, "changed": changed}
        self.layers = {}
        for side in self.sides:
            for layer, datatype in layers:
                self.layers[(side, layer, datatype)] = self.layout.insert_layer(db.LayerInfo(layer, datatype, side))

        # Shared cells are copied from the base onto the layers of both sides
        self.mappings = {}
        for source, side in (("base", "base"), ("changed", "changed"), ("base", "changed")):
            mapping = db.LayerMapping()
            for layer, datatype in layers:
                index = self.sides[source].layout.find_layer(layer, datatype)
                if index is not None:
                    mapping.map(index, self.layers[(side, layer, datatype)])
            self.mappings[(source, side)] = mapping
        self.shared_cells = {}
        self.side_cells = {}
        self.top = self.layout.create_cell("compare_masks")

    def shared(self, digest, index):
        if digest not in self.shared_cells:
            source = self.sides["base"]
            cell = self.layout.create_cell(f"shared_{len(self.shared_cells)}")
            for side in self.sides:
                cell.copy_shapes(source.layout.cell(index), self.mappings[("base", side)])
            for instance in source.layout.cell(index).each_inst():
                child = instance.cell_index
                self.place(cell, instance.cell_inst, self.shared(source.digests[child], child))
            self.shared_cells[digest] = cell.cell_index()
        return self.shared_cells[digest]

    def own(self, side, index):
        key = (side, index)
        if key not in self.side_cells:
            source = self.sides[side]
            cell = self.layout.create_cell(f"{side}_{len(self.side_cells)}")
            cell.copy_shapes(source.layout.cell(index), self.mappings[(side, side)])
            for instance in source.layout.cell(index).each_inst():
                self.place(cell, instance.cell_inst, self.own(side, instance.cell_index))
            self.side_cells[key] = cell.cell_index()
        return self.side_cells[key]

    @staticmethod
    def place(cell, array, index):
        array = array.dup()
        array.cell_index = index
        cell.insert(array)

    def build(self):
        base, changed = self.sides["base"], self.sides["changed"]
        for side in self.sides:
            self.top.copy_shapes(self.sides[side].top, self.mappings[(side, side)])

        # Changed instances by key
        unmatched = Counter()
        for instance in changed.top.each_inst():
            key = array_key(instance.cell_inst)
            if key is not None:
                unmatched[(changed.digests[instance.cell_index],) + key] += 1

        # Base instances, shared where the changed file has the same one
        only_base = Counter()
        for instance in base.top.each_inst():
            index = instance.cell_index
            key = array_key(instance.cell_inst)
            key = key if key is None else (base.digests[index],) + key
            if key is not None and unmatched[key] > 0:
                unmatched[key] -= 1
                self.place(self.top, instance.cell_inst, self.shared(key[0], index))
            else:
                self.place(self.top, instance.cell_inst, self.own("base", index))
                only_base[base.layout.cell(index).name] += 1

        # Changed instances left over
        only_changed = Counter()
        for instance in changed.top.each_inst():
            index = instance.cell_index
            key = array_key(instance.cell_inst)
            key = key if key is None else (changed.digests[index],) + key
            if key is None or unmatched[key] > 0:
                if key is not None:
                    unmatched[key] -= 1
                self.place(self.top, instance.cell_inst, self.own("changed", index))
                only_changed[changed.layout.cell(index).name] += 1
        return only_base, only_changed

    # Flattened counts of each side, which must match those of its file
    def check_counts(self, source_counts):
        counts = flat_counts(self.layout, self.top)
        for (side, layer, datatype), index in self.layers.items():
            for kind in ("polygons", "texts"):
                expected = source_counts[side].get((layer, datatype, kind), 0)
                if counts[(index, kind)] != expected:
                    raise CompareError(f"the combined layout holds {counts[(index, kind)]} {kind} of the {side} "
                                       f"on {layer}/{datatype}, the file holds {expected}")

    def region_iterator(self, side, layer, datatype):
        return self.top.begin_shapes_rec(self.layers[(side, layer, datatype)])


class Side:
    def __init__(self, path, top_name):
        self.path = path
        self.layout = read_layout(path)
        self.top = top_cell(self.layout, top_name, path)
        self.digests = cell_digests(self.layout, self.top)
        self.instances = self.top.child_instances()

    def counts(self):
        counts = flat_counts(self.layout, self.top)
        return {(info.layer, info.datatype, kind): value
                for (index, kind), value in counts.items() for info in [self.layout.get_info(index)]}


# Polygons and texts of each layer, flattened
def flat_counts(layout, top):
    cells = {}
    for index in top.called_cells():
        cell_counts(layout, index, cells)
    return cell_counts(layout, top.cell_index(), cells)


def cell_counts(layout, index, cells):
    if index in cells:
        return cells[index]
    cell = layout.cell(index)
    counts = Counter()
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
        counts[(layer, "polygons")] += shapes.size() - texts
        counts[(layer, "texts")] += texts
    placements = Counter()
    for instance in cell.each_inst():
        placements[instance.cell_index] += instance.size()
    for child, number in placements.items():
        for key, value in cell_counts(layout, child, cells).items():
            counts[key] += value * number
    cells[index] = counts
    return counts


# ------------------------------------------------------------------------------
# Moved-cell copy
# ------------------------------------------------------------------------------
def move_one_cell(base_path, top_name, output, shift_um, names):
    layout = read_layout(base_path)
    top = top_cell(layout, top_name, base_path)
    active = [index for index in layout.layer_indexes()
              if names.get((layout.get_info(index).layer, layout.get_info(index).datatype)) == "Activ.drawing"]
    if not active:
        raise CompareError(f"no Activ.drawing layer in {base_path}")
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("sg13g2_") and not PASSIVE_CELLS.match(cell.name) \
                and not cell.bbox_per_layer(active[0]).empty() and not instance.cell_inst.is_complex():
            break
    else:
        raise CompareError(f"no standard cell with devices in the top cell of {base_path}")
    before = instance.trans
    shift = int(round(shift_um / layout.dbu))
    instance.transform(db.Trans(shift, 0))
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    layout.write(output)
    print(f"compare_masks: moved {cell.name} from {before} to {instance.trans}, written to {output}")


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def compare(arguments, names):
    may_change = may_change_set(arguments.may_change, names)
    started = time.time()
    base = Side(arguments.base, arguments.top)
    changed = Side(arguments.changed, arguments.top)
    if abs(base.layout.dbu - changed.layout.dbu) > 1e-12:
        raise CompareError(f"database units differ: {base.layout.dbu} and {changed.layout.dbu}")

    layers = sorted(used_layers(base.layout, base.top) | used_layers(changed.layout, changed.top))
    if not layers:
        raise CompareError("neither top cell holds any shape")
    unnamed = [f"{layer}/{datatype}" for layer, datatype in layers if (layer, datatype) not in names]
    if unnamed:
        raise CompareError(f"layers not in the layer table {LAYER_TABLE}: {', '.join(unnamed)}")
    print(f"compare_masks: base {base.path} ({base.top.name}), changed {changed.path} ({changed.top.name})")
    print(f"compare_masks: files read after {time.time() - started:.0f} s")

    source_counts = {"base": base.counts(), "changed": changed.counts()}

    # Hierarchy pass
    combined = Combined(base, changed, layers)
    only_base, only_changed = combined.build()
    combined.check_counts(source_counts)
    print(f"hierarchy: {base.instances} instances in the base, {changed.instances} in the changed file, "
          f"{sum(only_base.values())} only in the base, {sum(only_changed.values())} only in the changed file")
    for label, counts in (("only in the base", only_base), ("only in the changed file", only_changed)):
        if counts:
            listed = ", ".join(f"{name} {count}" for name, count in counts.most_common(6))
            print(f"hierarchy: {label}: {listed}{', ...' if len(counts) > 6 else ''}")
    print(f"compare_masks: combined layout built after {time.time() - started:.0f} s")
    dbu = base.layout.dbu
    combined.sides = None
    del base, changed

    # Layer XOR
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for layer, datatype in layers:
        name = names[(layer, datatype)]
        regions = [db.Region(combined.region_iterator(side, layer, datatype), store) for side in ("base", "changed")]
        texts = [db.Texts(combined.region_iterator(side, layer, datatype), store) for side in ("base", "changed")]
        xor_area = (regions[0] ^ regions[1]).area() * dbu * dbu
        texts_differing = 0
        if texts[0].count() or texts[1].count():
            texts_differing = (texts[0].polygons(1) ^ texts[1].polygons(1)).count()
        rows.append({
            "name": name,
            "layer": f"{layer}/{datatype}",
            "polygons_base": source_counts["base"].get((layer, datatype, "polygons"), 0),
            "polygons_changed": source_counts["changed"].get((layer, datatype, "polygons"), 0),
            "texts_base": source_counts["base"].get((layer, datatype, "texts"), 0),
            "texts_changed": source_counts["changed"].get((layer, datatype, "texts"), 0),
            "xor_um2": xor_area,
            "texts_differing": texts_differing,
            "class": "may change" if name in may_change or layer_group(name) in may_change else "frozen",
            "changed": "yes" if xor_area > 0 or texts_differing else "no",
        })
    print(f"compare_masks: {len(layers)} layers compared after {time.time() - started:.0f} s")
    return rows


def print_table(rows):
    header = ("layer", "gds", "polygons base", "polygons changed", "texts base", "texts changed",
              "XOR um2", "texts differ", "class", "changed")
    lines = [header] + [(row["name"], row["layer"], str(row["polygons_base"]), str(row["polygons_changed"]),
                         str(row["texts_base"]), str(row["texts_changed"]), f"{row['xor_um2']:.4f}",
                         str(row["texts_differing"]), row["class"], row["changed"]) for row in rows]
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    for line in lines:
        cells = [text.ljust(width) if column in (0, 1, 8, 9) else text.rjust(width)
                 for column, (text, width) in enumerate(zip(line, widths))]
        print("  ".join(cells).rstrip())


def verdict(rows):
    changed = [row for row in rows if row["changed"] == "yes"]
    frozen = []
    for row in changed:
        if row["class"] == "frozen" and layer_group(row["name"]) not in frozen:
            frozen.append(layer_group(row["name"]))
    if frozen:
        print(f"compare_masks: FAIL, frozen layers changed: {', '.join(frozen)}")
        return 1
    if changed:
        print(f"compare_masks: {len(changed)} layers changed, all may change")
    else:
        print("compare_masks: no layer changed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed")
    parser.add_argument("--top")
    parser.add_argument("--may-change", default=MAY_CHANGE)
    parser.add_argument("--csv")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--move-one-cell", metavar="OUT.gds")
    parser.add_argument("--move-um", type=float, default=0.48)
    arguments = parser.parse_args()

    try:
        names = read_layer_names(LAYER_TABLE)
        if arguments.move_one_cell:
            move_one_cell(arguments.base, arguments.top, arguments.move_one_cell, arguments.move_um, names)
            return 0
        if not arguments.changed:
            raise CompareError("--changed is needed for a comparison")
        rows = compare(arguments, names)
        print_table(rows)
        if arguments.csv:
            with open(arguments.csv, "w", newline="") as output:
                writer = csv.DictWriter(output, fieldnames=list(rows[0]) if rows else ["name"])
                writer.writeheader()
                writer.writerows(rows)
        return verdict(rows)
    except Exception as error:
        print(f"compare_masks: cannot run: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
