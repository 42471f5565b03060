#!/usr/bin/env python3
"""Compares two hierarchical netlists module by module, and writes the reference netlist for the ECO's equivalence
check: the release netlist, with the modules that the patch touches taken from the patched copy's synthesis.

usage: compare_modules.py RELEASE.v PATCHED.v REFERENCE.v REPORT.txt MODULE...
"""
import re
import sys

release_path, patched_path, reference_path, report_path = sys.argv[1:5]
touched = sys.argv[5:]


def modules(path):
    text = open(path).read()
    found = {}
    order = []
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule\s*$", text, re.M | re.S):
        found[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return found, order


def base_name(name):
    return name.lstrip("\\").split("$")[0]


def body(text):
    # source attributes name the file that each line came from, which is the copy's for the patched netlist
    return re.sub(r"\(\*\s*src\s*=\s*\"[^\"]*\"\s*\*\)", "", text)


def cells(text):
    return len(re.findall(r"^\s*\w+_ASAP7_75t_\w+\s+\S+\s*\(", text, re.M))


release, release_order = modules(release_path)
patched, _ = modules(patched_path)
rows = []
differ = []
for name in release_order:
    if name not in patched:
        rows.append("%-70s only in release 1.0" % name)
        differ.append(name)
    elif body(release[name]) == body(patched[name]):
        rows.append("%-70s equal" % name)
    else:
        rows.append("%-70s differs: %d cells, %d after the patch" % (name, cells(release[name]),
                                                                    cells(patched[name])))
        differ.append(name)
for name in patched:
    if name not in release:
        rows.append("%-70s only after the patch" % name)
        differ.append(name)

taken = [name for name in release_order if base_name(name) in touched]
if sorted(base_name(name) for name in taken) != sorted(touched):
    sys.exit("compare_modules: %s not all found" % " ".join(touched))
unexpected = [name for name in differ if base_name(name) not in touched]

with open(report_path, "w") as report:
    report.write("modules: %d in release 1.0, %d after the patch, %d differ\n" % (len(release), len(patched),
                                                                               len(differ)))
    report.write("differ outside the touched modules: %s\n" % (" ".join(unexpected) or "none"))
    report.write("\n".join(rows) + "\n")

with open(reference_path, "w") as reference:
    reference.write("// Reference netlist of ECO 1, written by eco/compare_modules.py: release 1.0's synthesized "
                    "netlist with %s\n// taken from the synthesis of the patched copy\n" % ", ".join(taken))
    for name in release_order:
        reference.write((patched[name] if name in taken else release[name]) + "\n\n")

print("compare_modules: %d modules, %d differ, outside %s: %s" % (len(release), len(differ), " ".join(touched),
                                                                   " ".join(unexpected) or "none"))
