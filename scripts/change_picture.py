# ============================================================================
# change_picture.py : PNG of the metal that a change adds or removes
# ============================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

from compare_masks import Side, layer_differences

parser = argparse.ArgumentParser(description="picture of a change's metal against its base")
parser.add_argument("--base", required=True)
parser.add_argument("--change", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

base = Side(arguments.base)
change = Side(arguments.change)
keys, only_base, only_change, windows = layer_differences(base, change)

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

# The XOR of each routing layer inside the differing shapes' boxes, grown by
# half a micron so that a single wire shows at this scale
metals = {(20, 0): ("M2", 0x1f77b4), (30, 0): ("M3", 0x2ca02c), (40, 0): ("M4", 0xd62728),
          (50, 0): ("M5", 0x9467bd), (60, 0): ("M6", 0xff7f0e), (70, 0): ("M7", 0x8c564b)}
picture = db.Layout()
picture.dbu = base.dbu
canvas = picture.create_cell(base.top_name)
layers = {}
styles = {}
grow = round(0.5 / base.dbu)
drawn = 0
for key, (name, color) in metals.items():
    if not windows.get(key):
        continue
    window = db.Region()
    for box in windows[key]:
        window.insert(box.to_itype(base.dbu))
    window.merge()
    regions = []
    for side in (base, change):
        region = db.Region(side.top.begin_shapes_rec_overlapping(side.layers[key], window.bbox())) & window
        regions.append(region)
    difference = (regions[0] ^ regions[1]).sized(grow)
    layers[name] = picture.layer(db.LayerInfo(key[0], 0, name))
    styles[name] = (color, color)
    canvas.shapes(layers[name]).insert(difference)
    drawn += difference.count()

# Macros and the die outline, from the base's placements
row_height = round(0.27 / base.dbu)
layers["macros"] = picture.layer(db.LayerInfo(100, 0, "macros"))
styles["macros"] = (0xe4ecf4, 0x7a8aa0)
for instance in base.top.each_inst():
    box = instance.bbox()
    if box.height() > 40 * row_height:
        canvas.shapes(layers["macros"]).insert(box)
layers["die"] = picture.layer(db.LayerInfo(101, 0, "die"))
styles["die"] = (0xffffff, 0x000000)
die = base.top.bbox()
canvas.shapes(layers["die"]).insert(die)

if drawn == 0:
    sys.exit("change_picture: no metal differs between the two layouts")

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for name in ["die", "macros"] + [name for name in styles if name not in ("die", "macros")]:
    fill, frame = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[name]).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if name == "die" else 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
height = round(arguments.width * die.height() / die.width())
view.save_image(arguments.output, arguments.width, height)
print(f"change_picture: {drawn} shapes on {len(layers) - 2} layers, written to {arguments.output}")
