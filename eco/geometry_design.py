#!/usr/bin/env python3
"""Design description of the patched copy of revision 1.2"""
import json
import os
import sys

released, copy = sys.argv[1], sys.argv[2]
with open(released) as handle:
    design = json.load(handle)


# Point a file of the project at its patched copy
def patched(path):
    moved = os.path.join(copy, path)
    if not os.path.exists(moved):
        sys.exit(f"geometry_design: {moved} is missing from the patched copy")
    return moved


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])

# The bench opens its case files by their path from the project's root, so the
# patches add no case file and the data folder stays the released one.
runs = len(design["bench"]["plusargs"])
if runs > 12:
    sys.exit(f"geometry_design: {runs} bench runs, at most 12 are allowed")

json.dump(design, sys.stdout, indent=2)
print()
print(f"geometry_design: {len(design['files'])} RTL files and {runs} bench runs from {copy}", file=sys.stderr)
