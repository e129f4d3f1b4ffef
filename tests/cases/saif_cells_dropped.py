#!/usr/bin/env python3
"""Copy of a pin activity file without every Nth cell."""

import sys

source, step, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
dropped = 0
cells = 0
skipping = False
depth = 0
with open(source) as saif, open(target, "w") as out:
    for line in saif:
        if line.startswith("(INSTANCE ") and depth >= 2:
            cells += 1
            skipping = cells % step == 0
            dropped += skipping
        if line.startswith("(INSTANCE ") or line.startswith("(NET"):
            depth += 1
        elif line.strip() == ")":
            depth -= 1
        if not skipping:
            out.write(line)
        if skipping and depth == 2:
            skipping = False
print(f"{dropped} of {cells} cells left out of {target}")
