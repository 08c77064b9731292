#!/usr/bin/env python3
"""Print a design description whose files lie in the patched copy."""
import json
import sys

source, root = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    return f"{root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]

# the bench runs from the project's root, so it is told where the patched
# cases lie
bench["plusargs"] = [f"{entry} +cases={moved('tests/cases')}" for entry in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
print()
