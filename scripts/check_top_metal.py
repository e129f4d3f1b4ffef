#!/usr/bin/env python3
"""No TopMetal2 in the block's GDS"""

import sys

import klayout.db as db

# TopVia2 and TopMetal2 in the kit's GDS layer numbers, every datatype
RESERVED = {133: "TopVia2", 134: "TopMetal2"}


def main():
    path = sys.argv[1]
    print(f"Reading {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in RESERVED:
            continue
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            print(f"FAIL  {count} shapes on {RESERVED[info.layer]} ({info.layer}/{info.datatype})")
            found += count
    if found:
        print(f"TOP METAL CHECK FAILED: {found} shapes on layers that belong to the chip")
        return 1
    print(f"PASS  nothing on TopVia2 or TopMetal2 in {top.name}")
    print("TOP METAL CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
