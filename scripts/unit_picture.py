# ============================================================================
# unit_picture.py : final layout with cells coloured by unit
# ============================================================================

import collections
import os
import re
import subprocess
import sys

import pya

design = os.environ["DESIGN"]
layout_file = os.environ["PICTURE_DEF"]
picture_file = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1200"))


def fail(message):
    print(f"unit_picture: FAIL {message}")
    sys.stdout.flush()
    sys.exit(1)


if not os.path.isfile(layout_file):
    fail(f"no layout {layout_file}")

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Legend order and colours. Each engine keeps one colour family, light for its
# lanes and dark for its rotator.
units = {
    "ingress":          0x16a2b8,
    "table shadow":     0xb59ad8,
    "APB registers":    0x6b3fa0,
    "demapper":         0x3c9a3c,
    "control":          0xe3bd00,
    "engine 0":         0x3f6fc4,
    "engine 0 rotator": 0x14275e,
    "engine 0 lanes":   0x98bff0,
    "engine 1":         0xd7602a,
    "engine 1 rotator": 0x7e2608,
    "engine 1 lanes":   0xf6b98a,
    "egress":           0xd2337c,
    "top level":        0x8d6e63,
    "spare cells":      0x00d6a0,
    "clock tree":       0x3a3a3a,
    "other":            0x9a9a9a,
    "fill and taps":    0xe6e6e6,
}

# Top-level instance prefixes, in the order they are tried.
prefixes = [
    (r"g_engine\[(\d)\]\.u_engine\.g_lane\[", "engine {} lanes"),
    (r"g_engine\[(\d)\]\.u_engine\.(u_rotator|g_rotate_one)\.", "engine {} rotator"),
    (r"g_engine\[(\d)\]\.", "engine {}"),
    (r"u_ingress\.", "ingress"),
    (r"u_shadow\.", "table shadow"),
    (r"u_regs\.", "APB registers"),
    (r"u_demapper\.", "demapper"),
    (r"u_control\.", "control"),
    (r"u_egress\.", "egress"),
    (r"(u_post|u_bins|u_edge)\[\d\]\.|u_llr_main\.|u_llr_tail\.", "top level"),
    (r"u_core_reset\.|u_apb_reset\.|u_gate_\w+\.", "top level"),
    (r"spare_", "spare cells"),
]
prefixes = [(re.compile(pattern), unit) for pattern, unit in prefixes]


def unit_by_name(name):
    for pattern, unit in prefixes:
        match = pattern.match(name)
        if match:
            return unit.format(match.group(1)) if "{}" in unit else unit
    return None


# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The LEF list is taken from the flow's own settings, which are plain Tcl.
lefs = subprocess.run(
    ["tclsh"],
    input=f"source flow/{design}/setup.tcl\nputs [join [concat $tech_lef $cell_lefs] \\n]\n",
    capture_output=True, text=True, check=True).stdout.split()

outputs = collections.defaultdict(set)
blocks = set()
for lef in lefs:
    master = pin = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[:3] == ["CLASS", "BLOCK", ";"] and master:
                blocks.add(master)
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT" and master:
                outputs[master].add(pin)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

with open(layout_file) as stream:
    text = stream.read()


def section(name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}", start.end()) if start else -1
    if end < 0:
        fail(f"no {name} section in {layout_file}")
    return text[start.end():end]


masters = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)", section("COMPONENTS"), re.M):
    masters[match.group(1).replace("\\", "")] = match.group(2)

# Clock and scan pins are left out of the data graph, because the clock tree
# and the scan chains cross every unit.
clock_pins = {"CLK", "clk"}
scan_pins = {"SE", "SI"}
driver = {}
sinks = collections.defaultdict(list)
clock_nets = set()
inputs_of = collections.defaultdict(list)
outputs_of = collections.defaultdict(list)
for statement in section("NETS").split(";"):
    head = statement.split(" + ", 1)[0]
    name = re.search(r"- (\S+)", head)
    if not name:
        continue
    net = name.group(1)
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
        if inst == "PIN":
            continue
        inst = inst.replace("\\", "")
        pin = pin.replace("\\", "")
        master = masters.get(inst)
        if master is None:
            fail(f"net {net} names an unknown instance {inst}")
        if pin in outputs[master]:
            driver[net] = inst
            outputs_of[inst].append(net)
        elif pin in clock_pins:
            clock_nets.add(net)
        elif pin not in scan_pins:
            sinks[net].append(inst)
            inputs_of[inst].append(net)

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

physical = re.compile(r"(FILLER|DECAP|TAPCELL)")
clock_masters = re.compile(r"(BUF|INV|HB|ICG)")
anonymous = re.compile(r"_\d+_$")

unit_of = {}
for inst, master in masters.items():
    if physical.match(master):
        unit_of[inst] = "fill and taps"

# The clock tree is traced back from the clock pins through buffers,
# inverters and gates. Dummy loads hang on its nets with open outputs.
pending = list(clock_nets)
while pending:
    net = pending.pop()
    cell = driver.get(net)
    if cell and cell not in unit_of and clock_masters.match(masters[cell]):
        unit_of[cell] = "clock tree"
        for upstream in inputs_of[cell]:
            if upstream not in clock_nets:
                clock_nets.add(upstream)
                pending.append(upstream)
for net in clock_nets:
    for cell in sinks[net]:
        if cell not in unit_of and not any(sinks[out] for out in outputs_of[cell]):
            unit_of[cell] = "clock tree"

unmatched = collections.Counter()
named = collections.Counter()
for inst, master in masters.items():
    if inst in unit_of:
        continue
    unit = unit_by_name(inst)
    if unit:
        unit_of[inst] = unit
        if master not in blocks:
            named[unit] += 1
    elif "." in inst:
        unmatched[inst.split(".")[0]] += 1
if not named:
    fail(f"no cell of {layout_file} matches a unit prefix")

# ----------------------------------------------------------------------------
# Units of unnamed cells
# ----------------------------------------------------------------------------

# Synthesis flattened the netlist and named only the registers, so a
# combinational cell takes the unit that most of its loads belong to, nearest
# loads first. Cells that load nothing attributed take the unit of their
# drivers. Repair buffers pass a unit on but are drawn as other.
order = {unit: index for index, unit in enumerate(units)}
free = {inst for inst in masters if inst not in unit_of and "." not in inst}
inferred = {}


def loads(cell):
    return [load for net in outputs_of[cell] for load in sinks[net]]


def sources(cell):
    return [driver[net] for net in inputs_of[cell] if driver.get(net)]


def vote(neighbours):
    votes = collections.Counter()
    for other in neighbours:
        unit = unit_of.get(other) or inferred.get(other)
        if unit and unit not in ("clock tree", "fill and taps"):
            votes[unit] += 1
    if votes:
        return max(votes, key=lambda unit: (votes[unit], -order[unit]))
    return None


def spread(frontier, step, voters):
    while frontier:
        candidates = {other for cell in frontier for other in step(cell)}
        chosen = {}
        for cell in sorted(candidates):
            if cell in free and cell not in inferred:
                unit = vote(voters(cell))
                if unit:
                    chosen[cell] = unit
        inferred.update(chosen)
        frontier = list(chosen)


seeds = sorted(unit_of)
spread(seeds, sources, loads)
spread(seeds + sorted(inferred), loads, sources)

repair = collections.Counter()
unattributed = 0
by_connection = collections.Counter()
for inst in sorted(free):
    if anonymous.match(inst) and inst in inferred:
        unit_of[inst] = inferred[inst]
        by_connection[inferred[inst]] += 1
    else:
        unit_of[inst] = "other"
        if anonymous.match(inst):
            unattributed += 1
        else:
            repair[re.sub(r"\d+$", "", inst)] += 1
for inst in masters:
    unit_of.setdefault(inst, "other")

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_obstructions = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_blockages = False
config.instance_property_name = "name"

source = pya.Layout()
source.read(layout_file, options)
top = source.top_cell()
pin_layer = source.find_layer(pya.LayerInfo("M4.PIN"))
if pin_layer is None:
    fail(f"no M4 pins in {layout_file}")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
um = round(1.0 / source.dbu)
styles = {}
layers = {}


def style(name, fill, frame=None, solid=True):
    layers[name] = picture.layer(pya.LayerInfo(len(layers) + 1, 0, name))
    styles[name] = (fill, fill if frame is None else frame, solid)


for unit, colour in units.items():
    style(unit, colour)
style("macros", 0xf7f5ee, 0x202020)
style("macro pins", 0xb02020)
style("die", 0xffffff, 0x000000, solid=False)
# The viewer marks the origin of every text with a dot in the layer colour.
# The text layer is therefore white, and the glyphs take the text colour.
style("text", 0xffffff)


def label(string, x, y, height, rotate=False, centre=False):
    text = pya.DText(string, pya.DTrans(pya.DTrans.R90 if rotate else pya.DTrans.R0, x, y))
    text.size = height
    text.halign = pya.HAlign.HAlignCenter if centre else pya.HAlign.HAlignLeft
    text.valign = pya.VAlign.VAlignCenter
    canvas.shapes(layers["text"]).insert(text)


cells = collections.Counter()
macros = []
row_height = round(0.27 * um)
longest_pin = round(2.0 * um)
for inst in top.each_inst():
    if inst.cell.name.startswith("VIA_"):
        continue
    name = inst.property("name")
    if name is None:
        fail("the layout reader gave no instance names")
    name = name.replace("\\", "")
    box = inst.bbox()
    if box.height() > 4 * row_height:
        canvas.shapes(layers["macros"]).insert(box)
        pins = pya.Box()
        for shape in inst.cell.shapes(pin_layer).each():
            pin = shape.bbox().transformed(inst.trans)
            if max(pin.width(), pin.height()) < longest_pin:
                pins += pin
                canvas.shapes(layers["macro pins"]).insert(pin.enlarged(round(0.3 * um), 0))
        macros.append((name, box, pins.to_dtype(picture.dbu) if not pins.empty() else None))
        continue
    unit = unit_of.get(name)
    if unit is None:
        fail(f"instance {name} of the layout is not in the netlist")
    cells[unit] += 1
    canvas.shapes(layers[unit]).insert(box)

die = top.bbox()
canvas.shapes(layers["die"]).insert(die)

# Macro names, clear of the pin edge
text_height = 3.6
for name, box, pins in macros:
    short = re.sub(r"\.u_sram\.u_macro$|\.u_macro$", "", name)
    clear = box.to_dtype(picture.dbu)
    if pins and pins.center().x > clear.center().x:
        clear.right -= 4.0
    elif pins:
        clear.left += 4.0
    fits = 0.8 * text_height * len(short) < clear.width() - 2.0
    label(short, clear.center().x, clear.center().y, text_height, rotate=not fits, centre=True)

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------

# Each group gets its own lane outside the die edge, because the groups are
# interleaved along the edge. Ticks are widened so neighbours merge to a bar.
pin_groups = [
    ("bins",           r"bin_",       "ingress"),
    ("APB",            r"apb_",       "APB registers"),
    ("clocks, resets", r"clk_|rst_",  "clock tree"),
    ("scan",           r"scan_",      "other"),
    ("results",        r"res_",       "egress"),
    ("irq",            r"irq",        "APB registers"),
]
lane_width = 3.0
lane_pitch = 5.0
die_left, die_right = die.left / um, die.right / um
ports = {}
for statement in section("PINS").split(";"):
    match = re.search(r"- (\S+) \+ NET .*PLACED \( (-?\d+) (-?\d+) \)", statement, re.S)
    if match and "+ SPECIAL" not in statement:
        ports[match.group(1)] = (int(match.group(2)) * source.dbu, int(match.group(3)) * source.dbu)

lanes = {"west": 0, "east": 0}
grouped = 0
for title, pattern, unit in pin_groups:
    spans = collections.defaultdict(list)
    for port, place in ports.items():
        if not re.match(pattern, port):
            continue
        side = "west" if place[0] < (die_left + die_right) / 2 else "east"
        spans[side].append(place[1])
        grouped += 1
    for side, heights in spans.items():
        lane = lanes[side]
        lanes[side] += 1
        offset = 2.0 + lane * lane_pitch
        if side == "west":
            left = die_left - offset - lane_width
        else:
            left = die_right + offset
        for height in heights:
            tick = pya.DBox(left, height - 0.25, left + lane_width, height + 0.25)
            canvas.shapes(layers[unit]).insert(tick.to_itype(picture.dbu))
        label(title, left + lane_width / 2, max(heights) + 2.0, 3.2, rotate=True)
if grouped != len(ports):
    fail(f"{len(ports) - grouped} ports are in no pin group")

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

placed = sum(count for unit, count in cells.items() if unit != "fill and taps")
columns = 4
entry_width = (die.width() / um + 20.0) / columns
entry_height = 7.0
legend_top = die.bottom / um - 8.0
for index, unit in enumerate(units):
    column, row = index % columns, index // columns
    x = die_left - 10.0 + column * entry_width
    y = legend_top - row * entry_height
    swatch = pya.DBox(x, y - 2.2, x + 6.0, y + 2.2)
    canvas.shapes(layers[unit]).insert(swatch.to_itype(picture.dbu))
    if unit == "fill and taps":
        share = f"{cells[unit]:,} cells"
    else:
        share = f"{100.0 * cells[unit] / placed:.1f}%"
    label(f"{unit}  {share}", x + 8.0, y, 3.4)
rows = (len(units) + columns - 1) // columns
caption_y = legend_top - rows * entry_height - 1.0
label(f"{design} {os.path.basename(layout_file)}: shares of {placed:,} cells, fill and taps not counted. "
      "Cells that synthesis left unnamed take the unit of their loads.",
      die_left - 10.0, caption_y, 3.0)

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "3")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#101010")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
# The first layer of the list is drawn at the bottom, so fill goes first and
# does not pale the cells that share its pixels.
drawing_order = ["fill and taps"] + [name for name in styles if name != "fill and taps"]
for name in drawing_order:
    fill, frame, solid = styles[name]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[name]).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if solid else 1
    properties.vertex_size = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)

scene = canvas.bbox()
scene += pya.Point(scene.left, round((caption_y - 2.0) * um))
scene = scene.enlarged(2 * um, 2 * um)
height = round(width * scene.height() / scene.width())
view.save_image_with_options(picture_file, width, height, 0, 1, 0, scene.to_dtype(picture.dbu), False)

# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------

for unit in units:
    if unit == "fill and taps":
        print(f"unit_picture: {unit:<17} {cells[unit]:>7,} cells, not counted in the shares")
        continue
    detail = ""
    if unit == "other":
        detail = ", ".join(f"{prefix} {count:,}" for prefix, count in repair.most_common())
        detail = f"  (repair: {detail}; unattributed {unattributed:,})"
    elif named[unit] or by_connection[unit]:
        detail = f"  (named {named[unit]:,}, by connection {by_connection[unit]:,})"
    print(f"unit_picture: {unit:<17} {cells[unit]:>7,} cells {100.0 * cells[unit] / placed:5.1f}%{detail}")
for prefix, count in unmatched.most_common():
    print(f"unit_picture: prefix {prefix} has no unit, {count:,} cells drawn as other")
print(f"unit_picture: {placed:,} placed cells, {len(macros)} macros, {grouped} ports, {width} x {height} px in {picture_file}")
