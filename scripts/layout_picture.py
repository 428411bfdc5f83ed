# ============================================================================
# layout_picture.py : small PNG of a placed layout
# ============================================================================

import os
import re
import subprocess

import pya

design = os.environ["DESIGN"]
layout_file = os.environ["PICTURE_DEF"]
picture_file = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "800"))
congestion_file = os.environ.get("PICTURE_CONGESTION")

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The LEF list is taken from the flow's own settings, which are plain Tcl.
lefs = subprocess.run(
    ["tclsh"],
    input=f"source flow/{design}/setup.tcl\nputs [join [concat $tech_lef $cell_lefs] \\n]\n",
    capture_output=True, text=True, check=True).stdout.split()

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

source = pya.Layout()
source.read(layout_file, options)
top = source.top_cell()
pin_layer = source.find_layer(pya.LayerInfo("M4.PIN"))
if pin_layer is None:
    raise SystemExit(f"layout_picture: no M4 pins in {layout_file}")

# ----------------------------------------------------------------------------
# Flat picture of boxes
# ----------------------------------------------------------------------------

# Cells are drawn as their outlines, which at this scale shade the placement
# density. Supply bars inside the macros are left out, so that only the
# signal pins mark the pin edge.
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
styles = {
    "cells":      (0x7a8aa0, 0x7a8aa0),
    "macros":     (0xb8e0b0, 0x2f6b2a),
    "macro_pins": (0xc02020, 0xc02020),
    "ports":      (0xd08000, 0xd08000),
    "die":        (0xffffff, 0x000000),
    "full":       (0xf0a000, 0xf0a000),
    "overflow":   (0xe00000, 0xe00000),
}
layers = {name: picture.layer(pya.LayerInfo(number, 0, name)) for number, name in enumerate(styles, 1)}

# Pins are drawn larger than they are, or they would vanish at this scale.
grow = round(1.0 / source.dbu)
row_height = round(0.27 / source.dbu)
longest_pin = round(2.0 / source.dbu)
macros = 0
cells = 0
for inst in top.each_inst():
    if inst.cell.name.startswith("VIA_"):
        continue
    box = inst.bbox()
    if box.height() > 4 * row_height:
        macros += 1
        canvas.shapes(layers["macros"]).insert(box)
        for shape in inst.cell.shapes(pin_layer).each():
            pin = shape.bbox().transformed(inst.trans)
            if max(pin.width(), pin.height()) < longest_pin:
                canvas.shapes(layers["macro_pins"]).insert(pin.enlarged(grow, 0))
    else:
        cells += 1
        canvas.shapes(layers["cells"]).insert(box)

ports = 0
for shape in top.shapes(pin_layer).each():
    ports += 1
    canvas.shapes(layers["ports"]).insert(shape.bbox().enlarged(2 * grow, grow // 2))
die = top.bbox()
canvas.shapes(layers["die"]).insert(die)

# Routing cells from the global router's report: full in orange, over
# capacity in red, grown so that a single cell shows.
full = 0
overflow = 0
if congestion_file:
    usage = None
    for line in open(congestion_file):
        found = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if found:
            usage = (int(found.group(1)), int(found.group(2)))
            continue
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            if usage is None:
                raise SystemExit(f"layout_picture: box without usage in {congestion_file}: {line.strip()}")
            box = pya.DBox(*(float(value) for value in found.groups())).to_itype(source.dbu)
            name = "overflow" if usage[1] > usage[0] else "full"
            canvas.shapes(layers[name]).insert(box.enlarged(grow // 2, grow // 2))
            full += name == "full"
            overflow += name == "overflow"
            usage = None

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for name, (fill, frame) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[name]).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if name == "die" else 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
height = round(width * die.height() / die.width())
view.save_image(picture_file, width, height)
print(f"layout_picture: {cells} cells, {macros} macros, {ports} port shapes, {width} x {height} px in {picture_file}")
if congestion_file:
    print(f"layout_picture: {full} routing cells full and {overflow} over capacity, from {congestion_file}")
