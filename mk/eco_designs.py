"""Design descriptions of the ECO's patched copy, written by make eco-src from the copy's own."""

import argparse
import glob
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--src", required=True, help="the patched copy, as a path from the project's root")
parser.add_argument("--out", required=True, help="folder for design.json and designs/")
args = parser.parse_args()


def inside(path):
    return os.path.join(args.src, path)


# A design description names its files from the project's root, where signoff
# runs, so every source path is moved into the copy. The bench data stay where
# they are, because the bench opens tests/cases/ from the root, and the copy
# leaves those files as released.
def moved(design):
    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["inc"] = [inside(path) for path in bench["inc"]]
    for key in ("spec", "model"):
        if design[key]:
            design[key] = inside(design[key])
    flow = design["flow"]
    flow["config"] = inside(flow["config"])
    flow["sdc"] = [inside(path) for path in flow["sdc"]]
    return design


names = ["design.json"] + sorted(os.path.relpath(path, args.src)
                                 for path in glob.glob(inside("designs/*.json")))
for name in names:
    with open(inside(name)) as handle:
        design = json.load(handle)
    target = os.path.join(args.out, name)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as handle:
        json.dump(moved(design), handle, indent=2)
        handle.write("\n")
    print(f"eco-src: {target}")
