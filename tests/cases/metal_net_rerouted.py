#!/usr/bin/env python3
# Changed net whose old wiring is moved one track over, as a whole-net reroute leaves it

import re
import sys

start_path, final_path, net, out = sys.argv[1:5]


def statement(text, name):
    begin = text.index(f"\n    - {name} ")
    return begin, text.index(";\n", begin) + 2


start = open(start_path).read()
final = open(final_path).read()
begin, end = statement(start, net)
old_lines = {line.strip().removeprefix("+ ROUTED ").removeprefix("NEW ").rstrip(" ;")
             for line in start[begin:end].splitlines()}

# Move every line of wiring that the start had by 0.48 um in x
begin, end = statement(final, net)
lines = final[begin:end].split("\n")
moved = 0
for index, line in enumerate(lines):
    body = line.strip().removeprefix("+ ROUTED ").removeprefix("NEW ").rstrip(" ;")
    if line.strip().startswith(("+ ROUTED", "NEW")) and body in old_lines:
        lines[index] = re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + 480} ", line)
        moved += 1
if not moved:
    sys.exit(f"no old wiring on {net}")
open(out, "w").write(final[:begin] + "\n".join(lines) + final[end:])
print(f"Moved {moved} old wires and vias of {net} by 0.48 um into {out}")
