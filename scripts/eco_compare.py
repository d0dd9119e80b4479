import multiprocessing
import os
import re
import sys

import klayout.db as db

start_def, start_gds, eco_def, eco_gds, changed_file, routed_def, report_file = sys.argv[1:8]

with open(changed_file) as handle:
    changed = {line.strip() for line in handle if line.strip()}

# Layers that a metal-only change may touch: the signal routing stack.
routing_layers = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"}


def read_def(path):
    with open(path) as handle:
        return handle.read()


def section(text, name, optional=False):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not found:
        if optional:
            return ""
        sys.exit(f"compare: {name} is missing")
    return found.group(1)


def entries(body):
    result = {}
    for entry in re.findall(r"^\s*- .*?;\s*$", body, re.M | re.S):
        result[entry.split()[1]] = " ".join(entry.split())
    return result


def wire_length(entry):
    total = 0
    for statement in re.split(r"\bNEW\b|\+ ROUTED", entry.split("+ ROUTED", 1)[-1])[1:]:
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement.split("RECT")[0])
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last:
                total += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
    return total / 1000.0 if "+ ROUTED" in entry else 0.0


lines = []
failures = []
start_text = read_def(start_def)
eco_text = read_def(eco_def)

# PLACEMENT, PINS AND SUPPLIES
for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
    before = entries(section(start_text, name))
    after = entries(section(eco_text, name))
    differing = sorted(key for key in before.keys() | after.keys() if before.get(key) != after.get(key))
    lines.append(f"{name.lower():12s} {len(before):7d} in the start, {len(differing)} differ")
    if differing:
        failures.append(f"{len(differing)} {name.lower()} entries differ, first {differing[0]}")
if section(start_text, "BLOCKAGES", True) != section(eco_text, "BLOCKAGES", True):
    failures.append("the blockages differ")
for name in ("DIEAREA", "ROW", "TRACKS"):
    before = re.findall(rf"^{name} .*$", start_text, re.M)
    after = re.findall(rf"^{name} .*$", eco_text, re.M)
    if before != after:
        failures.append(f"the {name} lines differ")

# NETS
before = entries(section(start_text, "NETS"))
after = entries(section(eco_text, "NETS"))
untouched = [name for name in before if name not in changed]
differing = [name for name in untouched if before[name] != after.get(name)]
unknown = sorted(name for name in after.keys() - before.keys() if name not in changed)
lines.append(f"nets         {len(before):7d} in the start, {len(changed)} changed, "
             f"{len(untouched)} untouched, {len(differing)} untouched nets differ")
if differing:
    failures.append(f"{len(differing)} untouched nets have other wiring or pins, first {differing[0]}")
if unknown:
    failures.append(f"{len(unknown)} new nets are not in the changed list, first {unknown[0]}")

# The changed nets carry exactly the wiring that the router drew.
routed = entries(section(read_def(routed_def), "NETS"))
redrawn = [name for name in changed if name in routed and routed[name] != after.get(name)]
lines.append(f"changed nets whose wiring differs from the router's: {len(redrawn)}")
if redrawn:
    failures.append(f"{len(redrawn)} changed nets differ from the routed scratch design, first {redrawn[0]}")

lines.append("")
lines.append(f"{'changed net':48s} {'pins':>9s} {'wire um':>17s}")
for name in sorted(changed):
    old = before.get(name, "")
    new = after.get(name, "")
    old_pins = len(re.findall(r"\( \S+ \S+ \)", old.split("+")[0]))
    new_pins = len(re.findall(r"\( \S+ \S+ \)", new.split("+")[0]))
    lines.append(f"{name:48s} {old_pins:4d} {new_pins:4d} {wire_length(old):8.1f} {wire_length(new):8.1f}")


# MASKS
# Every layer of the two streams is compared by XOR, each in a worker of
# its own.
def layer_names():
    path = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    with open(path) as handle:
        text = handle.read()
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)", text):
        names.setdefault(source, name)
    return names


layouts = {}
stores = []


def load(paths):
    stores.append(db.DeepShapeStore())
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        layouts[path] = layout


def xor_layer(key):
    counts = []
    regions = []
    for path in (start_gds, eco_gds):
        layout = layouts[path]
        index = layout.find_layer(db.LayerInfo(*key))
        top = layout.top_cell()
        regions.append(db.Region(top.begin_shapes_rec(index), stores[0]) if index is not None else db.Region())
    return key, (regions[0] ^ regions[1]).count()


keys = set()
for path in (start_gds, eco_gds):
    layout = db.Layout()
    layout.read(path)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
with multiprocessing.Pool(4, initializer=load, initargs=([start_gds, eco_gds],)) as pool:
    results = pool.map(xor_layer, sorted(keys))

names = layer_names()
changed_masks = []
lines.append("")
lines.append(f"{'layer':22s} {'gds':>7s} {'xor shapes':>11s}")
for (layer, datatype), count in results:
    name = names.get(f"{layer}/{datatype}", "unnamed")
    lines.append(f"{name:22s} {layer:3d}/{datatype:<3d} {count:11d}")
    if count:
        changed_masks.append(name)
        if name.split(".")[0] not in routing_layers or not name.endswith(".drawing"):
            failures.append(f"layer {name} ({layer}/{datatype}) differs, which a metal-only change must keep")
lines.append("")
lines.append("masks changed: " + (", ".join(changed_masks) if changed_masks else "none"))

lines.append("")
lines.extend(f"FAIL: {failure}" for failure in failures)
lines.append("FAIL" if failures else "PASS")
with open(report_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
