import re
import sys

def_file, changed_file, tech_lef, held_file = sys.argv[1:5]

with open(changed_file) as handle:
    changed = {line.strip() for line in handle if line.strip()}

# LAYERS AND VIAS
# Default widths of the routing layers and the metal layers of each via, from
# the technology LEF and the DEF's own via definitions.
widths = {}
routing = set()
via_layers = {}
layer = None
via = None
with open(tech_lef) as handle:
    for line in handle:
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "LAYER" and len(words) == 2 and via is None and layer is None:
            layer = words[1]
        elif keyword in ("VIA", "VIARULE") and len(words) >= 2 and layer is None:
            via = words[1]
            via_layers[via] = []
        elif keyword == "LAYER" and via is not None:
            via_layers[via].append(words[1])
        elif keyword == "TYPE" and layer and words[1] == "ROUTING":
            routing.add(layer)
        elif keyword == "WIDTH" and layer and len(words) == 2 and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif keyword == "END" and len(words) == 2:
            if words[1] == via:
                via = None
            elif words[1] == layer:
                layer = None
widths = {name: width for name, width in widths.items() if name in routing}

with open(def_file) as handle:
    text = handle.read()

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
if units != 1000:
    sys.exit(f"held_def: DEF units {units}, expected 1000")
for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[text.index("\nVIAS"):text.index("\nEND VIAS")], re.M | re.S):
    found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
    if found:
        via_layers[match.group(1)] = [found.group(1), found.group(2), found.group(3)]


def metal_pair(name):
    layers = [layer for layer in via_layers.get(name, []) if layer in widths]
    if len(layers) != 2:
        sys.exit(f"held_def: via {name} has no two routing layers")
    return layers


# REGULAR WIRING TO SHAPES
# A segment reaches past each end point by half the width, or by the
# point's own extension.
def segment_rect(layer, start, end):
    half = widths[layer] // 2
    (x1, y1, e1), (x2, y2, e2) = start, end
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if (x1, y1) > (x2, y2):
        (x1, y1, e1), (x2, y2, e2) = (x2, y2, e2), (x1, y1, e1)
    if y1 == y2:
        return (x1 - e1, y1 - half, x2 + e2, y2 + half)
    if x1 == x2:
        return (x1 - half, y1 - e1, x2 + half, y2 + e2)
    sys.exit(f"held_def: diagonal segment on {layer} at {start} {end}")


def wiring_shapes(tokens, net):
    rects = []
    vias = []
    index = 0
    layer = None
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            layer = tokens[index + 1]
            point = None
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" and point else int(values[0])
            y = point[1] if values[1] == "*" and point else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            new_point = (x, y, extension)
            if point is not None and (x, y) != point[:2]:
                rects.append((layer, segment_rect(layer, point, new_point)))
            point = new_point
            index = close + 1
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            rects.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
            index += 7
        elif token in ("VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"):
            sys.exit(f"held_def: net {net} uses {token}, which this conversion does not handle")
        else:
            if token not in via_layers:
                sys.exit(f"held_def: net {net} has an unknown via or keyword {token}")
            vias.append((layer, token, point[0], point[1]))
            pair = metal_pair(token)
            layer = pair[1] if layer == pair[0] else pair[0]
            index += 1
    return rects, vias


# NETS
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
body = text[start + 1:end].split("\n", 1)[1]
entries = re.findall(r"^\s*- .*?;\s*$", body, re.M | re.S)

kept = []
held = []
for entry in entries:
    tokens = entry.split()
    name = tokens[1]
    if name in changed or "+ USE POWER" in entry or "+ USE GROUND" in entry:
        kept.append(entry.rstrip())
        continue
    routed = entry.find("+ ROUTED")
    head = (entry[:routed] if routed >= 0 else entry.rstrip().rstrip(";")).split()
    lines = ["    " + " ".join(head)]
    if routed >= 0:
        tokens = entry[routed + len("+ ROUTED"):].split()
        if tokens[-1] == ";":
            tokens = tokens[:-1]
        elif tokens[-1].endswith(";"):
            tokens[-1] = tokens[-1][:-1]
        rects, vias = wiring_shapes(["NEW"] + tokens, name)
        keyword = "+ ROUTED"
        for layer, via, x, y in vias:
            lines.append(f"      {keyword} {layer} 0 ( {x} {y} ) {via}")
            keyword = "NEW"
        for layer, (x1, y1, x2, y2) in rects:
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    lines.append("      ;")
    held.append("\n".join(lines))

missing = changed - {entry.split()[1] for entry in kept}
if missing:
    sys.exit(f"held_def: {len(missing)} changed nets are not in the DEF, first {sorted(missing)[0]}")

# SPECIAL NETS
special_start = text.index("\nSPECIALNETS ")
special_end = text.index("\nEND SPECIALNETS", special_start)
special_head, special_body = text[special_start + 1:special_end].split("\n", 1)
special_count = int(special_head.split()[1])

with open(held_file, "w") as handle:
    handle.write(text[:special_start + 1])
    handle.write(f"SPECIALNETS {special_count + len(held)} ;\n")
    handle.write(special_body.rstrip("\n") + "\n")
    handle.write("\n".join(held) + "\n")
    handle.write("END SPECIALNETS\n")
    handle.write(text[special_end + len("\nEND SPECIALNETS") + 1:start + 1])
    handle.write(f"NETS {len(kept)} ;\n")
    handle.write("\n".join(kept) + "\n")
    handle.write(text[end + 1:])

print(f"held_def: {len(held)} nets held as special wiring, {len(kept)} left to route or supply")
