import sys

import klayout.db as db

gds_file, report_file = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"check_topmetal: {gds_file} has {len(tops)} top cells")
    sys.exit(1)
top = tops[0]
micron = int(round(1 / layout.dbu))

# TOPMETAL2 SHAPES
# TopMetal2 is layer 134, any datatype (drawing, pin, label).
shapes = 0
drawing = db.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != 134:
        continue
    shapes += sum(1 for _ in top.begin_shapes_rec(index).each())
    if info.datatype == 0:
        drawing.insert(top.begin_shapes_rec(index))
drawing.merge()

# TM2.bR
# Lines wider than 5 um keep 5 um from any other TopMetal2 where they run
# side by side for more than 50 um. A separation check between the wide parts
# and the whole layer finds nothing where the two overlap, so spaces under
# 5 um with that parallel run are kept where one of their edges lies on a
# wide part.
wide = drawing.sized(-5 * micron // 2).sized(5 * micron // 2).sized(1)
spaces = drawing.space_check(5 * micron, False, db.Region.Euclidian, None, 50 * micron + 1, None)
markers = db.EdgePairs()
for edge_pair in spaces.each():
    if not db.Edges([edge_pair.first, edge_pair.second]).interacting(wide).is_empty():
        markers.insert(edge_pair)

lines = [
    f"gds {gds_file}, top cell {top.name}",
    f"TopMetal2 shapes {shapes}",
    f"TM2.bR markers {markers.count()}",
]
for edge_pair in list(markers.each())[:10]:
    box = edge_pair.bbox()
    lines.append(f"  TM2.bR at ({box.left / micron:.2f}, {box.bottom / micron:.2f}) to "
                 f"({box.right / micron:.2f}, {box.top / micron:.2f}) um")
passed = shapes == 0 and markers.count() == 0
if shapes:
    lines.append("FAIL: TopMetal2 belongs to the chip top and must stay empty in the block")
if markers.count():
    lines.append("FAIL: TM2.bR is broken")
if passed:
    lines.append("PASS")
with open(report_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if passed else 1)
