#!/usr/bin/env python3
"""Design description of the patched copy: the same design, with its RTL, model and bench in the copy

    design.py DESIGN.json COPY_DIR > COPY_DESIGN.json
"""
import json
import sys

source, copy = sys.argv[1:]
design = json.load(open(source))


def moved(path):
    return f"{copy}/{path}" if path.startswith(("rtl/", "tb/", "model/")) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
if design.get("model"):
    design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
