#!/usr/bin/env python3
# ==============================================================================
#  eco_copy.py  patched copy of the sources for a functional ECO
# ==============================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys

SOURCES = ["rtl", "tb", "model", "doc", "tests", "design.json"]

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder of the copy, relative to the project root")
parser.add_argument("patches", nargs="+", help="patches for patch -p1, applied in the order given")
args = parser.parse_args()

if os.path.isabs(args.out) or args.out.startswith(".."):
    sys.exit(f"eco_copy: {args.out} must lie inside the project")

# Fresh copy
if os.path.exists(args.out):
    shutil.rmtree(args.out)
os.makedirs(args.out)
for name in SOURCES:
    if os.path.isdir(name):
        shutil.copytree(name, os.path.join(args.out, name))
    else:
        shutil.copy2(name, os.path.join(args.out, name))

# Patches without fuzz, so that a patch that no longer fits the released
# sources stops the build instead of landing somewhere near.
for patch in args.patches:
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                             "-d", args.out, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        sys.exit(f"eco_copy: {patch} does not apply")
    if "offset" in result.stdout or "fuzz" in result.stdout:
        sys.exit(f"eco_copy: {patch} applies only with an offset")

# The design description names the copy's files, from the project root, where
# the sign-off and the simulator run. The flow's settings and constraints are
# the released ones.
design_path = os.path.join(args.out, "design.json")
with open(design_path) as design_file:
    design = json.load(design_file)


def moved(path):
    return os.path.join(args.out, path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
for key in ("spec", "model"):
    if design[key]:
        design[key] = moved(design[key])

for path in design["files"] + design["bench"]["files"] + design["bench"]["data"] + [design["spec"], design["model"]]:
    if not os.path.exists(path):
        sys.exit(f"eco_copy: {path} named by the design is missing")

with open(design_path, "w") as design_file:
    json.dump(design, design_file, indent=2)
    design_file.write("\n")
print(f"eco_copy: {len(args.patches)} patches applied, design in {design_path}")
