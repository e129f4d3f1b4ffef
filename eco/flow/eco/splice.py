#!/usr/bin/env python3
"""Wiring of the ECO's changed nets spliced into the placed database

Takes the placed DEF, whose held nets keep their wires, and the routing session's DEF, in which the held nets are
special and only the changed nets are routed. Writes the placed DEF with the changed nets' statements, the new
cells' places and the antenna diodes of the routing session.
"""

import argparse
import re
import sys


def split_sections(path):
    """The DEF as text pieces, with the COMPONENTS and NETS statements as dicts by name."""
    head, sections, order = [], {}, []
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                match = re.match(r"(COMPONENTS|NETS) (\d+) ;", stripped)
                if match:
                    current = match.group(1)
                    sections[current] = {}
                    order.append(current)
                    head.append(("section", current))
                else:
                    head.append(("text", line))
                continue
            if stripped == f"END {current}":
                current = None
                continue
            statement.append(line)
            if stripped.endswith(";"):
                name = statement[0].split()[1]
                sections[current][name] = "".join(statement)
                statement = []
    return head, sections


def write_def(path, head, sections):
    with open(path, "w") as handle:
        for kind, value in head:
            if kind == "text":
                handle.write(value)
                continue
            entries = sections[value]
            handle.write(f"{value} {len(entries)} ;\n")
            handle.write("".join(entries.values()))
            handle.write(f"END {value}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("routed")
    parser.add_argument("--nets", required=True, help="list of the changed nets")
    parser.add_argument("--cells", required=True, help="list of the new cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.nets) if line.strip()]
    new_cells = [line.split()[1] for line in open(args.cells) if line.startswith("new ")]
    head, placed = split_sections(args.placed)
    _, routed = split_sections(args.routed)

    # Changed nets come from the routing session, routed
    for name in changed:
        statement = routed["NETS"].get(name)
        if statement is None or "ROUTED" not in statement:
            sys.exit(f"SPLICE FAIL: the routing session left {name} unrouted")
        placed["NETS"][name] = statement

    # New cells keep the routing session's places; its new antenna diodes come in
    diodes = [name for name in routed["COMPONENTS"] if name not in placed["COMPONENTS"]]
    for name in new_cells + diodes:
        if name not in routed["COMPONENTS"]:
            sys.exit(f"SPLICE FAIL: the routing session lost cell {name}")
        placed["COMPONENTS"][name] = routed["COMPONENTS"][name]
    missing = [name for name in placed["COMPONENTS"] if name not in routed["COMPONENTS"]]
    if missing:
        sys.exit(f"SPLICE FAIL: the routing session removed {len(missing)} cells, as {missing[:3]}")

    write_def(args.out, head, placed)
    print(f"Spliced {len(changed)} routed nets, {len(new_cells)} new cells and {len(diodes)} antenna diodes "
          f"into {args.out}")


if __name__ == "__main__":
    main()
