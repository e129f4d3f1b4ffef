#!/usr/bin/env python3
# Excerpt of a metal-only change for the layout checks' negative run

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "metal"))
from def_geometry import DefFile, NetStatement, component_place  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("start", help="spare base DEF")
parser.add_argument("final", help="metal-only DEF")
parser.add_argument("changes", help="per-net report of the prune step (first column: net)")
parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                    help="area in um whose cells are kept")
parser.add_argument("--out", required=True, help="folder for start.def, final.def and nets.txt")
args = parser.parse_args()


def inside(definition, point):
    x1, y1, x2, y2 = (round(value * definition.units) for value in args.box)
    return x1 <= point[0] <= x2 and y1 <= point[1] <= y2


def excerpt(definition):
    """Keep the cells placed in the box and the nets whose every pin is on one of them."""
    components = {}
    for name, statement in definition.components.items():
        place = component_place(statement)[1]
        if place and inside(definition, place[1:3]):
            components[name] = statement
    nets = {}
    for name, statement in definition.nets.items():
        pins = NetStatement(statement).pins
        if len(pins) > 1 and all(instance in components for instance, _ in pins):
            nets[name] = statement
    definition.sections["COMPONENTS"] = components
    definition.sections["NETS"] = nets
    definition.sections["PINS"] = {}
    definition.sections["SPECIALNETS"] = {}

    # Drop the rows, blockages and other text that lie outside the excerpt
    y1, y2 = round(args.box[1] * definition.units), round(args.box[3] * definition.units)
    parts = []
    skipping = False
    for kind, value in definition.parts:
        if kind == "text":
            stripped = value.strip()
            if stripped.startswith("BLOCKAGES "):
                skipping = True
            if skipping:
                skipping = stripped != "END BLOCKAGES"
                continue
            row = re.match(r"ROW \S+ \S+ -?\d+ (-?\d+) ", stripped)
            if row and not y1 - 4000 <= int(row.group(1)) <= y2:
                continue
        parts.append((kind, value))
    definition.parts = parts
    return components, nets


os.makedirs(args.out, exist_ok=True)
kept = {}
for label, path in (("start", args.start), ("final", args.final)):
    definition = DefFile(path)
    components, nets = excerpt(definition)
    kept[label] = set(nets)
    written = os.path.join(args.out, f"{label}.def")
    definition.write(written)
    print(f"{label}: {len(components)} cells and {len(nets)} nets of {path} in {written}")

# Changed nets that the excerpt holds whole
with open(args.changes) as handle:
    lines = handle.read().splitlines()
changed = [line for line in lines[1:] if line.split() and line.split()[0] in kept["final"]]
with open(os.path.join(args.out, "nets.txt"), "w") as handle:
    handle.write("\n".join([lines[0]] + changed) + "\n")
print(f"{len(changed)} changed nets in {os.path.join(args.out, 'nets.txt')}: "
      + " ".join(line.split()[0] for line in changed))
