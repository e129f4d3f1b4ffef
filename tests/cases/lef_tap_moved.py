#!/usr/bin/env python3
"""Copy an abstract with the first supply tap moved 10 um east."""
import sys

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
in_supply = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["USE"] and words[1:2] in (["POWER"], ["GROUND"]):
        in_supply = True
    if in_supply and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        lines[index] = line.replace(" ".join(words[1:5]), f"{x0 + 10:g} {y0:g} {x1 + 10:g} {y1:g}")
        print(f"moved the tap at {x0:g} {y0:g} to {x0 + 10:g} {y0:g}")
        break
else:
    sys.exit("no supply tap found")
open(target, "w").write("\n".join(lines))
