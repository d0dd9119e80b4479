import json
import os
import sys

source_json, source_dir, output_json = sys.argv[1:4]

with open(source_json) as handle:
    design = json.load(handle)


def moved(path):
    copy = os.path.join(source_dir, path)
    if not os.path.exists(copy):
        sys.exit(f"eco_design: {copy} does not exist")
    return copy


# Every source, bench, model and constraint path points into the patched
# copy. Paths stay relative to the project's root, where sign-off runs.
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])
# A bench that takes +cases reads the patched copy's cases, which a
# functional patch generates again from its model.
bench_text = "".join(open(path).read() for path in bench["files"])
if 'plusargs("cases=' in bench_text:
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    bench["data"] = [moved(path) for path in bench["data"]]
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
design["flow"]["config"] = moved(design["flow"]["config"])

with open(output_json, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_design: wrote {output_json} for the sources in {source_dir}")
