#!/usr/bin/env python3
"""Copy of sign-off's current files with one rail's currents scaled up"""

import shutil
import sys
from pathlib import Path

source, target, rail, factor = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], float(sys.argv[4])
target.mkdir(parents=True, exist_ok=True)
for path in source.glob("*.current.csv"):
    shutil.copy(path, target / path.name)

# Multiply the last column of every row but the header
path = target / f"{rail}.current.csv"
lines = path.read_text().splitlines()
scaled = [lines[0]]
for line in lines[1:]:
    fields = line.split(",")
    fields[-1] = f"{float(fields[-1]) * factor:.3e}"
    scaled.append(",".join(fields))
path.write_text("\n".join(scaled) + "\n")
print(f"Wrote {path} with every current times {factor:g}")
