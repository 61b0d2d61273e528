"""Render a layout to a PNG for the documents: a GDS, or a DEF with its LEF views."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="GDS, or DEF read with --lef")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[], help="LEF views of a DEF, technology first")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--only", action="append", default=[], help="layer names shown, such as OUTLINE or M5; default all")
arguments = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

options = db.LoadLayoutOptions()
if arguments.lef:
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.macro_resolution_mode = 1

index = view.load_layout(arguments.layout, options, True)
view.load_layer_props(os.path.join(platform, "asap7.lyp"))
view.add_missing_layers()

shown = set(arguments.only)
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    words = set(f"{node.name} {node.source}".replace("(", " ").replace("@", " ").split())
    if shown and not shown & words:
        node.visible = False
        view.set_layer_properties(properties, node)
    properties.next()

view.max_hier()
view.zoom_fit()
box = view.cellview(index).cell.dbbox()
height = max(1, round(arguments.width * box.height() / box.width()))
view.save_image(arguments.png, arguments.width, height)
