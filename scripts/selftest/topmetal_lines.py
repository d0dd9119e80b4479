import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
micron = int(round(1 / layout.dbu))

# Two 6 um TopMetal2 lines 3 um apart and 100 um long break TM2.bR.
box = top.bbox()
x, y = box.left + 100 * micron, box.bottom + 100 * micron
shapes = top.shapes(layout.layer(134, 0))
shapes.insert(db.Box(x, y, x + 6 * micron, y + 100 * micron))
shapes.insert(db.Box(x + 9 * micron, y, x + 15 * micron, y + 100 * micron))
layout.write(target)
print(f"planted two TopMetal2 lines in {target}")
