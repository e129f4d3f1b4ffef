#!/usr/bin/env python3
"""Area of a unit synthesis by kind of cell"""
import os
import re
import sys

# Read the synthesis folder that dct_synth.sh wrote
out = sys.argv[1]
mux_area = 18.144
groups = {"registers": 0.0, "hold muxes": 0.0, "latches": 0.0, "clock gates": 0.0, "macros": 0.0, "logic": 0.0}
counts = dict.fromkeys(groups, 0)
total = None

# Sort the cell report's lines by kind
for line in open(os.path.join(out, "cells.rpt")):
    match = re.match(r"\s+(\d+)\s+([\d.]+)\s+cells\s*$", line)
    if match:
        total = (int(match.group(1)), float(match.group(2)))
        continue
    match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
    if not match:
        continue
    number, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
    if cell.startswith("sg13g2_dfr"):
        kind = "registers"
    elif cell.startswith("sg13g2_dlh") or cell.startswith("sg13g2_dll"):
        kind = "latches"
    elif "lgcp" in cell:
        kind = "clock gates"
    elif cell.startswith("RM_"):
        kind = "macros"
    elif cell.startswith("sg13g2_"):
        kind = "logic"
    else:
        continue
    groups[kind] += area
    counts[kind] += number

# Count the instantiated hold multiplexers apart from the rest of the logic
netlist = [name for name in os.listdir(out) if name.endswith(".v")][0]
holds = len(re.findall(r"sg13g2_mux2_1\s+\S*u_hold", open(os.path.join(out, netlist)).read()))
groups["hold muxes"] = holds * mux_area
counts["hold muxes"] = holds
groups["logic"] -= groups["hold muxes"]
counts["logic"] -= holds

for kind in groups:
    print(f"{kind:12s} {counts[kind]:6d} {groups[kind]:11.1f}")
print(f"{'total':12s} {total[0]:6d} {total[1]:11.1f}")
standard = total[1] - groups["macros"]
print(f"standard cells {standard:.1f} um2, at 56% utilization {standard / 0.56:.1f} um2")
