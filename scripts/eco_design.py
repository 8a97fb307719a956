#!/usr/bin/env python3
"""Writes the design description of a patched copy, with every path moved into the copy."""

import json
import sys

source, prefix, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
# The bench reads its cases from the project root unless a run names another folder
bench["plusargs"] = [f"{run} +cases={moved('tests/cases')}" for run in bench["plusargs"]]
design["model"] = moved(design["model"])

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
