#!/usr/bin/env python3
# ============================================================================
# handoff_tables.py : integration figures from one build's views and reports
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
import textwrap
import tomllib
from collections import defaultdict
from functools import cache
from pathlib import Path

MISSING_TEXT = "not in this build"


class Missing(Exception):
    pass


def need(condition, text):
    if not condition:
        raise Missing(text)


def read(path):
    path = Path(path)
    need(path.is_file(), f"missing input {path}")
    return path.read_text()


def verdict(path, text):
    lines = [line for line in text.splitlines() if line.strip()]
    need(lines and lines[-1].split()[0] in ("PASS", "FAIL"), f"{path} has no verdict line")
    return lines[-1].split()[0]


def number(value):
    return f"{value:,}"


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def read_lef(path, design):
    macro = None
    pins = {}
    pin = None
    layer = None
    for line in read(path).splitlines():
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        key = fields[0]
        if key == "MACRO":
            macro = {"name": fields[1], "pins": pins}
        elif macro is None:
            continue
        elif key == "CLASS" and pin is None:
            macro["class"] = " ".join(fields[1:])
        elif key == "SIZE":
            macro["width"], macro["height"] = float(fields[1]), float(fields[3])
        elif key == "PIN":
            pin = {"name": fields[1], "direction": None, "use": "SIGNAL", "shapes": []}
            pins[fields[1]] = pin
        elif pin is not None and key == "DIRECTION":
            pin["direction"] = fields[1].lower()
        elif pin is not None and key == "USE":
            pin["use"] = fields[1]
        elif pin is not None and key == "LAYER":
            layer = fields[1]
        elif pin is not None and key == "RECT":
            pin["shapes"].append((layer, *map(float, fields[1:5])))
        elif key == "END" and pin is not None and fields[1:] == [pin["name"]]:
            pin = None
    need(macro is not None and macro["name"] == design, f"{path} has no macro {design}")
    need("width" in macro, f"{path} gives no SIZE for {design}")
    need(pins, f"{path} has no pins")
    for item in pins.values():
        need(item["direction"] and item["shapes"], f"{path}: pin {item['name']} has no direction or shape")
    return macro


def pin_side(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if x0 == 0:
        return "west", (y0 + y1) / 2
    if x1 == width:
        return "east", (y0 + y1) / 2
    if y0 == 0:
        return "south", (x0 + x1) / 2
    if y1 == height:
        return "north", (x0 + x1) / 2
    return None, None


def split_bit(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


@cache
def parse_liberty(path):
    tokens = list(liberty_tokens(read(path)))
    position = 0

    def group_body():
        nonlocal position
        body = {"attributes": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                body["attributes"][name] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group_body()
                    child.update(kind=name, arguments=arguments)
                    body["groups"].append(child)
                    position += 1
                else:
                    body["attributes"][name] = arguments
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise Missing(f"{path}: cannot read Liberty near token {position} ({name!r})")
        return body

    need(tokens[:1] == ["library"], f"{path} is no Liberty library")
    position = tokens.index("{") + 1
    return group_body()


def children(group, kind, name=None):
    return [child for child in group["groups"]
            if child["kind"] == kind and (name is None or child["arguments"][:1] == [name])]


def interpolate(points, at):
    points = sorted(points)
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 <= at <= x1:
            return y0 + (y1 - y0) * (at - x0) / (x1 - x0)
    raise Missing(f"input transition {at} ps lies outside the table {points}")


def clock_insertion(path, design, clock, transition_ps):
    library = parse_liberty(path)
    need(library["attributes"].get("time_unit") == "1ps", f"{path}: time unit is not 1ps")
    templates = {group["arguments"][0]: group for group in children(library, "lu_table_template")}
    cells = children(library, "cell", design)
    need(cells, f"{path} has no cell {design}")
    pins = children(cells[0], "pin", clock)
    need(pins, f"{path} has no pin {clock}")
    found = {}
    for timing in children(pins[0], "timing"):
        kind = timing["attributes"].get("timing_type", "")
        if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        tables = children(timing, "cell_rise")
        need(tables, f"{path}: {clock} {kind} has no cell_rise")
        table = tables[0]
        template = templates.get(table["arguments"][0])
        need(template is not None, f"{path}: no template {table['arguments'][0]}")
        need(template["attributes"].get("variable_1") == "input_net_transition",
             f"{path}: {clock} {kind} is not indexed by input transition")
        index = table["attributes"].get("index_1", template["attributes"].get("index_1"))
        values = table["attributes"].get("values")
        need(index and values, f"{path}: {clock} {kind} has no index or values")
        xs = [float(value) for value in ",".join(index).split(",")]
        ys = [float(value) for value in ",".join(values).split(",")]
        need(len(xs) == len(ys), f"{path}: {clock} {kind} has {len(xs)} indices and {len(ys)} values")
        found[kind.split("_")[0]] = interpolate(list(zip(xs, ys)), transition_ps)
    need(set(found) == {"min", "max"}, f"{path}: {clock} lacks a min or max clock tree path")
    return found


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+-clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(.+)\}\]\s*$")
CLOCK = re.compile(r"^create_clock -name (\S+) -period ([\d.]+)")


def read_sdc(path):
    budgets = {}
    periods = {}
    for line in read(path).splitlines():
        found = CLOCK.match(line)
        if found:
            periods[found.group(1)] = float(found.group(2))
            continue
        found = DELAY.match(line)
        if not found:
            continue
        kind, value, clock, options, ports = found.groups()
        sides = [side for side in ("min", "max") if f"-{side}" in options.split()] or ["min", "max"]
        for port in ports.split():
            entry = budgets.setdefault(port, {"kind": kind, "clock": clock})
            need(entry["clock"] == clock and entry["kind"] == kind,
                 f"{path}: {port} has delays on two clocks or both directions")
            for side in sides:
                entry[side] = float(value)
    need(budgets, f"{path} sets no port delays")
    need(periods, f"{path} creates no clock")
    return budgets, periods


# ----------------------------------------------------------------------------
# Check reports
# ----------------------------------------------------------------------------

def read_latency(path, bench):
    text = read(path)
    first = text.splitlines()[0] if text else ""
    need(" with " not in first, f"{path} was run with other bench parameters ({first})")
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M))
    need({"engine_latency", "demapper_latency"} <= set(figures), f"{path} lacks a FIGURE line")
    reads = re.search(r"^engine: (\d+) pass-2 reads, write after (\d+) to (\d+) cycles", text, re.M)
    need(reads, f"{path} lacks the engine line")
    passes = re.search(r"^demapper: (\d+) passes", text, re.M)
    need(passes, f"{path} lacks the demapper line")
    source = read(bench)
    limits = dict(re.findall(r"parameter int (ENGINE_LATENCY|DEMAPPER_LIMIT) = (\d+);", source))
    need(len(limits) == 2, f"{bench} lacks ENGINE_LATENCY or DEMAPPER_LIMIT")
    return {
        "engine": int(figures["engine_latency"]),
        "engine_lowest": int(reads.group(2)),
        "engine_reads": int(reads.group(1)),
        "engine_limit": int(limits["ENGINE_LATENCY"]),
        "demapper": int(figures["demapper_latency"]),
        "demapper_passes": int(passes.group(1)),
        "demapper_limit": int(limits["DEMAPPER_LIMIT"]),
        "verdict": verdict(path, text),
    }


def read_flavours(path):
    text = read(path)
    rows = re.findall(r"^(LVT|SLVT|other)\s+(\d+)\s+([\d.]+)%\s+([\d.]+)\s+([\d.]+)%$", text, re.M)
    need({row[0] for row in rows} == {"LVT", "SLVT", "other"},
         f"{path} has no table of cells and area by flavour (run make slvt_share again)")
    judged = re.search(r"SLVT share ([\d.]+) % \(limit ([\d.]+) %\)", text)
    need(judged, f"{path} lacks the SLVT share line")
    return {
        "rows": [(name, int(cells), float(share), float(area), float(area_share))
                 for name, cells, share, area, area_share in rows],
        "share": float(judged.group(1)),
        "limit": float(judged.group(2)),
        "verdict": verdict(path, text),
    }


def read_idle(paths):
    results = []
    for path in paths:
        text = read(path)
        found = re.search(r"idle standard-cell power ([\d.]+) % of full load"
                          r"(?: at seed (\S+), the worst of (\d+))? \(limit ([\d.]+) %\)", text)
        need(found, f"{path} lacks the idle standard-cell power line")
        ratio, seed, seeds, limit = found.groups()
        results.append({"ratio": float(ratio), "seed": seed, "seeds": int(seeds or 1),
                        "limit": float(limit), "verdict": verdict(path, text)})
    return max(results, key=lambda result: result["ratio"])


def read_clock_tree(path):
    text = read(path)
    figures = {}
    corner = None
    clock = None
    for line in text.splitlines():
        found = re.match(r"clock tree at the (\w+) corner", line)
        if found:
            corner = found.group(1)
        found = re.match(r"(clk_\w+), \d+ registers", line)
        if found:
            clock = found.group(1)
        found = re.match(r"\s+insertion\s+([\d.]+) to\s+([\d.]+) ps \(early to late\), mean ([\d.]+) ps", line)
        if found:
            need(corner and clock, f"{path}: insertion line outside a corner and clock")
            figures[(clock, corner)] = tuple(map(float, found.groups()))
    need(figures, f"{path} has no insertion lines")
    return figures, verdict(path, text)


def read_scan(chain_path, check_path):
    lengths = defaultdict(int)
    for line_number, line in enumerate(read(chain_path).splitlines(), 1):
        fields = line.split()
        need(len(fields) == 2 and fields[0].isdigit(), f"{chain_path}:{line_number}: cannot read {line!r}")
        lengths[int(fields[0])] += 1
    need(lengths, f"{chain_path} lists no chains")
    text = read(check_path)
    traced = {}
    for chain, clock, flops, parity in re.findall(
            r"^\s*(\d+)\s+(clk_\w+)\s+(\d+)\s+\d+\s+\d+\s+([01])$", text, re.M):
        traced[int(chain)] = (clock, int(flops), parity == "1")
    need(set(traced) == set(lengths), f"{check_path} traces chains {sorted(traced)}, {chain_path} lists {sorted(lengths)}")
    for chain, (clock, flops, inverting) in traced.items():
        need(flops == lengths[chain], f"chain {chain}: {flops} flops traced, {lengths[chain]} listed")
    return traced, verdict(check_path, text)


# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------

# Only a whole run counts, and its placed cells must be those of the build's
# own slvt_share report, so that a report of another layout is refused.
def read_signoff(path, build_cells):
    try:
        report = json.loads(read(path))
    except json.JSONDecodeError as error:
        raise Missing(f"{path}: {error}")
    skipped = report.get("not_run", [])
    need(not skipped, f"{path} is of a partial sign-off run, {len(skipped)} checks not run ({', '.join(skipped[:3])} ...)")
    cells = report.get("figures", {}).get("placed_cells")
    need(cells is not None, f"{path} gives no placed_cells")
    need(build_cells is not None, "the build's cell count is unknown, so the sign-off report cannot be matched to it")
    need(cells == build_cells, f"{path} counts {cells} placed cells and the build {build_cells}, so it is of another layout")
    return report


def read_drops(path, report, rails):
    check = report.get("checks", {}).get("ir")
    need(check, f"{path} has no ir check")
    # An item reads "drop/VDD: 1.3500 % (at most 2), 9.5 mV at CELL (X, Y)".
    drops = {}
    for item in check.get("items", []):
        rail = item.get("name", "").removeprefix("drop/")
        if rail not in rails:
            continue
        text = item.get("text", "")
        percent = re.match(r"\s*([\d.]+) %", text)
        volts = re.search(r", ([\d.]+) mV", text)
        need(percent and volts, f"{path}: cannot read the drop of {rail} from {text!r}")
        drops[rail] = (float(percent.group(1)), float(volts.group(1)))
    need(set(drops) == set(rails), f"{path}: ir items give {sorted(drops)}, the abstract has {sorted(rails)}")
    return drops, check.get("status")


# ----------------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------------

def table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers, *rows]) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(headers), rule, *map(line, rows), rule])


# Hyphens and long words are kept whole, so that no literal is split.
def wrap(text, **indents):
    return textwrap.fill(text, 79, break_on_hyphens=False, break_long_words=False, **indents)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def family(port):
    return split_bit(port)[0].split("_")[0]


def bus_label(base, bits, width):
    if bits is None:
        return f"``{base}``"
    if len(bits) == width:
        return f"``{base}[{max(bits)}:{min(bits)}]``" if width > 1 else f"``{base}[{bits[0]}]``"
    ranges = []
    for bit in sorted(bits):
        if ranges and bit == ranges[-1][1] + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ", ".join(f"``{base}[{high}:{low}]``" if high != low else f"``{base}[{low}]``"
                     for low, high in ranges)


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------

class Figures:
    def __init__(self, options):
        self.options = options
        self.build = Path(options.build)
        self.views = self.build / "views"
        self.reports = self.build / "reports"
        self.missing = []
        self.cells = None
        self.report = None

    def signoff(self):
        if self.report is None:
            self.report = read_signoff(self.options.signoff_report, self.cells)
        return self.report

    # In a draft a missing input is named in place of its figures, in every
    # other run it stops the generator.
    def attempt(self, action):
        try:
            return action()
        except Missing as error:
            if not self.options.draft:
                raise
            self.missing.append(str(error))
            return None

    def source(self, path):
        return f"``{Path(path).relative_to(self.build)}``"


def section_performance(figures, numbering):
    options = figures.options
    latency = figures.attempt(lambda: read_latency(figures.reports / "latency.txt", options.latency_bench))
    flavours = figures.attempt(lambda: read_flavours(figures.reports / "slvt_share.txt"))
    if flavours:
        figures.cells = sum(row[1] for row in flavours["rows"])
    idle = figures.attempt(lambda: read_idle(options.idle_report or [figures.reports / "idle_power.txt"]))

    rows = []
    if latency:
        rows.append(("Engine latency, posterior read to write", f"{latency['engine_limit']} cycles",
                     f"{latency['engine']} cycles on each of {number(latency['engine_reads'])} reads"
                     if latency["engine_lowest"] == latency["engine"] else
                     f"{latency['engine_lowest']} to {latency['engine']} cycles", f"``latency``, {latency['verdict']}"))
        rows.append(("Demapper latency, cell read to write", f"at most {latency['demapper_limit']} cycles",
                     f"{latency['demapper']} cycles, worst of {latency['demapper_passes']} passes",
                     f"``latency``, {latency['verdict']}"))
    else:
        rows.append(("Engine and demapper latency", MISSING_TEXT, MISSING_TEXT, "``latency``"))
    if idle:
        worst = f"{idle['ratio']:.2f}%" + (f" at seed {idle['seed']}, the worst of {idle['seeds']}"
                                           if idle["seed"] else ", one seed")
        rows.append(("Idle standard-cell power", f"at most {idle['limit']:g}% of full load", worst,
                     f"``idle_power``, {idle['verdict']}"))
    else:
        rows.append(("Idle standard-cell power", MISSING_TEXT, MISSING_TEXT, "``idle_power``"))
    if flavours:
        rows.append(("SLVT share of standard cells", f"at most {flavours['limit']:g}%", f"{flavours['share']:.2f}%",
                     f"``slvt_share``, {flavours['verdict']}"))
    else:
        rows.append(("SLVT share of standard cells", MISSING_TEXT, MISSING_TEXT, "``slvt_share``"))

    parts = [heading(f"{numbering} Latency, idle power and threshold flavours", "-"),
             "The measured latencies, the idle power and the SLVT share are listed in the following table "
             "against the specification, with the project's own check that measured each. The latencies "
             "are measured at the SRAM wrapper ports in a simulation of the RTL over one converging stripe, "
             "and the idle power on the final netlist at the typical corner.",
             table(("Figure", "Specification", "Measured", "Check"), rows)]
    if flavours:
        parts.append("The standard cells of the final layout are listed by threshold flavour in the following "
                     "table, as a share of the cell count and of the cell area. Fill, tap cells and macros "
                     "are left out.")
        parts.append(table(("Flavour", "Cells", "Share of cells", "Area (um2)", "Share of area"),
                           [(name, number(cells), f"{share:.2f}%", f"{area:,.1f}", f"{area_share:.2f}%")
                            for name, cells, share, area, area_share in flavours["rows"]]))
    return parts


def section_pins(figures, numbering, macro):
    width, height = macro["width"], macro["height"]
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    buses = defaultdict(dict)
    sides = defaultdict(int)
    for name, pin in signal.items():
        base, bit = split_bit(name)
        layer = pin["shapes"][0][0]
        side, offset = pin_side(pin["shapes"][0], width, height)
        need(side, f"pin {name} does not reach the outline")
        sides[side] += 1
        buses[base][bit] = (pin["direction"], side, layer, offset)

    order = ("west", "north", "east", "south")
    rows = []
    for base, bits in sorted(buses.items(), key=lambda item: (min(order.index(entry[1]) for entry in item[1].values()),
                                                               min(entry[3] for entry in item[1].values()))):
        kinds = {entry[:3] for entry in bits.values()}
        need(len(kinds) == 1, f"bus {base} spans several directions, sides or layers")
        direction, side, layer = kinds.pop()
        offsets = [entry[3] for entry in bits.values()]
        label = f"``{base}``" if None in bits else bus_label(base, list(bits), len(bits))
        offset = f"{offsets[0]:.3f}" if len(offsets) == 1 else f"{min(offsets):.3f} to {max(offsets):.3f}"
        rows.append((label, direction, side, layer, offset))

    layers = sorted({pin["shapes"][0][0] for pin in signal.values()})
    summary = [
        ("Outline", f"{width:.3f} x {height:.3f} um, {width * height:,.0f} um2"),
        ("LEF class", macro.get("class", "")),
        ("Signal pins", f"{len(signal)} on {', '.join(layers)}, " +
         ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))),
    ]
    need(all(value for _, value in summary), "the abstract lacks a class")
    readback = figures.reports / "views.txt"
    check = verdict(readback, read(readback))
    return [heading(f"{numbering} Footprint and pins", "-"),
            f"The footprint is given by the abstract {figures.source(figures.views / (macro['name'] + '.lef'))}, "
            f"and is listed in the following table. The views check, which reads the abstract and the timing "
            f"models back against the netlist, gave {check}.",
            table(("Item", "Value"), summary),
            "The signal pins are listed in the following table by edge, from south to north. The offset is "
            "the distance in um from the south edge to the centre of the pin, and for a bus the range that "
            "its bits span. The bits of a bus are not in order and interleave with other ports, so the "
            "abstract gives the place of each bit.",
            table(("Port", "Direction", "Side", "Layer", "Offset (um)"), rows)]


def section_power(figures, numbering, macro):
    options = figures.options
    rails = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    need(rails, "the abstract has no supply pins")
    rows = []
    for name, pin in sorted(rails.items()):
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        strap_widths = sorted({round(shape[3] - shape[1], 3) for shape in pin["shapes"]})
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        rows.append((name, pin["use"].lower(), ", ".join(layers), len(pin["shapes"]),
                     ", ".join(f"{value:g}" for value in strap_widths),
                     ", ".join(f"{value:g}" for value in pitches) or "one strap",
                     f"{centres[0]:.3f} to {centres[-1]:.3f}"))
    spans = {(shape[2], shape[4]) for pin in rails.values() for shape in pin["shapes"]}
    need(len(spans) == 1, "the supply straps of the abstract differ in their span")
    bottom, top = spans.pop()
    parts = [heading(f"{numbering} Supply pins and static IR drop", "-"),
             f"The supply pins of the abstract are listed in the following table. Each strap runs from "
             f"y = {bottom:.3f} to {top:.3f} um, and its position is the x of its centre in um from the west edge.",
             table(("Pin", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "Straps at x (um)"), rows)]

    limits = tomllib.loads(read(options.limits))
    limit = limits.get("limits", {}).get("ir_drop_pct")
    need(limit, f"{options.limits} gives no ir_drop_pct")
    measured = figures.attempt(lambda: read_drops(options.signoff_report, figures.signoff(), set(rails)))
    if measured:
        drops, status = measured
        drop_rows = []
        for name, (percent, millivolts) in sorted(drops.items()):
            supply = millivolts / percent * 100 if percent else None
            need(supply, f"{options.signoff_report}: drop of {name} is zero, so the supply cannot be derived")
            spare = limit - percent
            drop_rows.append((name, f"{percent:.2f}%", f"{millivolts:.1f}", f"{limit:g}%",
                              f"{spare:.2f}%", f"{spare / 100 * supply:.1f}"))
        parts.append(f"The block's static drop per rail at the sign-off workload, fed over its supply pins, "
                     f"is listed in the following table against the limit of {limit:g}% that the block and "
                     "the parent's grid share. The parent's grid must keep its own drop to the pins within "
                     f"the rest. The sign-off ir check gave {str(status).upper()}.")
        parts.append(table(("Rail", "Block drop", "Block drop (mV)", "Limit", "Left to the parent",
                            "Left to the parent (mV)"), drop_rows))
    else:
        parts.append(f"The block's static drop per rail is {MISSING_TEXT}: {figures.missing[-1]}.")
    return parts


def section_clocks(figures, numbering):
    options = figures.options
    corners = (("SS", "ss", "slow"), ("FF", "ff", "fast"))
    tree = figures.attempt(lambda: read_clock_tree(figures.reports / "clock_tree.txt"))
    rows = []
    for clock in ("clk_core", "clk_apb"):
        for label, tag, corner in corners:
            model = clock_insertion(figures.views / f"{options.design}_{tag}.lib", options.design, clock,
                                    options.clock_transition)
            if tree:
                need((clock, corner) in tree[0], f"clock_tree report lacks {clock} at the {corner} corner")
                early, late, mean = tree[0][(clock, corner)]
                measured = (f"{mean:.1f}", f"{early:.1f} to {late:.1f}")
            else:
                measured = (MISSING_TEXT, MISSING_TEXT)
            rows.append((f"``{clock}``", label, f"{model['min']:.1f}", f"{model['max']:.1f}", *measured))
    return [heading(f"{numbering} Clock latency", "-"),
            "The clock latency that the parent balances its tree against is listed in the following table "
            "in ps, per clock and corner. The timing models give the earliest and latest clock tree path "
            f"of a rising edge at an input transition of {options.clock_transition:g} ps, with the block's "
            "derates and without a driving cell. The earliest path includes the SRAM clock pins, which lead "
            "the registers. The port budgets count from the mean arrival at the registers, which the "
            "clock_tree check measures on the routed layout with extracted parasitics. Its figures include "
            "the delay of the clock port's driving cell of the specification and carry no derates, so they "
            f"differ from the model's. The clock_tree check gave {tree[1] if tree else MISSING_TEXT}.",
            table(("Clock", "Corner", "Model, earliest", "Model, latest", "Register mean", "Register range"),
                  rows)]


def section_budgets(figures, numbering):
    modes = ("func", "shift")
    tables = {mode: read_sdc(figures.views / f"{figures.options.design}_{mode}.sdc") for mode in modes}
    ports = sorted(set().union(*(budgets for budgets, _ in tables.values())))
    groups = defaultdict(list)
    widths = defaultdict(int)
    kind_of = {}
    for port in ports:
        base, bit = split_bit(port)
        widths[base] += 1
        entries = []
        for mode in modes:
            entry = tables[mode][0].get(port)
            entries.append(None if entry is None else (entry["kind"], entry["clock"], entry.get("max"), entry.get("min")))
        kinds = {entry[:2] for entry in entries if entry}
        need(len(kinds) == 1, f"port {port} has its delay on different clocks in the modes")
        kind, clock = kinds.pop()
        kind_of[port] = kind
        key = (kind, clock, *[(entry[2], entry[3]) if entry else None for entry in entries])
        groups[key].append((base, bit))

    def budget(pair):
        if pair is None:
            return "none"
        high, low = pair
        need(high is not None and low is not None, "a port has only one of its min and max delays")
        return f"{high:g} / {low:g}"

    # A group that holds every port of an interface in one direction is named by the interface.
    families = defaultdict(set)
    for port in ports:
        families[(family(port), kind_of[port])].add(split_bit(port)[0])
    rows = []
    for key, members in sorted(groups.items(), key=lambda item: (min(base for base, _ in item[1]), item[0][0])):
        kind, clock, *pairs = key
        by_bus = defaultdict(list)
        for base, bit in members:
            by_bus[base].append(bit)
        whole = {base for base, bits in by_bus.items() if len(bits) == widths[base]}
        labels = []
        for name in sorted({family(base) for base in by_bus}):
            buses = families[(name, kind)]
            if len(buses) > 1 and buses <= whole:
                labels.append(f"``{name}_*`` {kind}s")
                continue
            labels += [bus_label(base, None if bits == [None] else bits, widths[base])
                       for base, bits in sorted(by_bus.items()) if family(base) == name]
        rows.append((", ".join(labels), kind, f"``{clock}``", *map(budget, pairs)))
    periods = tables["shift"][1]
    shift = sorted(set(periods.values()))
    return [heading(f"{numbering} Port budgets", "-"),
            "The port budgets of the mode constraints are listed in the following table as the maximum and "
            "minimum delay in ps outside the block, counted from the mean clock arrival at the block's "
            "registers. ``scan_en`` and ``scan_mode`` are held by case analysis in each mode, at 0 in func "
            "and at 1 in shift. The reset ports have no budget, and are bounded by one core period into "
            "their synchronisers instead.",
            table(("Ports", "Direction", "Clock", "func max / min", "shift max / min"), rows)], shift


def section_scan(figures, numbering, shift_periods):
    traced, check = read_scan(figures.reports / "scan_chains.txt", figures.reports / "scan_sim.txt")
    need(len(shift_periods) == 1, f"the shift mode clocks have different periods {shift_periods}")
    period_ns = shift_periods[0] / 1000
    rows = []
    for chain, (clock, flops, inverting) in sorted(traced.items()):
        rows.append((chain, f"``{clock}``", number(flops), "inverting" if inverting else "in phase",
                     f"{flops * period_ns / 1000:.2f}"))
    longest = max(flops for _, flops, _ in traced.values())
    return [heading(f"{numbering} Scan chains", "-"),
            f"The scan chains of the final netlist are listed in the following table. Loading a chain takes "
            f"as many shift cycles as it has flops, at {1000 / period_ns:g} MHz in shift mode. The chains "
            f"shift together, so a full load takes {number(longest)} cycles "
            f"({longest * period_ns / 1000:.2f} us). An inverting chain gives at "
            "``scan_out`` the complement of the bit shifted in. The chains were traced in the netlist and "
            f"shifted in simulation by the scan_sim check, which gave {check}.",
            table(("Chain", "Domain", "Flops and shift cycles", "Polarity", "Shift time (us)"), rows)]


def section_notes(figures, numbering):
    report = figures.attempt(figures.signoff)
    parts = [heading(f"{numbering} Notes of the sign-off run", "-")]
    if report is None:
        parts.append(f"The notes of the sign-off run are {MISSING_TEXT}: {figures.missing[-1]}.")
        return parts
    notes = [(name, note) for name, check in report.get("checks", {}).items() for note in check.get("notes", [])]
    need(report.get("verdict"), f"{figures.options.signoff_report} has no verdict")
    if not notes:
        parts.append(f"The sign-off run printed no notes. Its verdict was {report['verdict']}.")
    else:
        parts.append(f"The sign-off run, whose verdict was {report['verdict']}, printed the notes listed "
                     "in the following table on what its checks left out or estimated.")
        parts.append(table(("Check", "Note"), [(f"``{name}``", " ".join(note.split())) for name, note in notes]))
    return parts


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def git_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".",
                                  ":!doc/handoff_figures.rst"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise Missing(f"no commit given and git cannot tell it ({error})")
    return f"{commit} with uncommitted changes" if changed.strip() else commit


def main():
    parser = argparse.ArgumentParser(description="Write the integration figures of one build as reStructuredText.")
    parser.add_argument("--build", required=True, help="build folder with views/ and reports/")
    parser.add_argument("--design", default="qlc_ldpc")
    parser.add_argument("--run", required=True, help="name of the run that made the build")
    parser.add_argument("--commit", help="commit of the build, read from git when left out")
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run on the build")
    parser.add_argument("--idle-report", action="append", help="idle_power report, once for each (default: the build's)")
    parser.add_argument("--limits", default="signoff/qlc_ldpc.limits.toml")
    parser.add_argument("--latency-bench", default="tests/latency_tb.sv")
    parser.add_argument("--clock-transition", type=float, default=20.0, help="input transition in ps for the clock latency")
    parser.add_argument("--section", type=int, default=7, help="number of the section in the integration notes")
    parser.add_argument("--output", default="doc/handoff_figures.rst")
    parser.add_argument("--draft", action="store_true", help="name missing inputs in the text instead of stopping")
    options = parser.parse_args()

    try:
        figures = Figures(options)
        commit = options.commit or git_commit()
        macro = read_lef(figures.views / f"{options.design}.lef", options.design)
        section = options.section
        budgets, shift_periods = section_budgets(figures, f"{section}.5")
        parts = [
            *section_performance(figures, f"{section}.1"),
            *section_pins(figures, f"{section}.2", macro),
            *section_power(figures, f"{section}.3", macro),
            *section_clocks(figures, f"{section}.4"),
            *budgets,
            *section_scan(figures, f"{section}.6", shift_periods),
            *section_notes(figures, f"{section}.7"),
        ]
    except Missing as error:
        print(f"handoff_tables: {error}", file=sys.stderr)
        return 1

    missing = list(dict.fromkeys(figures.missing))
    maker = "scripts/handoff_tables.py --draft" if options.draft else "make handoff_tables"
    header = [
        f".. Generated by {maker} from build {options.build} (run {options.run}, commit {commit}). "
        "Do not edit by hand.",
        ".. " + "=" * 75,
        f".. {Path(options.output).name} : measured figures of one build for integration",
        ".. " + "=" * 75,
        "",
        heading(f"{section} Figures of the build", "="),
        "",
        wrap(f"The figures of this section were measured on the build of run ``{options.run}``, "
             f"commit ``{commit}``, by the sign-off run and the project's own checks, and read "
             "from the hand-off views of that build."),
    ]
    if missing:
        header += ["", "This is a draft, and the following inputs were missing from the build:", ""]
        header += [wrap(text, initial_indent="* ", subsequent_indent="  ") for text in missing]
    output = Path(options.output)
    temporary = output.with_suffix(".part")
    # Paragraphs are single lines until here, and tables and headings are not wrapped.
    parts = [part if "\n" in part else wrap(part) for part in parts]
    temporary.write_text("\n".join(header) + "\n\n" + "\n\n".join(parts) + "\n")
    temporary.replace(output)
    print(f"handoff_tables: wrote {output}" + (f", {len(missing)} inputs missing" if missing else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
