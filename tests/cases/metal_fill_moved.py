#!/usr/bin/env python3
# Copy of a DEF with its first fill cell moved by one site

import re
import sys

source, out = sys.argv[1:3]
text = open(source).read()
match = re.search(r"\n    - (\S+) sg13g2_fill_\d+ [^;]*?\+ PLACED \( (\d+) (\d+) \)", text)
if not match:
    sys.exit("no fill cell")
moved = match.group(0).replace(f"( {match.group(2)} ", f"( {int(match.group(2)) + 480} ")
open(out, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"Moved fill cell {match.group(1)} by 0.48 um into {out}")
