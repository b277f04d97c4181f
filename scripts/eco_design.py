#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy: eco_design.py SOURCE_DIR

The RTL and bench files of the copy are read from SOURCE_DIR, relative to the checkout's root;
the test cases, the memory model, the specification and the reference model stay the checkout's.
"""
import json
import os
import sys

source = sys.argv[1].rstrip("/")
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
prefix = os.path.relpath(os.path.abspath(source), root)
path = os.path.join(source, "design.json")
design = json.load(open(path))


def moved(name):
    copy = os.path.join(prefix, name)
    if not os.path.exists(os.path.join(root, copy)):
        sys.exit(f"eco_design: {name} is not in the copy {prefix}")
    return copy


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"eco_design: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files in {prefix}")
