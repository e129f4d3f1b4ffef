#!/usr/bin/env python3
"""Comparison of two DEFs of one design

Lists the cells added, removed, resized and moved, the nets whose pins changed, and the nets whose wiring
changed. Fill cells are counted apart. With --held, every net whose wiring changed must be one whose pins
changed, and the special nets, pins and die must be equal; the script then fails on any other difference.
"""

import argparse
import hashlib
import re
import sys

FILL = re.compile(r"^sg13g2_(fill|decap)_")


def sections(path):
    """Components, nets with pins and wiring digest, special nets digest, pins digest, die line."""
    components = {}
    nets = {}
    special = hashlib.sha1()
    pins = hashlib.sha1()
    die = None
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DIEAREA"):
                    die = stripped
                for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                    if stripped.startswith(name + " "):
                        section = name
                        statement = []
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "SPECIALNETS":
                special.update(line.encode())
                continue
            if section == "PINS":
                pins.update(line.encode())
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                words = text.split()
                name, master = words[1], words[2]
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                components[name] = (master, place.groups() if place else None)
            else:
                name = text.split()[1]
                head, _, wiring = text.partition(" + ")
                connections = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
                routed = re.sub(r"\s+", " ", wiring)
                top = tuple(re.findall(r"(?:ROUTED|NEW) (Metal5(?: \d+)? \( [^)]*\)(?: \( [^)]*\))*)", routed)) + \
                    tuple(re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \) (Via4\w*)", routed))
                nets[name] = (connections, hashlib.sha1(routed.encode()).hexdigest(), "ROUTED" in wiring,
                              hashlib.sha1(repr(top).encode()).hexdigest(), len(top))
    return components, nets, special.hexdigest(), pins.hexdigest(), die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--held", action="store_true",
                        help="fail unless only nets whose pins changed were rerouted, and specials, pins and die held")
    parser.add_argument("--list", help="write every changed cell and net to this file")
    args = parser.parse_args()

    print(f"Reading {args.start}")
    start = sections(args.start)
    print(f"Reading {args.final}")
    final = sections(args.final)
    start_cells, start_nets = start[0], start[1]
    final_cells, final_nets = final[0], final[1]

    def is_fill(cells, name):
        return bool(FILL.match(cells[name][0]))

    added = sorted(n for n in final_cells if n not in start_cells and not is_fill(final_cells, n))
    removed = sorted(n for n in start_cells if n not in final_cells and not is_fill(start_cells, n))
    fill_added = sum(1 for n in final_cells if n not in start_cells and is_fill(final_cells, n))
    fill_removed = sum(1 for n in start_cells if n not in final_cells and is_fill(start_cells, n))
    resized = sorted(n for n in final_cells if n in start_cells and final_cells[n][0] != start_cells[n][0]
                     and not is_fill(final_cells, n) and not is_fill(start_cells, n))
    moved = sorted(n for n in final_cells if n in start_cells and final_cells[n][1] != start_cells[n][1]
                   and not is_fill(final_cells, n))
    nets_added = sorted(n for n in final_nets if n not in start_nets)
    nets_removed = sorted(n for n in start_nets if n not in final_nets)
    pins_changed = sorted(n for n in final_nets if n in start_nets and final_nets[n][0] != start_nets[n][0])
    rerouted = sorted(n for n in final_nets if n in start_nets and final_nets[n][1] != start_nets[n][1])
    rerouted_held = [n for n in rerouted if n not in pins_changed]
    metal5_changed = sorted(n for n in final_nets if n in start_nets and final_nets[n][3] != start_nets[n][3])
    metal5_gained = sorted(n for n in final_nets if final_nets[n][4] > (start_nets[n][4] if n in start_nets else 0))
    metal5_other = [n for n in metal5_changed if n not in pins_changed]
    unrouted = sorted(n for n in final_nets if not final_nets[n][2] and len(final_nets[n][0]) > 1
                      and (n not in start_nets or start_nets[n][2]))

    rows = [
        ("cells added", len(added)),
        ("cells removed", len(removed)),
        ("cells resized", len(resized)),
        ("cells moved", len(moved)),
        ("fill cells added", fill_added),
        ("fill cells removed", fill_removed),
        ("nets added", len(nets_added)),
        ("nets removed", len(nets_removed)),
        ("nets whose pins changed", len(pins_changed)),
        ("nets rerouted", len(rerouted) + len(nets_added)),
        ("nets rerouted whose pins did not change", len(rerouted_held)),
        ("nets left unrouted", len(unrouted)),
        ("nets whose Metal5 or Via4 wiring changed", len(metal5_changed)),
        ("nets with more Metal5 or Via4 wiring", len(metal5_gained)),
    ]
    for label, count in rows:
        print(f"{label:42s} {count:8d}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:40]:
            print(f"  cell {label}: {name} {final_cells.get(name, start_cells.get(name))[0]}")
    for name in pins_changed[:60]:
        print(f"  pins changed: {name}")
    for name in rerouted_held[:20]:
        print(f"  rerouted without a change of pins: {name}")
    for name in unrouted[:20]:
        print(f"  unrouted: {name}")
    for name in metal5_changed:
        print(f"  Metal5 wiring changed: {name} ({start_nets[name][4]} shapes before, {final_nets[name][4]} after)")

    same = {"special nets": start[2] == final[2], "pins": start[3] == final[3], "die": start[4] == final[4]}
    for label, equal in same.items():
        print(f"{label:42s} {'equal' if equal else 'DIFFERENT'}")

    if args.list:
        with open(args.list, "w") as handle:
            for label, names in (("cell_added", added), ("cell_removed", removed), ("cell_resized", resized),
                                 ("cell_moved", moved), ("net_added", nets_added), ("net_removed", nets_removed),
                                 ("net_pins_changed", pins_changed), ("net_rerouted", rerouted)):
                for name in names:
                    handle.write(f"{label} {name}\n")

    if args.held:
        faults = []
        if rerouted_held:
            faults.append(f"{len(rerouted_held)} nets rerouted whose pins did not change")
        if unrouted:
            faults.append(f"{len(unrouted)} nets left unrouted")
        if moved:
            faults.append(f"{len(moved)} cells moved")
        if metal5_other:
            faults.append(f"{len(metal5_other)} nets whose pins did not change have other Metal5 wiring")
        if metal5_gained:
            faults.append(f"{len(metal5_gained)} nets gained Metal5 wiring")
        faults += [f"{label} changed" for label, equal in same.items() if not equal]
        if faults:
            print("DEF COMPARISON FAIL: " + "; ".join(faults))
            sys.exit(1)
        print("DEF COMPARISON PASS: only nets whose pins changed were rerouted, none gained Metal5 wiring; "
              "special nets (the grid's straps), pins and die held")


if __name__ == "__main__":
    main()
