import json
import os
import re
import sys

# Held signal nets with Metal1 or Metal2 wiring or a Via1 over a spare that the
# patch uses. Such wiring blocks the spare's pins (shorts, or DRT-1231), so
# these nets are routed again from the first attempt. Clock nets stay held.
def_file, spares_file, tech_lef, out_file = sys.argv[1:5]
margin = 0
pin_layers = {"Metal1", "Metal2"}

with open(spares_file) as handle:
    used = set(json.load(handle).values())

sizes = {}
master = None
with open(os.path.join(os.path.dirname(tech_lef), "sg13g2_stdcell.lef")) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))

with open(def_file) as handle:
    text = handle.read()

boxes = []
component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", re.M)
for match in component.finditer(text):
    name, cell, x, y, orient = match.groups()
    if name not in used:
        continue
    if cell not in sizes:
        sys.exit(f"clear_spares: no size for {cell}")
    width, height = sizes[cell]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x), int(y)
    boxes.append((x - margin, y - margin, x + width + margin, y + height + margin))
if len(boxes) != len(used):
    sys.exit(f"clear_spares: found {len(boxes)} of the {len(used)} used spares in {def_file}")


def crosses(x1, y1, x2, y2):
    low_x, high_x = min(x1, x2), max(x1, x2)
    low_y, high_y = min(y1, y2), max(y1, y2)
    return any(low_x <= bx2 and high_x >= bx1 and low_y <= by2 and high_y >= by1
               for bx1, by1, bx2, by2 in boxes)


start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
found = []
for entry in re.findall(r"^\s*- .*?;\s*$", text[start:end], re.M | re.S):
    if "+ USE CLOCK" in entry or "+ ROUTED" not in entry:
        continue
    name = entry.split()[1]
    tokens = entry[entry.index("+ ROUTED") + len("+ ROUTED"):].replace(";", " ").split()
    layer = None
    point = None
    hit = False
    index = 0
    while index < len(tokens) and not hit:
        token = tokens[index]
        if token == "NEW":
            layer = tokens[index + 1]
            point = None
            index += 2
            continue
        if layer is None:
            layer = token
            index += 1
            continue
        if token == "RECT":
            index = tokens.index(")", index) + 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if layer in pin_layers and crosses(x, y, point[0] if point else x, point[1] if point else y):
                hit = True
            point = (x, y)
            index = close + 1
            continue
        if token.startswith("Via1") and point and crosses(point[0], point[1], point[0], point[1]):
            hit = True
        index += 1
    if hit:
        found.append(name)

with open(out_file, "w") as handle:
    handle.write("".join(f"{name}\n" for name in found))
print(f"clear_spares: {len(found)} held nets reach the {len(boxes)} used spares on Metal1, Metal2 or by a Via1")
