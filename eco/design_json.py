#!/usr/bin/env python3
"""Writes the design.json of the patched copy for sign-off, which runs from the project's root: every path of the
copy's own design.json gets the copy's folder in front, except the specification, which is the project's own and
covers both releases. The bench reads its test cases from tests/cases under the folder that it runs in. The patch
leaves them as they are (the make target that writes the copy compares them), so the root's folder serves both.

usage: design_json.py COPY_FOLDER > OUT.json
"""
import json
import sys

copy = sys.argv[1].rstrip("/")
d = json.load(open(copy + "/design.json"))


def moved(path):
    return copy + "/" + path


d["files"] = [moved(p) for p in d["files"]]
d["inc"] = [moved(p) for p in d.get("inc") or []]
b = d["bench"]
b["files"] = [moved(p) for p in b["files"]]
b["inc"] = [moved(p) for p in b.get("inc") or []]
d["model"] = moved(d["model"])
d["flow"]["config"] = moved(d["flow"]["config"])
d["flow"]["sdc"] = [moved(p) for p in d["flow"]["sdc"]]
json.dump(d, sys.stdout, indent=2)
sys.stdout.write("\n")
