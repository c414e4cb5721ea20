#!/usr/bin/env python3
"""Print a design.json whose RTL, bench and model paths point into a patched copy of the sources."""
import json
import sys

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc") or []]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"].get("inc") or []]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
