#!/usr/bin/env python3
# ============================================================================
# base_digest.py : digest of the routed base, instances and base layers
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GENERATOR = "scripts/base_digest.py"
GROUP = 1000
LAYER_TABLE = "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp"
METAL_NAME = re.compile(r"^[MV][1-9]$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def fail(message):
    print(f"base_digest: {message}", file=sys.stderr)
    sys.exit(1)


def sha(text):
    return hashlib.sha256(text.encode()).hexdigest()


# ----------------------------------------------------------------------------
# Layer table
# ----------------------------------------------------------------------------

# A layer counts as metal when the platform's table names it M1 to M9 or V1
# to V9. Every other layer, whether the table names it or not, is a base
# layer, so that a layer missing from the table is held rather than skipped.
def read_layer_table(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        match = re.match(r"^(\d+)/(\d+)@", source)
        fields = (entry.findtext("name") or "").split()
        if match and len(fields) >= 4 and fields[1] == "/":
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(fields[3:])
    if not names:
        fail(f"no layers read from {path}")
    metal = sorted({layer for (layer, _), name in names.items() if METAL_NAME.match(name.split()[0])})
    if len(metal) != 18:
        fail(f"{path} names {len(metal)} metal and via layers, not 18 (M1 to M9, V1 to V9)")
    return names, set(metal)


# ----------------------------------------------------------------------------
# Instances from the DEF
# ----------------------------------------------------------------------------

def read_components(path):
    instances = []
    expected = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if expected is None:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    expected = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            statement = statement.strip()
            match = COMPONENT.match(statement)
            if not match:
                fail(f"unplaced or unread component in {path}: {statement[:120]}")
            instances.append(match.groups())
            statement = ""
    if expected is None:
        fail(f"no COMPONENTS section in {path}")
    if len(instances) != expected:
        fail(f"{path} declares {expected} components and holds {len(instances)}")
    return instances


# ----------------------------------------------------------------------------
# Base layers from the GDS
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
    fail(f"unexpected shape {shape.to_s()}")


def array_transforms(instance):
    return list(instance.cell_inst.each_cplx_trans())


# Each cell gets a digest on each base layer from its own shapes and its
# subcells, and the top's placements are summed up by master, so the top's
# two million instances (vias included) are read once and not per layer.
def layer_digests(layout, top, base_layers):
    own = {}
    counts = {}
    for cell in layout.each_cell_bottom_up():
        cell = layout.cell(cell)
        if cell.cell_index() == top.cell_index():
            continue
        digests = {}
        totals = {}
        for key, index in base_layers.items():
            lines = sorted(shape_text(shape) for shape in cell.shapes(index).each())
            total = len(lines)
            for instance in cell.each_inst():
                child = instance.cell_index
                if key not in own.get(child, {}):
                    continue
                for transform in array_transforms(instance):
                    lines.append(f"{own[child][key]} {transform.to_s()}")
                    total += counts[child][key]
            if lines:
                digests[key] = sha("\n".join(sorted(lines)))
                totals[key] = total
        own[cell.cell_index()] = digests
        counts[cell.cell_index()] = totals

    placements = {}
    for instance in top.each_inst():
        child = instance.cell_index
        if not own.get(child):
            continue
        for transform in array_transforms(instance):
            placements.setdefault(child, []).append(transform.to_s())

    results = {}
    for key, index in base_layers.items():
        lines = []
        total = 0
        top_shapes = sorted(shape_text(shape) for shape in top.shapes(index).each())
        if top_shapes:
            lines.append(f"(top) {sha(chr(10).join(top_shapes))} {len(top_shapes)}")
            total += len(top_shapes)
        for child, transforms in placements.items():
            if key not in own[child]:
                continue
            where = sha("\n".join(sorted(transforms)))
            lines.append(f"{layout.cell(child).name} {own[child][key]} {where} {len(transforms)}")
            total += counts[child][key] * len(transforms)
        if lines:
            results[key] = (sha("\n".join(sorted(lines))), total)
    return results, placements


# ----------------------------------------------------------------------------
# Digest
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="digest of a routed base")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    table_path = os.path.expandvars(LAYER_TABLE)
    if "$" in table_path or not os.path.isfile(table_path):
        fail(f"layer table {LAYER_TABLE} not found (is FLOW_HOME set?)")
    names, metal = read_layer_table(table_path)

    instances = read_components(arguments.def_file)

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    if top is None:
        fail(f"{arguments.gds} has no single top cell")
    base_layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in metal:
            base_layers[(info.layer, info.datatype)] = index
    if not base_layers:
        fail(f"{arguments.gds} has no base layer")

    results, placements = layer_digests(layout, top, base_layers)

    # Every DEF instance must stand in the GDS as a placement of its master.
    masters = {}
    for _, master, _, _, _ in instances:
        masters[master] = masters.get(master, 0) + 1
    placed = {layout.cell(child).name: len(transforms) for child, transforms in placements.items()}
    for master, count in sorted(masters.items()):
        if placed.get(master, 0) != count:
            fail(f"{master}: {count} instances in the DEF, {placed.get(master, 0)} placements in the GDS")

    with open(arguments.output, "w") as output:
        output.write(f"# Generated by {GENERATOR}, do not edit\n")
        output.write(f"# inputs       {os.path.basename(arguments.def_file)} {os.path.basename(arguments.gds)}\n")
        output.write(f"# layer table  {LAYER_TABLE}\n")
        output.write(f"# metal layers {' '.join(str(layer) for layer in sorted(metal))} (left out)\n")
        output.write(f"# base layers  {' '.join(f'{layer}/{datatype}' for layer, datatype in sorted(base_layers))}\n")
        output.write(f"# instances    {len(instances)}, name master x y orient in DEF units, by name in groups of {GROUP}\n")
        for key in sorted(base_layers):
            name = names.get(key, names.get((key[0], 0), "unnamed"))
            if key in results:
                digest, total = results[key]
                output.write(f"layer {key[0]}/{key[1]} {digest} {total} ({name})\n")
            else:
                output.write(f"layer {key[0]}/{key[1]} empty 0 ({name})\n")
        # The instances, sorted by name, go in groups of a fixed size, each
        # with its first and last name and a checksum of its lines, which
        # keeps the committed digest small and still names where a rebuild
        # differs.
        lines = [f"{name} {master} {x} {y} {orient}" for name, master, x, y, orient in sorted(instances)]
        for start in range(0, len(lines), GROUP):
            group = lines[start:start + GROUP]
            first = group[0].split()[0]
            last = group[-1].split()[0]
            output.write(f"instances {start:07d} {len(group)} {sha(chr(10).join(group))} {first} {last}\n")

    print(f"base_digest: {len(instances)} instances, {len(base_layers)} base layers, written to {arguments.output}")


if __name__ == "__main__":
    main()
