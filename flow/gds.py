#!/usr/bin/env python3
# GDS stream and layout picture

import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# The kit ships no layout for the SRAM models, so they stay empty cells with their LEF names, as black boxes
EMPTY_ALLOWED = re.compile(r"^fake")

parser = argparse.ArgumentParser(description="Stream a DEF with the kit's cell layouts into GDS, and draw it")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", default="urtica_ren")
parser.add_argument("--png", help="layout picture to write")
options = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
flavours = {"L": "asap7sc7p5t_28_L", "SL": "asap7sc7p5t_28_SL", "R": "asap7sc7p5t_28_R"}

# Read the DEF with the technology's layer map and every LEF named by its full path. The technology file names
# its LEFs relative to the DEF's folder, which loses the vias without an error when the DEF lies elsewhere.
technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
load_options = technology.load_layout_options
lefdef = load_options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + \
    [os.path.join(lef_dir, name + "_1x_220121a.lef") for name in flavours.values()] + \
    [os.path.join(lef_dir, "fakeram_32x46.lef"), os.path.join(lef_dir, "fakeregfile_32x46.lef")]
print("gds: reading %s" % options.def_file, flush=True)
layout = kdb.Layout()
layout.read(options.def_file, load_options)
top = layout.cell(options.top)
if top is None:
    sys.exit("gds: %s holds no cell %s" % (options.def_file, options.top))

# Empty every cell that the LEF views made, so that the kit's GDS supplies it, but keep the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
used = {match.group(1) for cell in layout.each_cell() for match in [re.search(r"_ASAP7_75t_(SL|L|R)$", cell.name)] if match}
for tag in sorted(used):
    gds = os.path.join(platform, "gds", flavours[tag] + "_220121a.gds")
    print("gds: merging %s" % gds, flush=True)
    layout.read(gds)

# Copy the design's own tree into a clean layout, which leaves out the kit's unused cells
final = kdb.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(options.top)
final_top.copy_tree(top)

# Check that every cell has a layout, but for the SRAM black boxes, and that nothing hangs loose
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if EMPTY_ALLOWED.match(cell.name):
            print("gds: %s has no layout in the kit and stays a black box" % cell.name)
        else:
            print("gds: ERROR %s has no layout" % cell.name)
            errors += 1
    if cell.name != options.top and cell.parent_cells() == 0:
        print("gds: ERROR %s is not placed under %s" % (cell.name, options.top))
        errors += 1
if errors:
    sys.exit("gds: %d errors, no GDS written" % errors)
final.write(options.gds_file)
print("gds: wrote %s with %d cells" % (options.gds_file, final.cells()), flush=True)

# Draw the whole layout
if options.png:
    view = klay.LayoutView()
    view.load_layout(options.gds_file)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.max_hier_levels = 20

    # Show M3 and M4 alone. M1 and M2 carry the rails and M5 to M9 the grid's straps, which hide the signal
    # wiring at this scale.
    view.set_config("text-visible", "false")
    routing = {30, 40}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = properties.source_layer in routing
        view.set_layer_properties(layer, properties)
        layer.next()
    view.zoom_fit()
    view.save_image(options.png, 1600, 820)
    print("gds: wrote %s" % options.png, flush=True)
