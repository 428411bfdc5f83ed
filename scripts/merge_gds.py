# ============================================================================
# merge_gds.py : final DEF and cell layouts into one GDS
# ============================================================================

import os
import subprocess

import pya

design = os.environ["DESIGN"]
layout_file = os.environ["GDS_DEF"]
output_file = os.environ["GDS_OUT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ----------------------------------------------------------------------------
# Technology and cell views
# ----------------------------------------------------------------------------

# The LEF list comes from the flow's own settings, which are plain Tcl. The
# layer map and database unit come from the platform's KLayout technology.
lefs = subprocess.run(
    ["tclsh"],
    input=f"source flow/{design}/setup.tcl\nputs [join [concat $tech_lef $cell_lefs] \\n]\n",
    capture_output=True, text=True, check=True).stdout.split()
cell_gds = [os.path.join(platform, "gds", name) for name in
            ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layout_files = cell_gds
config.macro_resolution_mode = 0

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

# Cells found in the GDS files take their drawn layout.
layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(layout_file, options)
top = layout.top_cell()
if top is None or top.name != design:
    raise SystemExit(f"merge_gds: top cell of {layout_file} is not {design}")

# The SRAM macros have no drawn layout in the kit and come in empty. Each gets
# its LEF outline and no metal, so that sign-off takes it as a black box with
# its LEF pins. Drawn as metal, the LEF view breaks the deck inside the macro
# (signal pins 24 nm from the M4 supply bars, unconnected pins 24 nm long),
# where the router never looks, because the LEF obstruction covers it all.
empty = sorted({inst.cell.name for inst in top.each_inst() if inst.cell.bbox().empty()})
abstract_options = technology.load_layout_options
abstract_config = abstract_options.lefdef_config
abstract_config.macro_resolution_mode = 1
abstract_config.produce_lef_pins = False
abstract_config.produce_lef_labels = False
abstract_config.produce_obstructions = False
abstract_config.lef_files = [lefs[0]]
for name in empty:
    lef = next((path for path in lefs if os.path.basename(path) == f"{name}.lef"), None)
    if lef is None:
        raise SystemExit(f"merge_gds: no layout and no LEF for {name}")
    abstract = pya.Layout()
    abstract.dbu = technology.dbu
    abstract.read(lef, abstract_options)
    view = abstract.cell(name)
    if view is None or view.bbox().empty():
        raise SystemExit(f"merge_gds: {lef} gives no view of {name}")
    layout.cell(name).copy_tree(view)
    print(f"merge_gds: {name} as its LEF outline")

layout.write(output_file)
print(f"merge_gds: {top.name}, {layout.cells()} cells, dbu {layout.dbu}, written to {output_file}")
