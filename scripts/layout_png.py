# ============================================================================
# layout_png.py: render a GDS to a PNG picture
# ============================================================================

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--layers", default=os.path.join(
    os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()
view.zoom_fit()

# Keep the picture's aspect ratio equal to the die's
box = view.cellview(index).cell.dbbox()
height = max(1, int(args.width * box.height() / box.width()))
view.save_image(args.png, args.width, height)
print(f"{args.png}: {args.width} x {height} px, die {box.width():.1f} x {box.height():.1f} um")
