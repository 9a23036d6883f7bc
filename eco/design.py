#!/usr/bin/env python3
"""Design description of the patched copy: the same design with its RTL and bench files in the copy.

    design.py design.json COPY_DIR > COPY_DIR/../design.json
"""
import json
import sys

source, copy = sys.argv[1:]
design = json.load(open(source))


def moved(path):
    return f"{copy}/{path}" if path.startswith(("rtl/", "tb/")) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
