#!/usr/bin/env python3
# ============================================================================
# compare_views.py : a change's abstract and timing views against its base
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

BLOCKS = ("MACRO", "PIN", "PORT", "OBS", "UNITS", "PROPERTYDEFINITIONS", "SITE")


# Each statement is kept with the blocks that hold it, and a geometry with
# the layer set before it, so that a difference names its pin and layer.
def read_lef(path):
    statements = Counter()
    pins = 0
    stack = []
    layer = ""
    pending = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if not pending and words[0] in BLOCKS and not line.endswith(";"):
                stack.append(" ".join(words))
                layer = ""
                pins += words[0] == "PIN"
                continue
            if not pending and words[0] == "END":
                if len(words) > 1 and words[1] == "LIBRARY":
                    continue
                if not stack:
                    raise Unreadable(f"{path}, line {number}: END without a block")
                stack.pop()
                layer = ""
                continue
            pending = f"{pending} {line}".strip()
            if not pending.endswith(";"):
                continue
            statement = " ".join(pending.rstrip(";").split())
            pending = ""
            if statement.startswith("LAYER "):
                layer = statement
                continue
            context = " / ".join(stack + ([layer] if layer else []))
            statements[(context, statement)] += 1
    if stack or pending:
        raise Unreadable(f"{path} ends inside {' / '.join(stack) or 'a statement'}")
    if not statements:
        raise Unreadable(f"{path} holds no statement")
    return statements, pins


def compare_lef(base_path, change_path, lines):
    base, base_pins = read_lef(base_path)
    change, change_pins = read_lef(change_path)
    only_base = base - change
    only_change = change - base
    if not only_base and not only_change:
        lines.append(f"LEF  {os.path.basename(change_path)}: equal, {sum(base.values())} statements, {base_pins} pins")
        return
    lines.append(f"LEF  {os.path.basename(change_path)}: statements only in the base's {sum(only_base.values())}, "
                 f"only in the change's {sum(only_change.values())} ({base_pins} and {change_pins} pins)")
    for label, extra in (("base  ", only_base), ("change", only_change)):
        for (context, statement), count in sorted(extra.items()):
            lines.append(f"  {label}  {context}: {statement}" + (f" (x{count})" if count > 1 else ""))


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = []
        self.groups = []

    def attribute(self, name):
        for key, value in self.attributes:
            if key == name:
                return value
        return None


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path} ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Unreadable(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        position += 1
        return token

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                value = unquote(take())
                if position < len(tokens) and tokens[position] == ";":
                    take(";")
                group.attributes.append((name, value))
                continue
            take("(")
            arguments = []
            while tokens[position] != ")":
                token = take()
                if token != ",":
                    arguments.append(unquote(token))
            take(")")
            if position < len(tokens) and tokens[position] == "{":
                take("{")
                child = Group(name, tuple(arguments))
                statements(child)
                take("}")
                group.groups.append(child)
            else:
                if position < len(tokens) and tokens[position] == ";":
                    take(";")
                group.attributes.append((name, tuple(arguments)))

    root = Group("", ())
    try:
        statements(root)
    except IndexError:
        raise Unreadable(f"{path} ends early")
    if position != len(tokens):
        raise Unreadable(f"{path}: unmatched '}}' near token {position}")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def time_scale(library, path):
    unit = library.attribute("time_unit")
    match = re.fullmatch(r"(\d*\.?\d*)\s*(ps|ns)", unit or "")
    if not match:
        raise Unreadable(f"{path}: time_unit '{unit}' not read")
    return float(match.group(1) or 1) * (1000.0 if match.group(2) == "ns" else 1.0)


def numbers(text, path):
    try:
        return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]
    except ValueError:
        raise Unreadable(f"{path}: table entry '{text[:40]}' is not a number list")


# A pin's own attributes, and each timing arc with its tables, the indices
# taken from the template where the table gives none. Arcs that share pins
# and type (late and early, say) are told apart by their conditions and,
# failing those, by their order.
def liberty_cells(library, path):
    scale = time_scale(library, path)
    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template") and group.arguments:
            templates[group.arguments[0]] = group
    cells = {}
    for cell in (group for group in library.groups if group.kind == "cell"):
        pins = {}
        arcs = {}
        pin_groups = []
        for group in cell.groups:
            if group.kind == "pin":
                pin_groups.append(group)
            elif group.kind == "bus":
                pin_groups.extend(child for child in group.groups if child.kind == "pin")
        for pin in pin_groups:
            for name in pin.arguments:
                pins[name] = sorted((key, str(value)) for key, value in pin.attributes)
                seen = Counter()
                for timing in (group for group in pin.groups if group.kind == "timing"):
                    key = (name,) + tuple(str(timing.attribute(field) or "") for field in
                                          ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when"))
                    seen[key] += 1
                    tables = {}
                    for table in timing.groups:
                        template = templates.get(table.arguments[0]) if table.arguments else None
                        indices = []
                        for index in ("index_1", "index_2", "index_3"):
                            value = table.attribute(index)
                            if value is None and template is not None:
                                value = template.attribute(index)
                            if value is not None:
                                indices.append(tuple(numbers(" ".join(value), path)))
                        values = table.attribute("values")
                        if values is None:
                            raise Unreadable(f"{path}: {table.kind} of {name} from {key[1]} has no values")
                        tables[table.kind] = (tuple(indices), [value * scale for value in numbers(",".join(values), path)])
                    arcs[key + (seen[key],)] = tables
        cells[cell.arguments[0] if cell.arguments else ""] = (pins, arcs)
    if not cells:
        raise Unreadable(f"{path} holds no cell")
    return cells


# A table's value at a point, linear between its index points and beyond
# them, as a timer reads it
def lookup(indices, values, point):
    if not indices:
        return values[0]
    weights = []
    for axis, (index, coordinate) in enumerate(zip(indices, point)):
        if len(index) == 1:
            weights.append([(0, 1.0)])
            continue
        upper = 1
        while upper < len(index) - 1 and coordinate > index[upper]:
            upper += 1
        low, high = index[upper - 1], index[upper]
        fraction = (coordinate - low) / (high - low) if high != low else 0.0
        weights.append([(upper - 1, 1.0 - fraction), (upper, fraction)])
    total = 0.0
    strides = [1] * len(indices)
    for axis in range(len(indices) - 2, -1, -1):
        strides[axis] = strides[axis + 1] * len(indices[axis + 1])
    def walk(axis, offset, weight):
        nonlocal total
        if axis == len(indices):
            total += weight * values[offset]
            return
        for position, share in weights[axis]:
            walk(axis + 1, offset + position * strides[axis], weight * share)
    walk(0, 0, 1.0)
    return total


def grid(indices):
    points = [()]
    for index in indices:
        points = [point + (coordinate,) for point in points for coordinate in index]
    return points


def arc_name(key):
    pin, related, kind, sense, condition, when, order = key
    text = f"{pin} from {related or '-'}, {kind or 'combinational'}"
    if sense:
        text += f", {sense}"
    if condition:
        text += f", sdf_cond {condition}"
    if when:
        text += f", when {when}"
    return text + (f" ({order})" if order > 1 else "")


def compare_liberty(label, base_path, change_path, lines):
    base = liberty_cells(read_liberty(base_path), base_path)
    change = liberty_cells(read_liberty(change_path), change_path)
    lines.append("")
    for cell in sorted(set(base) | set(change)):
        if cell not in base or cell not in change:
            lines.append(f"{label}  cell {cell} only in the {'base' if cell in base else 'change'}")
            continue
        base_pins, base_arcs = base[cell]
        change_pins, change_arcs = change[cell]
        pin_lines = []
        for pin in sorted(set(base_pins) | set(change_pins)):
            if pin not in change_pins or pin not in base_pins:
                pin_lines.append(f"  pin {pin} only in the {'base' if pin in base_pins else 'change'}")
            elif base_pins[pin] != change_pins[pin]:
                before = dict(base_pins[pin])
                after = dict(change_pins[pin])
                for key in sorted(set(before) | set(after)):
                    if before.get(key) != after.get(key):
                        pin_lines.append(f"  pin {pin}: {key} {before.get(key, '-')} -> {after.get(key, '-')}")
        arc_lines = []
        largest = (0.0, "")
        for key in sorted(set(base_arcs) | set(change_arcs)):
            if key not in base_arcs or key not in change_arcs:
                arc_lines.append((float("inf"), f"  {arc_name(key)}: only in the {'base' if key in base_arcs else 'change'}"))
                continue
            before = base_arcs[key]
            after = change_arcs[key]
            worst = None
            notes = []
            for table in sorted(set(before) | set(after)):
                if table not in before or table not in after:
                    notes.append(f"{table} only in the {'base' if table in before else 'change'}")
                    continue
                (before_index, before_values), (after_index, after_values) = before[table], after[table]
                points = grid(before_index)
                sizes = [len(before_values), len(after_values), len(points), len(grid(after_index))]
                if sizes[0] != sizes[2] or sizes[1] != sizes[3]:
                    raise Unreadable(f"{arc_name(key)}: {table} has values that do not match its indices")
                if before_index == after_index:
                    changes = zip(before_values, after_values)
                else:
                    # Where the model's index points moved, the change's table
                    # is read at the base's points.
                    notes.append(f"{table} read at the base's index points")
                    changes = ((old, lookup(after_index, after_values, point)) for old, point in zip(before_values, points))
                for point, (old, new) in zip(points, changes):
                    if worst is None or abs(new - old) > abs(worst[0]):
                        worst = (new - old, table, point, old, new)
            if (worst is None or worst[0] == 0.0) and not notes:
                continue
            text = f"  {arc_name(key)}:"
            if worst is not None and worst[0] != 0.0:
                delta, table, point, old, new = worst
                where = ", ".join(f"{coordinate:g}" for coordinate in point)
                text += f" {delta:+.2f} ps in {table} at ({where}), {old:.2f} -> {new:.2f}"
                if abs(delta) > abs(largest[0]):
                    largest = (delta, arc_name(key))
            if notes:
                text += ("; " if text.endswith(tuple("0123456789")) else " ") + ", ".join(notes)
            arc_lines.append((abs(worst[0]) if worst else 0.0, text))
        lines.append(f"{label}  {os.path.basename(change_path)}, cell {cell}: {len(change_pins)} pins and "
                     f"{len(change_arcs)} arcs ({len(base_pins)} and {len(base_arcs)} in the base's); "
                     f"pin differences {len(pin_lines)}, arcs changed {len(arc_lines)}")
        if largest[1]:
            lines.append(f"  largest change {largest[0]:+.2f} ps, {largest[1]}")
        sizes = [change for change, _ in arc_lines]
        lines.append(f"  arcs changed by more than 1 ps {sum(1 for change in sizes if change > 1.0)}, "
                     f"by 0.1 to 1 ps {sum(1 for change in sizes if 0.1 < change <= 1.0)}, "
                     f"by 0.1 ps or less {sum(1 for change in sizes if change <= 0.1)}")
        lines.extend(pin_lines)
        lines.extend(text for _, text in sorted(arc_lines, key=lambda item: -item[0]))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="hand-off views of a change against its base")
    parser.add_argument("--base", required=True, help="the base's views folder")
    parser.add_argument("--change", required=True, help="the change's views folder")
    parser.add_argument("--design", required=True)
    arguments = parser.parse_args()

    lines = [f"views of {arguments.change} against {arguments.base}; differences are listed, not failed", ""]
    views = [("LEF", f"{arguments.design}.lef"), ("SS", f"{arguments.design}_ss.lib"), ("FF", f"{arguments.design}_ff.lib")]
    failed = []
    for label, name in views:
        base_path = os.path.join(arguments.base, name)
        change_path = os.path.join(arguments.change, name)
        try:
            for path in (base_path, change_path):
                if not os.path.isfile(path):
                    raise Unreadable(f"{path} does not exist")
            if label == "LEF":
                compare_lef(base_path, change_path, lines)
            else:
                compare_liberty(label, base_path, change_path, lines)
        except (Unreadable, OSError, UnicodeDecodeError) as error:
            lines.append(f"{label}  could not be read: {error}")
            failed.append(label)
    lines.append("")
    lines.append(f"FAIL {', '.join(failed)} could not be read" if failed else "PASS")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
