"""Draws a GDS as a small PNG with the kit's layer colours."""
import sys

import klayout.lay as lay

gds_path, layers_path, png_path = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1400

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.load_layer_props(layers_path)
view.max_hier()
view.zoom_fit()

# cell interiors hide the wiring at this scale, so only the routing layers are drawn
shown = {"Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    properties.visible = properties.name.endswith(".drawing") and properties.name.split(".")[0] in shown
    view.set_layer_properties(entry, properties)
    entry.next()

box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png_path, width, height)
print(f"layout_png.py: wrote {png_path} ({width} x {height})")
