import json
import os
import sys

# The patched copy's design.json names the files of the copy, so that sign-off reads the patched sources
folder = sys.argv[1]
target = os.path.join(folder, "design.json")
with open(target) as source:
    design = json.load(source)


def moved(path):
    copy = os.path.join(folder, path)
    if not os.path.exists(copy):
        raise SystemExit(f"eco_design: {copy} is missing from the patched copy")
    return copy


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
if design.get("model"):
    design["model"] = moved(design["model"])
with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"eco_design: {len(design['files'])} RTL files and {len(design['bench']['plusargs'])} bench runs in {target}")
