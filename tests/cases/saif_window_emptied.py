#!/usr/bin/env python3
"""Copy of an activity file whose window is empty: no duration and no transition."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as saif, open(target, "w") as out:
    for line in saif:
        line = re.sub(r"^\(DURATION \d+\)", "(DURATION 0)", line)
        line = re.sub(r"\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\)", "(T0 0) (T1 0) (TX 0) (TC 0)", line)
        out.write(line)
print(f"Activity with an empty window written to {target}")
