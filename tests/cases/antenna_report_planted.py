#!/usr/bin/env python3
"""Antenna report database with one marker, and one with no rule at all, for the marker check's negative run"""

import sys

out_marker, out_empty = sys.argv[1:3]
with open(out_marker, "w") as handle:
    handle.write("""<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <categories>
  <category><name>Ant.b_Metal3</name><description>planted marker</description></category>
 </categories>
 <cells><cell><name>venc</name></cell></cells>
 <items>
  <item><category>'Ant.b_Metal3'</category><cell>venc</cell><visited>false</visited><multiplicity>1</multiplicity>
   <values><value>polygon: (1000,1000;1000,1002;1002,1002;1002,1000)</value></values></item>
 </items>
</report-database>
""")
with open(out_empty, "w") as handle:
    handle.write("""<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <categories/>
 <cells/>
 <items/>
</report-database>
""")
print(f"Wrote {out_marker} with one marker and {out_empty} with no rule")
