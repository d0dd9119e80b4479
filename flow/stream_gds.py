import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
top = "emr_demod"
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")
macros = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
          "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# DEF WITH THE KIT'S LAYER MAP
# The LEF files are named in full: left to the technology file, they would be
# looked for beside the DEF, and the vias would be lost with a warning only.
technology = db.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = f"{platform}/sg13g2.map"
config.read_lef_with_def = False
config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + [
    f"{sram}/lef/{name}.lef" for name in macros]

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# The LEF views of the cells are emptied and filled from the cells' GDS. Via
# cells made from the DEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in [f"{platform}/gds/sg13g2_stdcell.gds"] + [f"{sram}/gds/{name}.gds" for name in macros]:
    layout.read(gds)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# The SRAM views hold a few empty placeholder cells of the bit-cell kit.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                         r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is an orphan")
        errors += 1

result.write(gds_file)
print(f"stream: wrote {gds_file} with {result.cells()} cells")
sys.exit(1 if errors else 0)
