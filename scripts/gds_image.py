import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("image")
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()

# LAYOUT
if not os.path.isfile(args.gds):
    sys.exit(f"gds_image: no file {args.gds}")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds, True)
view.max_hier()
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if os.path.isfile(properties):
    view.load_layer_props(properties)

# LAYERS
# The supply grids on Metal5 and the top metals, the fill and the device layers would
# cover the signal routing, so only the drawn signal metals and the outlines are shown.
shown = {"Metal2.drawing", "Metal3.drawing", "Metal4.drawing", "SRAM.drawing", "prBoundary.boundary"}
for node in view.each_layer():
    node.visible = node.name in shown

# IMAGE
cell = view.active_cellview().layout().top_cell()
box = cell.dbbox()
height = int(args.width * box.height() / box.width())
view.zoom_box(box)
view.save_image(args.image, args.width, height)
print(f"gds_image: {cell.name} {box.width():.1f} x {box.height():.1f} um to {args.image}")
