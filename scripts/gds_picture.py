import argparse
import os
import sys

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()

if not os.path.isfile(arguments.gds):
    sys.exit(f"gds picture: no file {arguments.gds}")

# VIEW
# The kit's layer properties give the usual colours. Every level of the hierarchy is drawn, so that cells,
# SRAMs and wires all show.
view = lay.LayoutView()
view.load_layout(arguments.gds, True)
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
view.load_layer_props(properties)
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()

top = view.cellview(0).cell
box = top.dbbox()
height = int(arguments.width * box.height() / box.width())
view.save_image(arguments.png, arguments.width, height)
print(f"gds picture: {top.name} ({box.width():.1f} x {box.height():.1f} um) in {arguments.png}, {arguments.width} x {height}")
