#!/usr/bin/env python3
"""Copy of a Liberty view with the rising setup constraint of one pin shifted by a given number of ps."""

import re
import sys

source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
state = "outside"
shifted = 0
with open(source) as lib, open(target, "w") as out:
    for line in lib:
        words = line.strip()
        if words.startswith("pin("):
            state = "pin" if words.startswith(f'pin("{pin}")') else "outside"
        elif state == "pin" and words == "timing_type : setup_rising;":
            state = "setup"
        elif state == "setup" and words.startswith("rise_constraint"):
            state = "rise"
        elif state == "rise" and words.startswith("values("):
            value = float(re.search(r'values\("([-0-9.eE+]+)"\)', words).group(1))
            line = line.replace(words, f'values("{value + shift:.5f}");')
            shifted += 1
            state = "outside"
        out.write(line)
if shifted != 1:
    sys.exit(f"shifted {shifted} setup arcs of {pin}, expected one")
print(f"{target}: rising setup constraint of {pin} shifted by {shift:g} ps")
