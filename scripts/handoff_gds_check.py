#!/usr/bin/env python3
"""The block's GDS holds every cell that its DEF places, with the kit's own content."""
import re
import sys

import klayout.db as db


def def_outline_and_masters(path):
    masters = set()
    outline = None
    in_components = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                outline = [n / units for n in numbers]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    return outline, masters


def empty_cells(layout):
    return {cell.name for cell in layout.each_cell() if cell.bbox().empty()}


def main():
    gds, def_path, top_name, kit_files = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    failures = 0
    print(f"Reading {gds}")
    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        print(f"FAIL  top cells {tops}, expected {top_name} alone")
        failures += 1
    top = layout.cell(top_name)

    # Compare the outline with the DEF's die area
    outline, masters = def_outline_and_masters(def_path)
    box = top.dbbox()
    drawn = [box.left, box.bottom, box.right, box.top]
    if outline is None or any(abs(a - b) > 0.001 for a, b in zip(drawn, outline)):
        print(f"FAIL  GDS extent {drawn} against DEF die area {outline}")
        failures += 1
    else:
        print(f"PASS  extent {drawn} um equals the DEF's die area")

    # Find every placed master with shapes of its own or below it
    missing = sorted(name for name in masters if not layout.has_cell(name) or layout.cell(name).bbox().empty())
    if missing:
        print(f"FAIL  {len(missing)} placed masters missing or empty in the GDS: {missing[:10]}")
        failures += 1
    else:
        print(f"PASS  all {len(masters)} placed masters are merged with their layout")

    # Allow an empty cell only where the kit's own GDS has it empty too
    kit_empty = set()
    for path in kit_files:
        kit = db.Layout()
        kit.read(path)
        kit_empty |= empty_cells(kit)
    extra = sorted(empty_cells(layout) - kit_empty)
    if extra:
        print(f"FAIL  {len(extra)} cells are empty in the block's GDS but not in the kit's: {extra[:10]}")
        failures += 1
    else:
        print(f"PASS  {len(empty_cells(layout))} empty cells, each empty in the kit's GDS too")

    print(f"GDS CHECK {'FAILED' if failures else 'PASSED'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
