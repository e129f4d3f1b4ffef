#!/usr/bin/env python3
"""Named cells of one unit in a layout"""
import argparse
import collections
import os
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", metavar="DEF", help="layout to read")
parser.add_argument("prefix", help="start of the unit's instance names, such as u_dct.")
platform = os.environ.get("PLATFORM_DIR",
                          os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2"))
parser.add_argument("--lef", default=os.path.join(platform, "lef/sg13g2_stdcell.lef"), help="standard-cell LEF")
args = parser.parse_args()

# Read the cell sizes
size = {}
macro = None
for line in open(args.lef):
    match = re.match(r"\s*MACRO (\S+)", line)
    if match:
        macro = match.group(1)
    match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
    if match and macro:
        size[macro] = float(match.group(1)) * float(match.group(2))

# Count the unit's components by cell
count = collections.Counter()
area = collections.Counter()
inside = False
for line in open(args.def_file):
    if line.startswith("COMPONENTS"):
        inside = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
    if match and match.group(1).startswith(args.prefix):
        count[match.group(2)] += 1
        area[match.group(2)] += size.get(match.group(2), 0.0)

for cell, value in area.most_common():
    print(f"{cell:24s} {count[cell]:6d} {value:11.1f}")
print(f"{'total':24s} {sum(count.values()):6d} {sum(area.values()):11.1f}")
