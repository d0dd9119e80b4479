import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")

# Routing layers bottom to top, then the macro and cell boundaries.
styles = [
    ((8, 0), "#4c72b0"),     # Metal1
    ((10, 0), "#55a868"),    # Metal2
    ((30, 0), "#c44e52"),    # Metal3
    ((50, 0), "#8172b2"),    # Metal4
    ((67, 0), "#ccb974"),    # Metal5
    ((126, 0), "#64b5cd"),   # TopMetal1
    ((189, 4), "#202020"),   # prBoundary
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.clear_layers()
for (layer, datatype), colour in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = {126: 5, 189: 1}.get(layer, 0)
    view.insert_layer(view.end_layers(), node)

# The cells' own shapes show at one level below the top, which keeps the
# SRAM arrays from filling the picture.
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png_file, 960, 580)
print(f"picture: wrote {png_file}")
