#!/usr/bin/env python3
"""Copy of a DEF with the first routed wire of one net moved by one track, for the DEF comparison's negative run"""

import re
import sys

source, net, out = sys.argv[1:4]
text = open(source).read()
start = text.index(f"\n    - {net} ")
end = text.index(";", start)
statement = text[start:end]
match = re.search(r"\+ ROUTED (\S+) \( (\d+) (\d+) \)", statement)
if not match:
    sys.exit(f"no routed wire on {net}")
moved = statement.replace(match.group(0), f"+ ROUTED {match.group(1)} ( {int(match.group(2)) + 480} {match.group(3)} )", 1)
open(out, "w").write(text[:start] + moved + text[end:])
print(f"Moved the first wire of {net} by 0.48 um into {out}")
