#!/usr/bin/env python3
# Comparison of a metal-only change with its start

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "metal"))
from def_geometry import (DefFile, Design, NetStatement, Technology, component_place,  # noqa: E402
                          conducting, connected_groups, on_pins, shapes_touch)

BRANCH_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"}
HELD_LAYERS = {"Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}


def layers_of(element):
    return {shape[0] for shape in element.shapes}


def joined(design, elements, pins):
    """The groups of pins that the wiring joins, and the elements that touch no pin's group."""
    nodes = [design.pin_shapes(*pin) for pin in pins] + \
        [conducting(element.shapes, design.technology) for element in elements]
    groups = connected_groups(nodes)
    pin_groups = [[pins[index] for index in group if index < len(pins)] for group in groups]
    floating = [elements[index - len(pins)] for group in groups if all(index >= len(pins) for index in group)
                for index in group]
    return [group for group in pin_groups if group], floating


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the metal-only change")
    parser.add_argument("--final", required=True, help="DEF after it")
    parser.add_argument("--lef", action="append", default=None, help="LEF files; LEFS from the environment else")
    parser.add_argument("--report", help="write the figures of each changed net to this file")
    args = parser.parse_args()

    lefs = args.lef or os.environ.get("LEFS", "").split()
    if not lefs:
        print("METAL COMPARISON FAIL: no LEF files given")
        return 1
    technology = Technology(lefs)
    print(f"Reading {args.start}")
    start = DefFile(args.start)
    print(f"Reading {args.final}")
    final = DefFile(args.final)
    start_design = Design(start, technology)
    final_design = Design(final, technology)
    faults = []

    # Cells, fill included, by name, master and place
    added = sorted(set(final.components) - set(start.components))
    removed = sorted(set(start.components) - set(final.components))
    resized, moved = [], []
    for name in set(start.components) & set(final.components):
        before, after = component_place(start.components[name]), component_place(final.components[name])
        if before[0] != after[0]:
            resized.append(name)
        if before[1] != after[1]:
            moved.append(name)
    for label, names in (("added", added), ("removed", removed), ("resized", sorted(resized)),
                         ("moved", sorted(moved))):
        print(f"cells {label:34s} {len(names):8d}")
        for name in names[:10]:
            print(f"  cell {label}: {name}")
        if names:
            faults.append(f"{len(names)} cells {label}")

    # Everything outside the cells and the signal nets: grid, pins, outline, rows, tracks, vias, blockages
    start_text = [value for kind, value in start.parts if kind == "text"]
    final_text = [value for kind, value in final.parts if kind == "text"]
    for label, equal in (("special nets (grid on Metal5, TopVia1, TopMetal1)",
                          start.sections.get("SPECIALNETS") == final.sections.get("SPECIALNETS")),
                         ("pins", start.sections.get("PINS") == final.sections.get("PINS")),
                         ("die, rows, tracks, vias, rules, blockages", start_text == final_text)):
        print(f"{label:42s} {'equal' if equal else 'DIFFERENT'}")
        if not equal:
            faults.append(f"{label} differ")

    # Nets whose pins did not change keep their wiring
    changed = {}
    rewired = []
    for name in sorted(set(start.nets) | set(final.nets)):
        before = NetStatement(start.nets[name]) if name in start.nets else None
        after = NetStatement(final.nets[name]) if name in final.nets else None
        pins_before = set(before.pins) if before else set()
        pins_after = set(after.pins) if after else set()
        if pins_before != pins_after:
            changed[name] = (pins_before, pins_after)
        elif before.wiring != after.wiring:
            keys_before = collections.Counter(e.key for e in start_design.elements(name))
            keys_after = collections.Counter(e.key for e in final_design.elements(name))
            if keys_before != keys_after:
                rewired.append(name)
    print(f"{'nets whose pins changed':42s} {len(changed):8d}")
    print(f"{'other nets with other wiring':42s} {len(rewired):8d}")
    for name in rewired[:20]:
        print(f"  wiring changed without a change of pins: {name}")
    if rewired:
        faults.append(f"{len(rewired)} nets whose pins did not change have other wiring")

    # Each changed net: old wiring kept but for the branches of its lost pins, new wiring on Metal1 to Metal4
    rows = []
    for name, (pins_before, pins_after) in changed.items():
        old = start_design.elements(name) if name in start.nets else []
        new = final_design.elements(name) if name in final.nets else []
        old_keys = {element.key for element in old}
        new_keys = {element.key for element in new}
        kept = [element for element in old if element.key in new_keys]
        lost_wiring = [element for element in old if element.key not in new_keys]
        gained_wiring = [element for element in new if element.key not in old_keys]
        kept_pins = sorted(pins_before & pins_after)
        lost_pins = sorted(pins_before - pins_after)
        net_faults = []

        # Old wiring still joins the pins that the net kept, but where a piece on or over a lost pin was cut
        lost_pin_shapes = [shape for pin in lost_pins for shape in start_design.pin_shapes(*pin)]
        touching = [element for element in old if on_pins(element, lost_pin_shapes, technology)]
        rejoined = 0
        if len(kept_pins) > 1:
            groups, _ = joined(start_design, kept, kept_pins)
            if len(groups) > 1:
                touching_keys = {element.key for element in touching}
                allowed, _ = joined(start_design, [element for element in old if element.key not in touching_keys],
                                    kept_pins)
                if any(not any(set(group) <= set(kept_group) for kept_group in groups) for group in allowed):
                    net_faults.append(f"its kept wiring no longer joins its {len(kept_pins)} kept pins "
                                      f"({len(groups)} groups, {len(allowed)} once the pieces on lost pins are "
                                      f"cut), so it was rerouted")
                rejoined = len(groups) - 1

        # Removed wiring served only lost pins
        if lost_wiring:
            lost_shapes = [start_design.pin_shapes(*pin) for pin in lost_pins]
            nodes = lost_shapes + [conducting(element.shapes, technology) for element in lost_wiring]
            for group in connected_groups(nodes):
                if all(index >= len(lost_shapes) for index in group):
                    net_faults.append(f"{len(group)} removed wires or vias reach no pin that it lost")

        # New wiring on the branch layers, old Metal5 kept
        high = [element for element in gained_wiring if layers_of(element) - BRANCH_LAYERS]
        if high:
            net_faults.append(f"{len(high)} new wires or vias above Metal4, as {high[0]}")
        high_lost = [element for element in lost_wiring if layers_of(element) & HELD_LAYERS]
        if high_lost:
            net_faults.append(f"{len(high_lost)} Metal5 or Via4 shapes removed, as {high_lost[0]}")

        # The final wiring joins every pin, leaves no piece afloat and no longer touches a pin that left
        if name in final.nets and len(pins_after) > 1:
            groups, floating = joined(final_design, new, sorted(pins_after))
            if len(groups) > 1:
                net_faults.append(f"its wiring leaves its pins in {len(groups)} groups")
            if floating:
                net_faults.append(f"{len(floating)} wires or vias touch none of its pins")
        for pin in lost_pins:
            if any(shapes_touch(final_design.pin_shapes(*pin), element.shapes) for element in new):
                net_faults.append(f"its wiring still touches {pin[0]}/{pin[1]}, which left it")

        kinds = collections.Counter(element.kind for element in lost_wiring)
        added_kinds = collections.Counter(element.kind for element in gained_wiring)
        metal5 = sum(1 for element in kept if layers_of(element) & HELD_LAYERS)
        result = "FAIL" if net_faults else "new" if name not in start.nets else \
            "removed" if name not in final.nets else "branch" if pins_after - pins_before or rejoined else "pruned"
        rows.append((name, len(lost_pins), len(pins_after - pins_before), len(old), len(kept), kinds,
                     added_kinds, metal5, rejoined, result, net_faults))
        faults += [f"{name}: {fault}" for fault in net_faults]

    # Figures of each changed net
    header = ("net", "pins_lost", "pins_gained", "elements_before", "kept", "removed_wires", "removed_vias",
              "removed_patches", "added_wires", "added_vias", "added_patches", "metal5_kept", "groups_rejoined",
              "result")
    lines = [" ".join(header)]
    for name, lost, gained, before, kept, kinds, added_kinds, metal5, rejoined, result, _ in rows:
        lines.append(" ".join(str(value) for value in (
            name, lost, gained, before, kept, kinds["wire"], kinds["via"], kinds["patch"],
            added_kinds["wire"], added_kinds["via"], added_kinds["patch"], metal5, rejoined, result)))
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for row in rows:
        for fault in row[-1]:
            print(f"  {row[0]}: {fault}")

    if faults:
        print(f"METAL COMPARISON FAIL: {len(faults)} faults, as {faults[0]}")
        return 1
    print(f"METAL COMPARISON PASS: {len(changed)} changed nets kept their wiring but for the branches of lost pins "
          f"and gained branches on Metal1 to Metal4 only; no cell, fill, grid, pin or other net changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
