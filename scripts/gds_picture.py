"""Draws the routed GDS as a PNG, with the platform's layer colours.

Usage: $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds PICTURE.png [WIDTH]
The layer properties are read from the ORFS ASAP7 platform at run time.
"""
import os
import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
properties = os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyp")
if not os.path.isfile(properties):
    sys.exit(f"gds_picture: no layer properties {properties}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()
view.set_config("cell-box-visible", "false")
# Signal metals M2 to M7 only: the M8 and M9 mesh would cover most of the die.
shown = {"M2", "M3", "M4", "M5", "M6", "M7"}
layers = view.begin_layers()
while not layers.at_end():
    properties_node = layers.current()
    words = properties_node.name.split()
    # names read "20 / 0 M2 drawing": layer, datatype, metal and purpose
    properties_node.visible = len(words) == 5 and words[3] in shown and words[4] == "drawing"
    layers.next()
box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
print(f"gds_picture: {png}, {width} x {height} pixels")
