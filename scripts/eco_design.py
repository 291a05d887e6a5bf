#!/usr/bin/env python3
"""Writes an ECO level's design description from its grade's: the RTL and bench files are the patched copies in the
ECO's source folder, and files that the patch adds join the list."""
import json
import sys

if len(sys.argv) < 4:
    sys.exit("usage: eco_design.py GRADE_JSON SOURCE_FOLDER TARGET [ADDED_FILE ...]")
source, folder, target, added = sys.argv[1], sys.argv[2].rstrip("/"), sys.argv[3], sys.argv[4:]
design = json.load(open(source))


def patched(path):
    if not (path.startswith("rtl/") or path.startswith("tb/")):
        sys.exit(f"eco design: {path} is neither RTL nor bench")
    return f"{folder}/{path}"


files = [patched(path) for path in design["files"]]
for path in added:
    if not path.startswith("rtl/"):
        sys.exit(f"eco design: added file {path} is not RTL")
    if patched(path) in files:
        sys.exit(f"eco design: {path} is listed already")
    files.insert(-1, patched(path))
design["files"] = files
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
with open(target, "w") as handle:
    handle.write(json.dumps(design, indent=1))
