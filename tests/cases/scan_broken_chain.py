#!/usr/bin/env python3
"""Copy of a netlist with one scan flop left out of its chain"""

import re
import sys

netlist_path, chains_path, out_path = sys.argv[1:4]
chain = "2"
position = 500

# Find the flop at the position and the one after it
members = {}
with open(chains_path) as f:
    for line in f:
        fields = line.split()
        if len(fields) == 5 and fields[0] == chain and fields[4] == "flop":
            members[int(fields[1])] = fields[2].replace("\\", "")
skipped = members[position]
follower = members[position + 1]

# Connect the follower's scan input to the skipped flop's scan input
text = open(netlist_path).read()


def instance(name):
    match = re.search(r"\\" + re.escape(name) + r" +\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"no instance {name} in {netlist_path}")
    return match


scan_input = re.search(r"\.SCD\(([^()]*)\)", instance(skipped).group(1)).group(1)
body = instance(follower)
patched = re.sub(r"\.SCD\([^()]*\)", lambda match: ".SCD(" + scan_input + ")", body.group(0))
text = text[:body.start()] + patched + text[body.end():]
open(out_path, "w").write(text)
print(f"Wrote {out_path} with {skipped} left out of chain {chain} after position {position - 1}")
