#!/usr/bin/env python3
# Dangling branches of a metal-only change

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_geometry import (DefFile, Design, NetStatement, Technology, component_place,  # noqa: E402
                          conducting, connected_groups, connected_pairs, net_text, on_pins, shapes_touch,
                          union_area)

LANDING_LAYERS = ("Metal2", "Metal3", "Metal4")
TIE_LAYERS = ("Metal1", "Via1", "Metal2")
GUIDE_MARGIN = 6000
GRID = 5


def pin_changes(start, target):
    """Pins lost, gained and kept by every net whose pins differ."""
    changes = {}
    for name in sorted(set(start.nets) | set(target.nets)):
        before = set(NetStatement(start.nets[name]).pins) if name in start.nets else set()
        after = set(NetStatement(target.nets[name]).pins) if name in target.nets else set()
        if before != after:
            changes[name] = {"lost": sorted(before - after), "gained": sorted(after - before),
                             "kept": sorted(before & after), "new": name not in start.nets,
                             "gone": name not in target.nets}
    return changes


def base_faults(start, target):
    """Differences that make the target more than a metal-only change of the start."""
    faults = []
    if set(start.components) != set(target.components):
        faults.append("the components differ")
    else:
        moved = [name for name in start.components
                 if component_place(start.components[name]) != component_place(target.components[name])]
        if moved:
            faults.append(f"{len(moved)} components differ in master or place, as {moved[0]}")
    for section in ("PINS", "SPECIALNETS"):
        if start.sections.get(section) != target.sections.get(section):
            faults.append(f"{section} differ")
    if [value for kind, value in start.parts if kind == "text"] != \
            [value for kind, value in target.parts if kind == "text"]:
        faults.append("the die, rows, tracks, vias or blockages differ")
    return faults


def prune(elements, kept_shapes, lost_shapes, technology):
    """Kept and removed elements, once every piece that served only the lost pins is gone.

    From the lost pins on, a wire goes once one of its ends touches nothing that stays, and a via once one of its
    pads does. A patch holds an end only where it also touches a kept pin or another wire or via.
    """
    count = len(elements)
    shapes = [conducting(element.shapes, technology) for element in elements]
    neighbours = [set() for _ in range(count)]
    for first, second in connected_pairs(shapes):
        neighbours[first].add(second)
        neighbours[second].add(first)
    patch = [element.kind == "patch" for element in elements]
    alive = [True] * count

    def held(index, end):
        if shapes_touch(end, kept_shapes):
            return True
        for other in neighbours[index]:
            if not alive[other] or not shapes_touch(end, shapes[other]):
                continue
            if not patch[other] or shapes_touch(shapes[other], kept_shapes):
                return True
            if any(third != index and alive[third] and not patch[third] for third in neighbours[other]):
                return True
        return False

    overhangs = []
    queue = [index for index in range(count) if shapes_touch(shapes[index], lost_shapes)]
    while queue:
        index = queue.pop()
        if not alive[index] or patch[index]:
            continue
        dead = [end for end in elements[index].ends if not held(index, end)]
        if not dead:
            continue

        # A wire whose dead end is not its only loose part also carries other wiring along its length
        if elements[index].kind == "wire" and len(dead) == 1:
            live_end = [end for end in elements[index].ends if end is not dead[0]][0]
            beyond = [other for other in neighbours[index] if alive[other] and not patch[other]
                      and not shapes_touch(shapes[other], live_end)]
            if beyond:
                overhangs.append(elements[index])
                continue
        alive[index] = False
        queue.extend(neighbours[index])

    # Drop a patch that touches no kept wire or via, and one beside a removed piece that would now stand out as a
    # sliver: such a patch filled a gap that went with the removed piece.
    gone = {index for index in range(count) if not alive[index]}
    for index in range(count):
        if not alive[index] or not patch[index]:
            continue
        kept_beside = [shape for other in neighbours[index] if alive[other] and not patch[other]
                       for shape in shapes[other]]
        if not kept_beside:
            alive[index] = False
        elif any(other in gone for other in neighbours[index]):
            width = technology.layers[elements[index].layer]["width"]
            alive[index] = not slivers(shapes[index][0], kept_beside, width)
    kept = [elements[index] for index in range(count) if alive[index]]
    removed = [elements[index] for index in range(count) if not alive[index]]
    return kept, removed, overhangs


def cut(elements, kept_shapes, lost_shapes, technology, covering):
    """Kept and cut elements, once every piece on a lost pin, or also over one, is gone with the pieces that
    then lead nowhere.

    A piece that touches a lost pin cannot stay even where it also serves kept pins, because it would short the
    net to the pin's new net. A wire on the layer just above a lost pin covers the pin's access, where the new
    net's via would short it, so it goes as well when covering is set. The wires and vias behind the cut that
    now end in nothing go with it, as in the prune.
    """
    touching = [element for element in elements if on_pins(element, lost_shapes, technology, covering)]
    if not touching:
        return elements, [], []
    keys = {element.key for element in touching}
    rest = [element for element in elements if element.key not in keys]
    cut_shapes = [shape for element in touching for shape in conducting(element.shapes, technology)]
    kept, removed, overhangs = prune(rest, kept_shapes, cut_shapes, technology)
    return kept, touching + removed, overhangs


def pin_groups(design, elements, pins):
    """Groups of pins that the wiring joins, each with the indices of its elements; wiring that joins no pin is
    left out."""
    nodes = [design.pin_shapes(*pin) for pin in pins] + \
        [conducting(element.shapes, design.technology) for element in elements]
    groups = []
    for group in connected_groups(nodes):
        members = [pins[index] for index in group if index < len(pins)]
        if members:
            groups.append((members, [index - len(pins) for index in group if index >= len(pins)]))
    return groups


def tree_pins(design, elements, pins):
    """Pins on the net's remaining tree, the wired group that holds its driver or else the most pins, and the
    pins that the wiring no longer joins to it."""
    groups = pin_groups(design, elements, pins)
    if len(groups) < 2:
        return pins, []

    def drives(group):
        for instance, pin in group[0]:
            if instance == "PIN":
                continue
            master = design.place(instance)[0]
            if design.technology.macros[master]["directions"].get(pin) == "OUTPUT":
                return True
        return False

    tree = max(groups, key=lambda group: (len(group[1]) > 0, drives(group), len(group[0])))
    return tree[0], [pin for group in groups if group is not tree for pin in group[0]]


def slivers(patch, kept, width):
    """True where a part of the patch outside the kept metal is narrower than the width and has no kept metal
    along either of its long sides."""
    layer = patch[0]
    kept = [shape for shape in kept if shape[0] == layer]
    xs = sorted({patch[1], patch[3]} | {value for shape in kept for value in (shape[1], shape[3])
                                        if patch[1] < value < patch[3]})
    ys = sorted({patch[2], patch[4]} | {value for shape in kept for value in (shape[2], shape[4])
                                        if patch[2] < value < patch[4]})

    def covered(x, y):
        return any(shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4] for shape in kept)

    free = {(column, row) for column in range(len(xs) - 1) for row in range(len(ys) - 1)
            if not covered((xs[column] + xs[column + 1]) / 2, (ys[row] + ys[row + 1]) / 2)}
    for column, row in free:
        middle_y = (ys[row] + ys[row + 1]) / 2
        middle_x = (xs[column] + xs[column + 1]) / 2
        first, last = column, column
        while (first - 1, row) in free:
            first -= 1
        while (last + 1, row) in free:
            last += 1
        if xs[last + 1] - xs[first] < width and not covered(xs[first] - 1, middle_y) and \
                not covered(xs[last + 1] + 1, middle_y):
            return True
        first, last = row, row
        while (column, first - 1) in free:
            first -= 1
        while (column, last + 1) in free:
            last += 1
        if ys[last + 1] - ys[first] < width and not covered(middle_x, ys[first] - 1) and \
                not covered(middle_x, ys[last + 1] + 1):
            return True
    return False


def area_patches(kept, removed, reader):
    """Patches that give back the least area to kept metal that lost its wire, each inside a removed wire."""
    technology = reader.technology
    patches = []
    for layer in technology.routing:
        least = technology.layers[layer]["area"]
        removed_wires = [element for element in removed if element.kind == "wire" and element.layer == layer]
        if not least or not removed_wires:
            continue
        shapes = [shape for element in kept for shape in element.shapes if shape[0] == layer]
        for group in connected_groups([[shape] for shape in shapes]):
            piece = [shapes[index] for index in group]
            area = union_area(piece)
            touching = [wire for wire in removed_wires if shapes_touch(piece, wire.shapes)]
            if area >= least or not touching:
                continue
            wire = max(touching, key=lambda element: union_area(element.shapes))
            patches.append(reader.patch(layer, *stub(piece, wire.shapes[0], least - area), False, None))
    return patches


def stub(piece, wire, missing):
    """Origin and offsets of the part of a removed wire, next to the piece, that holds the missing area."""
    _, x1, y1, x2, y2 = wire
    left = min(shape[1] for shape in piece)
    low = min(shape[2] for shape in piece)
    right = max(shape[3] for shape in piece)
    high = max(shape[4] for shape in piece)
    if x2 - x1 > y2 - y1:
        length = -(-missing // (y2 - y1) // GRID) * GRID
        start, end = (right, min(right + length, x2)) if x2 > right else (max(left - length, x1), left)
        return (start, y1), (0, 0, end - start, y2 - y1)
    length = -(-missing // (x2 - x1) // GRID) * GRID
    start, end = (high, min(high + length, y2)) if y2 > high else (max(low - length, y1), low)
    return (x1, start), (0, 0, x2 - x1, end - start)


def landing(elements, kept_shapes, targets):
    """Layer, shapes and reach points of the wiring, joined on one layer of Metal2 to Metal4, whose wires lie
    nearest the targets (lists of shapes); None if every such piece touches a pin or has no wire."""
    best = None
    for layer in LANDING_LAYERS:
        shapes = [(shape, element.kind == "wire") for element in elements for shape in element.shapes
                  if shape[0] == layer]
        for group in connected_groups([[shape] for shape, _ in shapes]):
            component = [shapes[index][0] for index in group]
            wires = [shapes[index][0] for index in group if shapes[index][1]]
            if not wires or shapes_touch(component, kept_shapes) or \
                    any(shapes_touch(component, target) for target in targets):
                continue
            reach = [min((gap(shape, target_shape), nearest_point(shape, target_shape)) for shape in wires
                         for target_shape in target) for target in targets]
            cost = sum(distance for distance, _ in reach)
            if best is None or cost < best[0]:
                best = (cost, layer, component, [point for _, point in reach])
    return None if best is None else best[1:]


def region(boxes):
    """Routing region of a branch: the boxes and points it joins, with the guide margin."""
    return (min(box[0] for box in boxes) - GUIDE_MARGIN, min(box[1] for box in boxes) - GUIDE_MARGIN,
            max(box[2] for box in boxes) + GUIDE_MARGIN, max(box[3] for box in boxes) + GUIDE_MARGIN)


def nearest_point(shape, other):
    """The point of a shape nearest another shape."""
    centre_x = (other[1] + other[3]) // 2
    centre_y = (other[2] + other[4]) // 2
    return min(max(centre_x, shape[1]), shape[3]), min(max(centre_y, shape[2]), shape[4])


def gap(first, second):
    """Manhattan gap between two shapes, layers aside."""
    return max(first[1] - second[3], second[1] - first[3], 0) + max(first[2] - second[4], second[2] - first[4], 0)


def pins_joined(design, elements, pins):
    """True when the wiring joins every pin of the list into one group."""
    if len(pins) < 2:
        return True
    nodes = [design.pin_shapes(*pin) for pin in pins] + \
        [conducting(element.shapes, design.technology) for element in elements]
    for group in connected_groups(nodes):
        members = [index for index in group if index < len(pins)]
        if members:
            return len(members) == len(pins)
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("target")
    parser.add_argument("--lef", action="append", default=None, help="LEF files; LEFS from the environment else")
    parser.add_argument("--out", required=True, help="target DEF with the pruned wiring")
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True, help="route list: new pins, landing and region of each branch, "
                                                      "and the nets to route whole")
    parser.add_argument("--cuts", help="list of the pieces cut back because they touched a pin that left the net")
    args = parser.parse_args()

    lefs = args.lef or os.environ.get("LEFS", "").split()
    if not lefs:
        sys.exit("PRUNE FAIL: no LEF files given")
    technology = Technology(lefs)
    print(f"Reading {args.start}")
    start = DefFile(args.start)
    print(f"Reading {args.target}")
    target = DefFile(args.target)
    faults = base_faults(start, target)
    if faults:
        sys.exit("PRUNE FAIL: the target is not a metal-only change: " + "; ".join(faults))
    start_design = Design(start, technology)
    target_design = Design(target, technology)

    # Derive the change from the pin lists, and hold the target to the start's wiring
    changes = pin_changes(start, target)
    print(f"{len(changes)} nets change pins")
    for name in target.nets:
        if name not in start.nets:
            if target_design.statement(name).wiring:
                sys.exit(f"PRUNE FAIL: the new net {name} comes with wiring")
        elif start_design.statement(name).wiring != target_design.statement(name).wiring:
            if {e.key for e in start_design.elements(name)} != {e.key for e in target_design.elements(name)}:
                sys.exit(f"PRUNE FAIL: the target changes the wiring of {name}")

    # Prune each net that lost pins, and plan a branch for each net that gained pins
    rows = []
    routes = []
    cut_lines = []
    for name, change in changes.items():
        elements = [] if change["new"] else start_design.elements(name)
        kept, removed, overhangs, patches, cut_pieces, loose = elements, [], [], [], [], []
        rejoined, apart = [], []
        if change["lost"] and elements:
            kept_shapes = [shape for pin in change["kept"] for shape in start_design.pin_shapes(*pin)]
            lost_shapes = [shape for pin in change["lost"] for shape in start_design.pin_shapes(*pin)]
            kept, removed, overhangs = prune(elements, kept_shapes, lost_shapes, technology)

            # Cut back the kept wiring on lost pins, and over them on a net of Metal1 and Metal2 alone
            pruned = kept
            low = all(shape[0] in TIE_LAYERS for element in pruned for shape in element.shapes)
            for covering in (True, False) if low else (False,):
                kept, cut_pieces, cut_overhangs = cut(pruned, kept_shapes, lost_shapes, technology, covering)
                groups = pin_groups(start_design, kept, change["kept"])
                tree, _ = tree_pins(start_design, kept, change["kept"])
                tree_elements = [kept[index] for pins, indices in groups if pins[0] in tree for index in indices]
                if not covering or landing(tree_elements, kept_shapes, [[(None, 0, 0, 0, 0)]]):
                    break
            overhangs += cut_overhangs
            if cut_pieces:
                joined_indices = {index for _, indices in groups for index in indices}
                loose = [element for index, element in enumerate(kept) if index not in joined_indices]
                apart = [(pins, [kept[index] for index in indices]) for pins, indices in groups
                         if pins[0] not in tree]
                rejoined = [pin for pins, _ in apart for pin in pins]
                kept = [element for index, element in enumerate(kept) if index in joined_indices]
                for element in cut_pieces:
                    touched = [f"{instance}/{pin}" for instance, pin in change["lost"]
                               if on_pins(element, start_design.pin_shapes(instance, pin), technology, True)]
                    cut_lines.append(f"{name} {element.kind} {'+'.join(touched) or 'behind_the_cut'} "
                                     f"{element.text}\n")
                for element in loose:
                    cut_lines.append(f"{name} {element.kind} left_without_pin {element.text}\n")
            removed += cut_pieces + loose
            patches = area_patches(kept, removed, start_design.reader)
            for element in overhangs:
                faults.append(f"{name}: the wire {element} leads to a lost pin and carries other wiring")
            if not pins_joined(start_design, kept, [pin for pin in change["kept"] if pin not in rejoined]):
                faults.append(f"{name}: the pruned wiring no longer joins the pins that the net keeps")
            if any(on_pins(element, lost_shapes, technology, False) for element in kept):
                faults.append(f"{name}: the pruned wiring still touches a pin that left the net")
        if not change["gone"]:
            statement = target_design.statement(name)
            target.nets[name] = net_text(statement.head, kept + patches, statement.tail)

        # Join the new pins and every kept pin that the cut left apart to the remaining tree
        route = "none"
        bare = [pins[0] for pins, wiring in apart if not wiring]
        gained = change["gained"] + bare
        if (gained or apart) and len(change["kept"]) + len(change["gained"]) > 1:
            if not kept:
                route = "whole"
                routes.append(f"whole {name}\n")
            else:
                kept_shapes = [shape for pin in change["kept"] for shape in start_design.pin_shapes(*pin)]
                tree_elements = [element for element in kept if not any(element in wiring for _, wiring in apart)]
                tree_shapes = [shape for element in tree_elements for shape in element.shapes]
                targets = [start_design.pin_shapes(*pin) for pin in gained]
                boxes = [shape[1:] for target in targets for shape in target]
                far = []
                for pins, wiring in apart:
                    if not wiring:
                        continue
                    place = landing(wiring, kept_shapes, [tree_shapes])
                    if place is None:
                        faults.append(f"{name}: the wiring of {pins[0][0]}/{pins[0][1]} and {len(pins) - 1} more "
                                      f"kept pins, cut off by the cut, has no Metal2 to Metal4 wire away from pins")
                        continue
                    far.append(place)
                    targets.append(place[1])
                    boxes += [point + point for point in place[2]]
                place = landing(tree_elements, kept_shapes, targets)
                if place is None:
                    faults.append(f"{name}: no wire of Metal2 to Metal4 away from its pins can take the branch")
                else:
                    layer, component, points = place
                    boxes += [point + point for point in points]
                    route = f"branch on {layer}" + (f" rejoining {len(rejoined)} pins" if rejoined else "")
                    routes += [f"branch {name} {instance} {pin}\n" for instance, pin in gained]
                    routes += [f"landing {name} {layer} {' '.join(map(str, shape[1:]))}\n" for shape in component]
                    for index, (far_layer, far_component, _) in enumerate(far, 1):
                        routes += [f"rejoin {name} {index} {far_layer} {' '.join(map(str, shape[1:]))}\n"
                                   for shape in far_component]
                    routes.append(f"guide {name} {' '.join(map(str, region(boxes)))}\n")
        rows.append((name, change, elements, removed, kept, patches, route, cut_pieces + loose, rejoined))

    # Report per net
    with open(args.report, "w") as handle:
        handle.write("net pins_lost pins_gained pins_kept elements removed_wires removed_vias removed_patches kept "
                     "area_patches cut_wires cut_vias cut_patches pins_rejoined route\n")
        for name, change, elements, removed, kept, patches, route, cut_pieces, rejoined in rows:
            kinds = [sum(1 for element in removed if element.kind == kind) for kind in ("wire", "via", "patch")]
            cuts = [sum(1 for element in cut_pieces if element.kind == kind) for kind in ("wire", "via", "patch")]
            handle.write(f"{name} {len(change['lost'])} {len(change['gained'])} {len(change['kept'])} "
                         f"{len(elements)} {kinds[0]} {kinds[1]} {kinds[2]} {len(kept)} {len(patches)} "
                         f"{cuts[0]} {cuts[1]} {cuts[2]} {len(rejoined)} {route.replace(' ', '_')}\n")
            print(f"  {name}: lost {len(change['lost'])}, gained {len(change['gained'])} pins; "
                  f"removed {kinds[0]} wires, {kinds[1]} vias, {kinds[2]} patches; kept {len(kept)} of "
                  f"{len(elements)}; {len(patches)} area patches; route {route}")
            if cut_pieces:
                print(f"    cut back {cuts[0]} wires, {cuts[1]} vias, {cuts[2]} patches that touched a lost pin or "
                      f"led on from one; rejoins {', '.join(f'{instance}/{pin}' for instance, pin in rejoined)}")
    if args.cuts:
        with open(args.cuts, "w") as handle:
            handle.write("net kind reason element\n" + "".join(cut_lines))
    if faults:
        for fault in faults:
            print(f"  {fault}")
        sys.exit(f"PRUNE FAIL: {len(faults)} faults")

    target.write(args.out)
    with open(args.nets, "w") as handle:
        handle.write("".join(routes))
    print(f"Pruned {sum(1 for row in rows if row[3])} nets into {args.out}; routes in {args.nets}")


if __name__ == "__main__":
    main()
