#!/usr/bin/env python3
# ============================================================================
# compare_masks.py : a change's GDS against its base, layer by layer
# ============================================================================

import argparse
import os
import sys
from collections import Counter

import klayout.db as db

from base_digest import LAYER_TABLE, read_layer_table


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Shapes and placements
# ----------------------------------------------------------------------------

def shape_text(shape):
    if shape.is_box():
        return "box " + shape.box.to_s()
    if shape.is_polygon() or shape.is_simple_polygon():
        return "polygon " + shape.polygon.to_s()
    if shape.is_path():
        return "path " + shape.path.to_s()
    if shape.is_text():
        return "text " + shape.text.to_s()
    raise Unreadable(f"shape {shape.to_s()} of an unknown kind")


def read_layout(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise Unreadable(f"{path} has {len(tops)} top cells, not one")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


def placements(cell, names):
    found = Counter()
    for instance in cell.each_inst():
        name = names[instance.cell_index]
        for transform in instance.cell_inst.each_cplx_trans():
            found[(name, transform.to_s())] += 1
    return found


# Each cell, by name, gets its own shapes and placements on each layer and
# the number of shapes that it holds there once flattened. A cell differs on
# a layer where its shapes there, those of a child that has shapes there, or
# such a child itself differ.
class Side:
    def __init__(self, path):
        self.layout, self.top, self.layers = read_layout(path)
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.dbu = self.layout.dbu
        self.shapes = {}
        self.children = {}
        self.flat = {}
        for index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(index)
            name = cell.name
            own = {}
            flat = Counter()
            for key, layer in self.layers.items():
                texts = Counter(shape_text(shape) for shape in cell.shapes(layer).each())
                if texts:
                    own[key] = texts
                    flat[key] += sum(texts.values())
            children = placements(cell, self.names)
            for (child, _), count in children.items():
                for key, total in self.flat[child].items():
                    flat[key] += total * count
            self.shapes[name] = own
            self.children[name] = children
            self.flat[name] = flat
        self.top_name = self.top.name


def differing_cells(base, change):
    differing = {}
    for name in base.layout.each_cell_bottom_up():
        name = base.names[name]
        if name == base.top_name:
            continue
        keys = set(base.flat[name]) | set(change.flat.get(name, {}))
        if name not in change.shapes:
            differing[name] = keys
            continue
        found = set()
        for key in keys:
            if base.shapes[name].get(key) != change.shapes[name].get(key):
                found.add(key)
        for (child, transform), count in (base.children[name] | change.children[name]).items():
            if base.children[name][(child, transform)] == change.children[name][(child, transform)]:
                found |= differing.get(child, set())
            else:
                found |= set(base.flat.get(child, {})) | set(change.flat.get(child, {}))
        differing[name] = found
    return differing


# ----------------------------------------------------------------------------
# Differences by layer
# ----------------------------------------------------------------------------

def layer_differences(base, change):
    keys = set(base.layers) | set(change.layers)
    only_base = Counter()
    only_change = Counter()
    windows = {key: [] for key in keys}

    # Shapes of the top itself
    for key in keys:
        base_texts = Counter()
        change_texts = Counter()
        if key in base.layers:
            base_texts = base.shapes[base.top_name].get(key, Counter())
        if key in change.layers:
            change_texts = change.shapes[change.top_name].get(key, Counter())
        for side, texts, other in ((base, base_texts, change_texts), (change, change_texts, base_texts)):
            extra = texts - other
            if not extra:
                continue
            (only_base if side is base else only_change)[key] += sum(extra.values())
            for shape in side.top.shapes(side.layers[key]).each():
                if shape_text(shape) in extra:
                    windows[key].append(shape.bbox().to_dtype(side.dbu))

    # Placements in the top
    differing = differing_cells(base, change)
    base_places = base.children[base.top_name]
    change_places = change.children[change.top_name]
    moved = {"base": base_places - change_places, "change": change_places - base_places}
    common = base_places & change_places
    for side, extra in ((base, moved["base"]), (change, moved["change"])):
        totals = only_base if side is base else only_change
        for (name, transform), count in extra.items():
            for key, total in side.flat[name].items():
                totals[key] += total * count
        for (name, transform), count in common.items():
            for key in differing.get(name, ()):
                totals[key] += side.flat.get(name, {}).get(key, 0) * count
    for side, extra in ((base, moved["base"]), (change, moved["change"])):
        wanted = set(extra) | {place for place in common if differing.get(place[0])}
        if not wanted:
            continue
        for instance in side.top.each_inst():
            name = side.names[instance.cell_index]
            for transform in instance.cell_inst.each_cplx_trans():
                if (name, transform.to_s()) not in wanted:
                    continue
                box = side.layout.cell(instance.cell_index).bbox().transformed(transform).to_dtype(side.dbu)
                for key in side.flat[name]:
                    windows[key].append(box)
    return keys, only_base, only_change, windows


# The area of the XOR is taken inside the boxes of the differing shapes
# alone, since outside them the two layers hold the same shapes.
def xor_area(base, change, key, boxes):
    window = db.Region()
    for box in boxes:
        window.insert(box.to_itype(base.dbu))
    window.merge()
    regions = []
    for side in (base, change):
        region = db.Region()
        if key in side.layers:
            region = db.Region(side.top.begin_shapes_rec_overlapping(side.layers[key], window.bbox()))
        regions.append(region & window)
    return (regions[0] ^ regions[1]).area() * base.dbu * base.dbu


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="layer by layer comparison of two GDS files")
    parser.add_argument("--base", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = [f"masks of {arguments.change} against {arguments.base}"]
    faults = []
    try:
        table_path = os.path.expandvars(LAYER_TABLE)
        if "$" in table_path or not os.path.isfile(table_path):
            raise Unreadable(f"layer table {LAYER_TABLE} not found (is FLOW_HOME set?)")
        try:
            names, metal = read_layer_table(table_path)
        except SystemExit:
            raise Unreadable(f"layer table {table_path} could not be read")
        base = Side(arguments.base)
        change = Side(arguments.change)
        if base.dbu != change.dbu:
            raise Unreadable(f"database units differ, {base.dbu} and {change.dbu} um")
        keys, only_base, only_change, windows = layer_differences(base, change)
    except Unreadable as error:
        lines.append(f"FAIL {error}")
        write(arguments.report, lines)
        return 1

    lines.append(f"layer table {LAYER_TABLE}; base layers are all but M1 to M9 and V1 to V9")
    lines.append("")
    lines.append(f"{'layer':<9} {'mask':<8} {'name':<18} {'kind':<6} {'base only':>10} {'change only':>12} {'XOR um2':>10}")
    differing = 0
    for key in sorted(keys):
        if not only_base[key] and not only_change[key]:
            continue
        differing += 1
        name = names.get(key, names.get((key[0], 0), "not in the table"))
        mask = name.split()[0] if key in names or (key[0], 0) in names else "-"
        kind = "metal" if key[0] in metal else "base"
        area = xor_area(base, change, key, windows[key])
        lines.append(f"{key[0]:>3}/{key[1]:<5} {mask:<8} {name:<18} {kind:<6} {only_base[key]:>10} {only_change[key]:>12} {area:>10.3f}")
        if kind == "base":
            faults.append(f"base layer {key[0]}/{key[1]} ({name}) differs")
    lines.append("")
    lines.append(f"{len(keys)} layers compared, {differing} differ; shapes counted flat, XOR inside the differing shapes' boxes")
    lines.extend(faults[:20])
    lines.append("FAIL " + "; ".join(faults[:3]) if faults else "PASS")
    write(arguments.report, lines)
    return 1 if faults else 0


def write(path, lines):
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
