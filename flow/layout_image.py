import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
mark_spares = sys.argv[3:] == ["spares"]
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram_lef = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")

# LEF AND DEF
# OpenROAD's save_image writes nothing without a display (GUI-0078, also under
# Xvfb), so KLayout draws the picture from the DEF.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + [
    f"{sram_lef}/{name}" for name in sorted(os.listdir(sram_lef))
    if name.split(".")[0] in ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
                              "RM_IHPSG13_1P_256x64_c2_bm_bist")]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (1001/0)"
config.produce_regions = False
config.read_lef_with_def = False
config.macro_resolution_mode = 1

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
layout = view.active_cellview().layout()

# SPARE CLUSTERS
# A square of 30 um at the centre of each spare cluster's cells, on a layer
# of its own.
if mark_spares:
    clusters = {}
    component = re.compile(r"^\s*-\s+(spare_\d+_\d+)_\S+\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = component.match(line)
            if match:
                clusters.setdefault(match.group(1), []).append((int(match.group(2)), int(match.group(3))))
    if not clusters:
        sys.exit(f"no spare cells in {def_file}")
    top = layout.top_cell()
    marks = layout.layer(db.LayerInfo(1002, 0, "SPARES"))
    half = int(15 * layout.dbu ** -1)
    for points in clusters.values():
        x = int(sum(p[0] for p in points) / len(points) * layout.dbu ** -1 / units)
        y = int(sum(p[1] for p in points) / len(points) * layout.dbu ** -1 / units)
        top.shapes(marks).insert(db.Box(x - half, y - half, x + half, y + half))
    print(f"marked {len(clusters)} spare clusters")

# Cell and macro outlines, halos, supply straps and pins, bottom to top.
styles = [
    ("Metal4.OBS", "#c8c8c8", 0),
    ("PLACEMENT_BLK", "#f2c14e", 3),
    ("OUTLINE", "#4a6fa5", 1),
    ("Metal5", "#2e8b57", 1),
    ("TopMetal1", "#c0392b", 1),
    ("Metal2.PIN", "#000000", 0),
    ("Metal3.PIN", "#000000", 0),
    ("SPARES", "#d62728", 0),
]
view.clear_layers()
names = {layout.get_info(index).name: index for index in layout.layer_indexes()}
for name, colour, pattern in styles:
    if name not in names:
        continue
    node = lay.LayerPropertiesNode()
    info = layout.get_info(names[name])
    node.source = f"{name} {info.layer}/{info.datatype}@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(png_file, 1800, 1100)
print(f"wrote {png_file}")
