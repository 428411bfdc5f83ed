#!/usr/bin/env python3
# ============================================================================
# check_islands.py : spare-cell islands, their ties and reach
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

ISLAND_MIX = {
    "sdfh":  ("SDFHx1_ASAP7_75t_L", 2),
    "nand2": ("NAND2x1_ASAP7_75t_L", 3),
    "nor2":  ("NOR2x1_ASAP7_75t_L", 3),
    "inv":   ("INVx1_ASAP7_75t_L", 2),
    "and2":  ("AND2x2_ASAP7_75t_L", 2),
    "or2":   ("OR2x2_ASAP7_75t_L", 2),
    "ao22":  ("AO22x1_ASAP7_75t_L", 2),
    "xor2":  ("XOR2x1_ASAP7_75t_L", 1),
    "buf":   ("BUFx4_ASAP7_75t_L", 1),
}
ISLAND_TIE   = "TIELOx1_ASAP7_75t_L"
ISLAND_CELLS = 1 + sum(count for master, count in ISLAND_MIX.values())

# Units whose registers keep the closer reach, by instance prefix
UNITS = [
    ("apb_regs",       "u_regs."),
    ("decode_control", "u_control."),
    ("result_egress",  "u_egress."),
    ("bin_ingress",    "u_ingress."),
]

SPARE_NAME = re.compile(r"^(spare_r\d{3}_c\d{4})_(?:tie|([a-z0-9]+)_(\d+))$")
REGISTER   = re.compile(r"^(SDF|DFF)")
TIE_LOW    = re.compile(r"^TIELO")
TIE_NET    = re.compile(r"^spare_r\d{3}_c\d{4}_lo$")
INVERTER   = re.compile(r"^(INV|CKINV)")
CLOCK_PASS = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
ORIENTS    = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
COMPONENT_KEYS = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "HALO", "ROUTEHALO", "PROPERTY", "MASKSHIFT"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

def lef_files(design):
    result = subprocess.run(
        ["tclsh"],
        input=f"source flow/{design}/setup.tcl\nputs [join $cell_lefs \\n]\n",
        capture_output=True, text=True)
    if result.returncode != 0:
        raise Unreadable(f"LEF list from flow/{design}/setup.tcl: {result.stderr.strip()}")
    return result.stdout.split()


def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"missing LEF {path}")
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"class": None, "size": None, "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": None}
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in masters and masters[words[1]] is macro:
                        macro = None
    for name, macro in masters.items():
        if macro["size"] is None:
            raise Unreadable(f"LEF macro {name} has no SIZE")
    return masters


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def section(text, name):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    if not start:
        raise Unreadable(f"no {name} section")
    end = re.search(rf"^END {name}\b", text[start.end():], re.M)
    if not end:
        raise Unreadable(f"{name} section has no end")
    body = text[start.end():start.end() + end.start()]
    return int(start.group(1)), [item.strip() for item in body.split(";") if item.strip()]


def read_components(text, dbu):
    declared, items = section(text, "COMPONENTS")
    components = {}
    for item in items:
        words = item.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"component not read: {item[:80]}")
        name, master = words[1], words[2]
        place = None
        status = None
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise Unreadable(f"component {name} not read at '{' '.join(words[index:index + 4])}'")
            key = words[index + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                block = words[index + 2:index + 7]
                if len(block) < 5 or block[0] != "(" or block[3] != ")" or block[4] not in ORIENTS:
                    raise Unreadable(f"component {name} has a location not read")
                place = (int(block[1]) / dbu, int(block[2]) / dbu, block[4])
                status = key
                index += 7
            elif key == "UNPLACED":
                status = key
                index += 2
            elif key in COMPONENT_KEYS:
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise Unreadable(f"component {name} has '+ {key}', which is not read")
        components[name] = {"master": master, "place": place, "status": status}
    if len(components) != declared:
        raise Unreadable(f"COMPONENTS declares {declared}, {len(components)} read")
    return components


def read_nets(text, name):
    declared, items = section(text, name)
    nets = {}
    for item in items:
        head = item.split(" + ", 1)[0].split("\n+", 1)[0]
        if not head.startswith("-"):
            raise Unreadable(f"{name} item not read: {item[:80]}")
        pins = CONNECTION.findall(head)
        rest = CONNECTION.sub(" ", head).split()
        if len(rest) != 2:
            raise Unreadable(f"{name} item not read: {head[:80]}")
        nets[rest[1]] = pins
    if len(nets) != declared:
        raise Unreadable(f"{name} declares {declared}, {len(nets)} read")
    return nets


def cell_box(component, masters):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def box_distance(px, py, box):
    x0, y0, x1, y1 = box
    return max(x0 - px, 0.0, px - x1) + max(y0 - py, 0.0, py - y1)


# ----------------------------------------------------------------------------
# Change report
# ----------------------------------------------------------------------------

# The spare cells that a metal change uses are those that its report names on
# a net after the change, the islands' tie nets aside.
def read_change(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    used = set()
    net = None
    touched = 0
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if line.startswith("  ") and not line.startswith("    ") and len(words) == 1:
                net = words[0]
            elif words[:1] == ["after"] and net is not None:
                touched += 1
                if TIE_NET.match(net):
                    continue
                for pin in words[1:]:
                    instance = pin.rsplit("/", 1)[0]
                    if SPARE_NAME.match(instance):
                        used.add(instance)
    if not touched:
        raise Unreadable(f"{path} lists no touched net")
    if not used:
        raise Unreadable(f"{path} connects no spare cell")
    return used


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = []

    def info(self, text):
        print(f"info {text}")

    def item(self, name, problems, summary):
        if problems:
            self.failed.append(name)
            for problem in problems[:8]:
                print(f"FAIL {name}: {problem}")
            if len(problems) > 8:
                print(f"FAIL {name}: {len(problems) - 8} more, {len(problems)} in all")
        else:
            print(f"ok   {name}: {summary}")


def main():
    parser = argparse.ArgumentParser(description="Spare-cell island check")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--islands", required=True, help="floorplan listing of the islands")
    parser.add_argument("--chains", required=True, help="scan stitch listing")
    parser.add_argument("--design", default="qlc_ldpc")
    parser.add_argument("--lef", action="append", help="cell LEF, else the flow's own list")
    parser.add_argument("--clock-port", default="clk_core")
    parser.add_argument("--stage", choices=["placed", "final"], required=True)
    parser.add_argument("--reach", type=float, required=True, help="um, every register")
    parser.add_argument("--unit-reach", type=float, required=True, help="um, registers of the units")
    parser.add_argument("--change-report", help="report of a metal change, whose spares are used")
    parser.add_argument("--change-clock", nargs="+", default=["clk_core", "clk_apb"],
                        help="clock ports of the used spare flops")
    options = parser.parse_args()

    print(f"check_islands: {options.def_file} ({options.stage}), islands {options.islands}, "
          f"chains {options.chains}"
          f"{', change ' + options.change_report if options.change_report else ''}")
    try:
        return run(options)
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        print("FAIL")
        return 1


def run(options):
    report = Report()
    for path in (options.def_file, options.islands, options.chains):
        if not os.path.isfile(path):
            raise Unreadable(f"missing {path}")

    masters = read_lef(options.lef or lef_files(options.design))
    with open(options.def_file) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable("no UNITS DISTANCE MICRONS line")
    dbu = int(units.group(1))
    components = read_components(text, dbu)
    nets = read_nets(text, "NETS")
    special = read_nets(text, "SPECIALNETS")
    del text

    unknown = sorted({c["master"] for c in components.values()} - set(masters))
    if unknown:
        raise Unreadable(f"masters without a LEF macro: {' '.join(unknown[:5])}")

    # Pin to net and net to drivers
    net_of = {}
    for net, pins in list(nets.items()) + list(special.items()):
        for instance, pin in pins:
            if instance in ("PIN", "*"):
                continue
            if instance not in components:
                raise Unreadable(f"net {net} names {instance}, which is not a component")
            net_of[(instance, pin)] = net

    def drivers(net):
        found = []
        for instance, pin in nets.get(net, special.get(net, [])):
            if instance == "PIN":
                found.append(("PIN", pin))
            elif masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction") in ("OUTPUT", "INOUT"):
                found.append((instance, pin))
        return found

    report.info(f"{len(components)} components, {len(nets)} nets, {dbu} units a micron")

    # ------------------------------------------------------------------------
    # 1. Islands and their mix
    # ------------------------------------------------------------------------

    islands = defaultdict(list)
    problems = []
    if not any(name.startswith("spare_") for name in components):
        problems.append("no island in the layout")
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            problems.append(f"{name} is a spare cell outside every island")
            continue
        islands[match.group(1)].append(name)

    boxes = {}
    for prefix, cells in sorted(islands.items()):
        kinds = Counter()
        for name in cells:
            component = components[name]
            match = SPARE_NAME.match(name)
            kind = match.group(2) or "tie"
            master = ISLAND_TIE if kind == "tie" else ISLAND_MIX.get(kind, (None,))[0]
            if component["master"] != master:
                problems.append(f"{name} is {component['master']}, not {master}")
            elif kind != "tie" and int(match.group(3)) >= ISLAND_MIX[kind][1]:
                problems.append(f"{name} is beyond the {ISLAND_MIX[kind][1]} cells of its kind")
            kinds[kind] += 1
        expected = Counter({kind: count for kind, (master, count) in ISLAND_MIX.items()}, tie=1)
        if kinds != expected:
            missing = expected - kinds
            extra = kinds - expected
            problems.append(f"island {prefix} has {len(cells)} cells, missing {dict(missing) or 'none'}, "
                            f"extra {dict(extra) or 'none'}")
        unplaced = [name for name in cells if components[name]["place"] is None]
        if unplaced:
            problems.append(f"island {prefix}: {unplaced[0]} is not placed")
            continue
        rows = {components[name]["place"][1] for name in cells}
        if len(rows) != 1:
            problems.append(f"island {prefix} spans {len(rows)} rows")
        cell_boxes = [cell_box(components[name], masters) for name in cells]
        box = (min(b[0] for b in cell_boxes), min(b[1] for b in cell_boxes),
               max(b[2] for b in cell_boxes), max(b[3] for b in cell_boxes))
        width = sum(b[2] - b[0] for b in cell_boxes)
        if abs((box[2] - box[0]) - width) > 0.5 / dbu:
            problems.append(f"island {prefix} is not one abutted run ({box[2] - box[0]:.3f} um for "
                            f"{width:.3f} um of cells)")
        boxes[prefix] = box

    listed = {}
    with open(options.islands) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 7:
                raise Unreadable(f"{options.islands} line {number} not read: {line.strip()}")
            listed[words[0]] = tuple(float(v) for v in words[1:5])
    for prefix in sorted(set(listed) - set(islands)):
        problems.append(f"island {prefix} is listed but not in the layout")
    for prefix in sorted(set(islands) - set(listed)):
        problems.append(f"island {prefix} is in the layout but not listed")
    for prefix in sorted(set(listed) & set(boxes)):
        if any(abs(a - b) > 1.5 / dbu for a, b in zip(listed[prefix], boxes[prefix])):
            problems.append(f"island {prefix} lies at {boxes[prefix]}, listed at {listed[prefix]}")
    spare_cells = sum(len(cells) for cells in islands.values())
    report.item("islands", problems,
                f"{len(islands)} islands of {ISLAND_CELLS} cells ({spare_cells} cells), "
                f"equal to the {len(listed)} of the floorplan listing")

    # ------------------------------------------------------------------------
    # 2. Tied inputs
    # ------------------------------------------------------------------------

    # On a change's layout the cells that its report names are used: their
    # inputs are driven, their outputs loaded and their flops on the chains.
    # Every other spare stays idle.
    spares = [name for cells in islands.values() for name in cells]
    flops = sorted(name for name in spares if REGISTER.match(components[name]["master"]))
    used = read_change(options.change_report) if options.change_report else set()
    if options.change_report:
        problems = [f"{name} is named in the change report but is no spare cell of the layout"
                    for name in sorted(used - set(spares))]
        used_flops = sorted(used & set(flops))
        report.item("used", problems,
                    f"{len(used)} spare cells used by the change, {len(used_flops)} of them flops "
                    f"({', '.join(used_flops) or 'none'})")

    problems = []
    tied = 0
    driven = 0
    tie_nets = set()
    for name in spares:
        master = masters[components[name]["master"]]
        for pin, data in master["pins"].items():
            if data["direction"] != "INPUT" or data["use"] in ("POWER", "GROUND"):
                continue
            if name in flops and pin == "CLK":
                continue
            net = net_of.get((name, pin))
            if net is None:
                problems.append(f"{name}/{pin} is unconnected")
                continue
            sources = drivers(net)
            if name in used:
                if len(sources) != 1:
                    problems.append(f"{name}/{pin} is on {net}, which has {len(sources)} drivers")
                else:
                    driven += 1
                continue
            if len(sources) != 1 or sources[0][0] == "PIN" or \
                    not TIE_LOW.match(components[sources[0][0]]["master"]):
                text = ", ".join(f"{i}/{p}" for i, p in sources) or "nothing"
                problems.append(f"{name}/{pin} is on {net}, driven by {text}")
                continue
            tied += 1
            tie_nets.add(net)
    if tied == 0:
        problems.append("no spare input")
    summary = f"{tied} spare inputs on {len(tie_nets)} nets driven by a tie-low cell alone"
    if options.change_report:
        summary = f"{tied} idle spare inputs on {len(tie_nets)} nets driven by a tie-low cell alone, " \
                  f"{driven} inputs of used spares each on a net with one driver"
    report.item("ties", problems, summary)

    # ------------------------------------------------------------------------
    # 3. Flop clocks
    # ------------------------------------------------------------------------

    # An idle flop hangs on the core clock, and a change may move a used one
    # to a leaf of either clock.
    def port_net(net, ports):
        return any(("PIN", port) in nets.get(net, []) for port in ports)

    def trace(net, ports):
        for depth in range(64):
            if port_net(net, ports):
                return None
            sources = drivers(net)
            if len(sources) != 1 or sources[0][0] == "PIN":
                return f"{net} has drivers {sources}"
            instance, pin = sources[0]
            master = components[instance]["master"]
            if CLOCK_GATE.match(master):
                inputs = ["CLK"]
            elif CLOCK_PASS.match(master):
                inputs = [p for p, d in masters[master]["pins"].items()
                          if d["direction"] == "INPUT" and d["use"] not in ("POWER", "GROUND")]
            else:
                return f"{net} is driven by {instance} ({master}), not a clock buffer, inverter or gate"
            if len(inputs) != 1 or (instance, inputs[0]) not in net_of:
                return f"{instance} ({master}) has no single connected clock input"
            net = net_of[(instance, inputs[0])]
        return "no clock port within 64 stages"

    problems = []
    leaves = Counter()
    used_leaves = Counter()
    for name in flops:
        ports = options.change_clock if name in used else [options.clock_port]
        net = net_of.get((name, "CLK"))
        if net is None:
            problems.append(f"{name}/CLK is unconnected")
            continue
        if options.stage == "placed":
            if not port_net(net, ports):
                problems.append(f"{name}/CLK is on {net}, not the {' or '.join(ports)} port net")
                continue
        elif not port_net(net, ports):
            sources = drivers(net)
            if len(sources) != 1 or sources[0][0] == "PIN" or \
                    not CLOCK_PASS.match(components[sources[0][0]]["master"]):
                problems.append(f"{name}/CLK is on {net}, not driven by a clock buffer or inverter")
                continue
            fault = trace(net, ports)
            if fault:
                problems.append(f"{name}/CLK on {net}: {fault}")
                continue
        (used_leaves if name in used else leaves)[net] += 1
    if not flops:
        problems.append("no spare flop")
    summary = f"{sum(leaves.values())} flops from {options.clock_port} on {len(leaves)} distinct " \
              f"{'leaf ' if options.stage == 'final' else ''}net{'s' if len(leaves) != 1 else ''}, at most " \
              f"{max(leaves.values(), default=0)} on one"
    if options.change_report:
        summary = f"idle {summary}; {sum(used_leaves.values())} used flops from " \
                  f"{' or '.join(options.change_clock)} on {', '.join(sorted(used_leaves)) or 'no net'}"
    report.item("clocks", problems, summary)

    # ------------------------------------------------------------------------
    # 4. Open outputs
    # ------------------------------------------------------------------------

    problems = []
    outputs = 0
    loaded = 0
    for name in spares:
        if name.endswith("_tie"):
            continue
        for pin, data in masters[components[name]["master"]]["pins"].items():
            if data["direction"] not in ("OUTPUT", "INOUT") or data["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            others = [f"{i}/{p}" if i != "PIN" else f"port {p}"
                      for i, p in nets.get(net, special.get(net, [])) if (i, p) != (name, pin)] if net else []
            if name in used:
                if others:
                    loaded += 1
                else:
                    problems.append(f"{name}/{pin} is used but drives nothing")
                continue
            outputs += 1
            if others:
                problems.append(f"{name}/{pin} drives {net} with {len(others)} loads ({others[0]})")
    if outputs == 0:
        problems.append("no spare output")
    summary = f"{outputs} spare outputs open"
    if options.change_report:
        summary = f"{outputs} idle spare outputs open, {loaded} outputs of used spares loaded"
    report.item("outputs", problems, summary)

    # ------------------------------------------------------------------------
    # 5. Scan chains
    # ------------------------------------------------------------------------

    # The source of a net back through buffers and inverters, with the number
    # of inversions on the way.
    def source_of(net):
        inversions = 0
        for depth in range(64):
            if net is None:
                return None, inversions, "an unconnected pin"
            sources = drivers(net)
            if len(sources) != 1:
                return None, inversions, f"{net}, which has {len(sources)} drivers"
            instance, pin = sources[0]
            if instance == "PIN" or not CLOCK_PASS.match(components[instance]["master"]):
                return sources[0], inversions, None
            master = components[instance]["master"]
            inputs = [p for p, d in masters[master]["pins"].items()
                      if d["direction"] == "INPUT" and d["use"] not in ("POWER", "GROUND")]
            if len(inputs) != 1:
                return None, inversions, f"{instance} ({master}), which has {len(inputs)} inputs"
            inversions += bool(INVERTER.match(master))
            net = net_of.get((instance, inputs[0]))
        return None, inversions, "no source within 64 stages"

    # The pins and ports that a net reaches through buffers and inverters
    def loads_of(net, depth=0):
        found = []
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                found.append((instance, pin))
                continue
            master = components[instance]["master"]
            if masters[master]["pins"].get(pin, {}).get("direction") != "INPUT":
                continue
            if CLOCK_PASS.match(master) and depth < 16:
                for out, data in masters[master]["pins"].items():
                    if data["direction"] == "OUTPUT" and (instance, out) in net_of:
                        found += loads_of(net_of[(instance, out)], depth + 1)
            else:
                found.append((instance, pin))
        return found

    def pin_text(item):
        return "nothing" if item is None else f"port {item[1]}" if item[0] == "PIN" else f"{item[0]}/{item[1]}"

    problems = []
    stitched = 0
    chains = defaultdict(list)
    spare_set = set(spares)
    with open(options.chains) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or line.startswith("#"):
                continue
            if len(words) != 2 or not words[0].isdigit():
                raise Unreadable(f"{options.chains} line {number} not read: {line.strip()}")
            stitched += 1
            chains[words[0]].append(words[1])
            name = words[1].replace("\\", "")
            if (name in spare_set or words[1] in spare_set) and name not in used:
                problems.append(f"{words[1]} is in chain {words[0]}")
    if stitched == 0:
        raise Unreadable(f"{options.chains} lists no chain")
    if not flops:
        problems.append("no spare flop")
    place = {name: (chain, index) for chain, names in chains.items() for index, name in enumerate(names)}
    spliced = []
    for name in flops:
        if name not in used:
            net = net_of.get((name, "SI"))
            if net is None or net not in tie_nets:
                problems.append(f"{name}/SI is not tied low")
            net = net_of.get((name, "QN"))
            if net is not None and len(nets.get(net, [])) > 1:
                problems.append(f"{name}/QN is on {net}, which has other pins")
            continue

        # A used flop stands in its chain between the listed neighbours, and
        # its enable comes from scan_en without an inversion.
        if name not in place:
            problems.append(f"{name} is used but in no chain of {options.chains}")
            continue
        chain, index = place[name]
        names = chains[chain]
        before = (names[index - 1], "QN") if index else ("PIN", f"scan_in[{chain}]")
        after = (names[index + 1], "SI") if index + 1 < len(names) else ("PIN", f"scan_out[{chain}]")
        source, inversions, fault = source_of(net_of.get((name, "SI")))
        if source != before:
            problems.append(f"{name}/SI is fed from {pin_text(source) if source else fault}, "
                            f"not from {pin_text(before)} as chain {chain} lists")
        if after not in loads_of(net_of.get((name, "QN"))):
            problems.append(f"{name}/QN does not reach {pin_text(after)}, its successor in chain {chain}")
        source, inversions, fault = source_of(net_of.get((name, "SE")))
        if source != ("PIN", "scan_en") or inversions % 2:
            problems.append(f"{name}/SE is fed from {pin_text(source) if source else fault}"
                            f"{', inverted' if inversions % 2 else ''}, not from port scan_en")
        spliced.append(f"{name} in chain {chain}")
    summary = f"no spare among the {stitched} cells of the {len(chains)} chains, " \
              f"{len(flops)} spare flops with SI tied and QN open"
    if options.change_report:
        summary = f"{len(spliced)} used spare flops in their chains between the listed neighbours " \
                  f"({', '.join(spliced) or 'none'}), no idle spare among the {stitched} cells of the " \
                  f"{len(chains)} chains, {len(set(flops) - used)} idle spare flops with SI tied and QN open"
    report.item("scan", problems, summary)

    # ------------------------------------------------------------------------
    # 6. Reach of the registers
    # ------------------------------------------------------------------------

    problems = []
    island_boxes = sorted(boxes.items())
    registers = 0
    worst = {unit: None for unit, prefix in UNITS}
    worst["all"] = None
    counts = Counter()
    over = Counter()
    far = []
    for name, component in components.items():
        master = component["master"]
        if name in spare_set or not REGISTER.match(master) or masters[master]["class"] == "BLOCK":
            continue
        if component["place"] is None:
            problems.append(f"register {name} is not placed")
            continue
        registers += 1
        x0, y0, x1, y1 = cell_box(component, masters)
        px, py = (x0 + x1) / 2, (y0 + y1) / 2
        distance, island = min((box_distance(px, py, box), prefix) for prefix, box in island_boxes) \
            if island_boxes else (float("inf"), "none")
        keys = ["all"] + [unit for unit, prefix in UNITS if name.startswith(prefix)]
        for key in keys:
            counts[key] += 1
            if worst[key] is None or distance > worst[key][0]:
                worst[key] = (distance, name, island)
        if distance > options.reach:
            over["all"] += 1
            far.append((distance, f"register {name} is {distance:.2f} um from {island}, "
                                  f"over {options.reach:g} um"))
        for key in keys[1:]:
            if distance > options.unit_reach:
                over[key] += 1
                far.append((distance, f"register {name} ({key}) is {distance:.2f} um from {island}, "
                                      f"over {options.unit_reach:g} um"))
    # Farthest first, so that the report shows the worst
    problems += [text for distance, text in sorted(far, key=lambda entry: -entry[0])]
    for key, bound in [(unit, options.unit_reach) for unit, prefix in UNITS] + [("all", options.reach)]:
        if counts[key] == 0:
            problems.append(f"no register in {key}")
            continue
        distance, name, island = worst[key]
        report.info(f"reach {key:<14} {counts[key]:>6} registers, largest {distance:6.2f} um "
                    f"({name} to {island}), {over[key]} over {bound:g} um")
    report.item("reach", problems,
                f"{registers} registers within {options.reach:g} um of an island, those of "
                f"{', '.join(unit for unit, prefix in UNITS)} within {options.unit_reach:g} um")

    print("FAIL" if report.failed else "PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
