#!/usr/bin/env python3
"""Copy of sign-off's current files with one row cut short"""

import shutil
import sys
from pathlib import Path

source, target, rail = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
target.mkdir(parents=True, exist_ok=True)
for path in source.glob("*.current.csv"):
    shutil.copy(path, target / path.name)

# Drop the current and its comma from the row in the middle of the file
path = target / f"{rail}.current.csv"
lines = path.read_text().splitlines()
middle = len(lines) // 2
lines[middle] = lines[middle].rsplit(",", 1)[0]
path.write_text("\n".join(lines) + "\n")
print(f"Wrote {path} with line {middle + 1} cut to {lines[middle]!r}")
