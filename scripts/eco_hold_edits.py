import json
import sys

edits_file, spares_file, misses_file, output_file = sys.argv[1:5]

with open(edits_file) as handle:
    edits = json.load(handle)
with open(spares_file) as handle:
    spares = {name.replace("\\", ""): element for element, name in json.load(handle).items()}
with open(misses_file) as handle:
    misses = json.load(handle)
if not misses:
    sys.exit("eco_hold_edits: no hold misses to mend")

for key in ("cells", "flops", "rewires"):
    edits.setdefault(key, [])
elements = {element["id"]: element for element in edits["cells"] + edits["flops"]}
outputs = {element["out"]: element["id"] for element in elements.values()}

# One delay cell of a spare cluster in front of each endpoint that misses
# hold: it reads the endpoint's present net and drives the endpoint alone.
for index, miss in enumerate(misses):
    instance, pin = miss["pin"].rsplit("/", 1)
    net = miss["net"]
    source = f"new:{outputs[net]}" if net in outputs else f"net:{net}"
    delay = f"hold{index}"
    edits["cells"].append({"id": delay, "kind": "delay", "pins": {"A": source}, "out": f"eco_hold_{index}"})
    print(f"eco_hold_edits: {delay} in front of {miss['pin']} ({miss['slack']:.3f} ns)")
    if instance in spares:
        elements[spares[instance]]["pins"][pin] = f"new:{delay}"
        continue
    for rewire in edits["rewires"]:
        if rewire["pin"] == miss["pin"]:
            rewire["net"] = f"new:{delay}"
            break
    else:
        edits["rewires"].append({"pin": miss["pin"], "net": f"new:{delay}"})

with open(output_file, "w") as handle:
    json.dump(edits, handle, indent=2)
    handle.write("\n")
