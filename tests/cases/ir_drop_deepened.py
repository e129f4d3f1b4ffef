#!/usr/bin/env python3
"""Copy of sign-off's drop data with one instance 25 mV below its rail"""

import csv
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for path in source.glob("*.current.csv"):
    shutil.copy(path, target / path.name)
for path in source.glob("*.voltage.csv"):
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    fields = list(rows[0].keys())

    # Move the first instance 25 mV away from its rail's nominal voltage
    nominal = 1.2 if float(rows[len(rows) // 2]["Voltage"]) > 0.6 else 0.0
    rows[0]["Voltage"] = f"{nominal - 0.025 if nominal else 0.025:.6f}"
    with open(target / path.name, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    print(f"Wrote {target / path.name} with {rows[0]['Instance']} at {rows[0]['Voltage']} V")
