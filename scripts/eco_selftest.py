import json
import re
import sys

eco_def, changed_file, moved_def, oversized_json = sys.argv[1:5]

with open(changed_file) as handle:
    changed = {line.strip() for line in handle if line.strip()}
with open(eco_def) as handle:
    text = handle.read()

# MOVED NET
# The first routed net that the ECO left alone gets its first point moved
# by one Metal2 track.
start = text.index("\nNETS ")
pattern = re.compile(r"^    - (\S+) [^;]*?\+ ROUTED \S+ \( (\d+) ", re.M | re.S)
for found in pattern.finditer(text, start):
    if found.group(1) not in changed and "+ USE SIGNAL" in text[found.start():found.end()]:
        break
else:
    sys.exit("eco_selftest: no untouched routed net")
x = int(found.group(2))
moved = text[:found.start(2)] + str(x + 480) + text[found.end(2):]
with open(moved_def, "w") as handle:
    handle.write(moved)
print(f"eco_selftest: net {found.group(1)} moved by 0.48 um in {moved_def}")

# OVERSIZED PATCH
# Forty NAND gates that all read one released net: no spare clusters within
# reach of one spot hold that many.
name = found.group(1).replace("\\", "")
cells = [{"id": f"g{index}", "kind": "nand2", "pins": {"A": f"net:{name}", "B": "const:1"},
          "out": f"eco_selftest_n{index}"} for index in range(40)]
with open(oversized_json, "w") as handle:
    json.dump({"eco": "selftest", "reties": [], "cells": cells, "flops": [], "rewires": []}, handle, indent=2)
print(f"eco_selftest: {len(cells)} NAND gates on net {name} in {oversized_json}")
