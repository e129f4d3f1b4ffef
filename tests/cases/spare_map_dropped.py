#!/usr/bin/env python3
"""Copy of a spare map with its first spare left out, for the floorplan check's negative run"""

import sys

source, target = sys.argv[1], sys.argv[2]

# Copy every line but the first spare's
dropped = None
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        fields = line.split()
        if dropped is None and fields and not fields[0].startswith("#"):
            dropped = fields[0]
            continue
        out.write(line)
if dropped is None:
    sys.exit(f"{source} lists no spare")
print(f"Left {dropped} out of {target}")
