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
parser.add_argument("--mark", help="cells to mark: name, master and box in microns, one a line")
parser.add_argument("--mark-size", type=float, default=12.0, help="smallest marker side in microns")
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

# Marked cells
# Each gets a red box on a layer of its own, at least mark-size wide, so
# that single cells still show at the picture's scale.
if args.mark:
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    marker = layout.layer(db.LayerInfo(1000, 0, "marked"))
    count = 0
    with open(args.mark) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6:
                raise SystemExit(f"layout_png: unreadable line in {args.mark}: {line.strip()}")
            x0, y0, x1, y1 = (float(value) for value in fields[2:])
            grow_x = max(0.0, (args.mark_size - (x1 - x0)) / 2)
            grow_y = max(0.0, (args.mark_size - (y1 - y0)) / 2)
            top.shapes(marker).insert(db.DBox(x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y))
            count += 1
    props = lay.LayerPropertiesNode()
    props.source = "1000/0@1"
    props.fill_color = 0xff0000
    props.frame_color = 0xff0000
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
    print(f"{args.png}: {count} cells marked")
view.zoom_fit()

# Keep the picture's aspect ratio equal to the die's
box = view.cellview(index).cell.dbbox()
height = max(1, int(args.width * box.height() / box.width()))
view.save_image(args.png, args.width, height)
print(f"{args.png}: {args.width} x {height} px, die {box.width():.1f} x {box.height():.1f} um")
