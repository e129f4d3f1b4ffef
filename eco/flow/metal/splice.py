#!/usr/bin/env python3
# Branch wiring spliced into the pruned DEF

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_geometry import DefFile, Design, Technology, covered, net_text  # noqa: E402

BRANCH_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pruned")
    parser.add_argument("routed", help="DEF of the branch session")
    parser.add_argument("--lef", action="append", default=None, help="LEF files; LEFS from the environment else")
    parser.add_argument("--routes", required=True, help="route list of the prune step")
    parser.add_argument("--branches", required=True, help="branch nets of the session and the nets they join")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lefs = args.lef or os.environ.get("LEFS", "").split()
    if not lefs:
        sys.exit("SPLICE FAIL: no LEF files given")
    technology = Technology(lefs)
    print(f"Reading {args.pruned}")
    pruned = DefFile(args.pruned)
    print(f"Reading {args.routed}")
    routed = DefFile(args.routed)
    pruned_design = Design(pruned, technology)
    routed_design = Design(routed, technology)

    # Pair each routed net of the session with the net whose statement takes its wiring
    sources = {}
    for line in open(args.branches):
        words = line.split()
        if words:
            sources[words[1]] = words[0]
    for line in open(args.routes):
        words = line.split()
        if words and words[0] == "whole":
            sources[words[1]] = words[1]
    branched = {line.split()[1] for line in open(args.routes) if line.startswith("landing ")}
    missing = sorted(branched - set(sources))
    if missing:
        sys.exit(f"SPLICE FAIL: the session made no branch net for {len(missing)} nets, as {missing[0]}")

    # Append each session net's wires to its net, which keeps its own wiring first
    faults = []
    for name, source in sorted(sources.items()):
        if source not in routed.nets:
            faults.append(f"the session has no net {source}")
            continue
        added = routed_design.elements(source)
        if not added:
            faults.append(f"the session left {source} unrouted")
            continue
        above = [element for element in added if any(shape[0] not in BRANCH_LAYERS for shape in element.shapes)]
        if above:
            faults.append(f"{source} has {len(above)} wires or vias above Metal4, as {above[0]}")
        statement = pruned_design.statement(name)
        kept = pruned_design.elements(name)
        known = {element.key for element in kept}

        # Leave out the patches that the router drew under the landing, whose metal the net already has
        old_shapes = [shape for element in kept for shape in element.shapes]
        new = [element for element in added if element.key not in known and
               not (element.kind == "patch" and covered(element.shapes[0], old_shapes))]
        pruned.nets[name] = net_text(statement.head, kept + new, statement.tail)
        print(f"  {name}: kept {len(kept)}, added {len(new)} wires, vias and patches from {source}, left out "
              f"{len(added) - len(new)} that repeat its metal")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        sys.exit(f"SPLICE FAIL: {len(faults)} faults")
    pruned.write(args.out)
    print(f"Spliced {len(sources)} nets into {args.out}")


if __name__ == "__main__":
    main()
