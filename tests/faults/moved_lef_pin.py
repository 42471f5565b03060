#!/usr/bin/env python3
"""Copy of an abstract with the shape of one east pin moved north by one M4-M6 pair pitch."""

import sys

source, target, pin = sys.argv[1:4]
shift = 0.192
inside = False
moved = 0
with open(source) as lef, open(target, "w") as out:
    for line in lef:
        words = line.split()
        if words[:1] == ["PIN"]:
            inside = words[1].replace("\\", "") == pin
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = map(float, words[1:5])
            line = f"{line[:len(line) - len(line.lstrip())]}RECT {x0:.3f} {y0 + shift:.3f} {x1:.3f} {y1 + shift:.3f} ;\n"
            moved += 1
        out.write(line)
if moved != 1:
    sys.exit(f"moved {moved} shapes of {pin}, expected one")
print(f"{target}: {pin} moved north by {shift} um")
