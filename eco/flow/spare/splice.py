#!/usr/bin/env python3
"""Tie nets of the spare groups spliced into the placed DEF

Takes the placed DEF, whose other nets keep their wires, and the tie route's DEF, in which only the tie nets are
routed, and writes the placed DEF with the tie nets' routed statements.
"""

import argparse
import re
import sys

TIE_NET = re.compile(r"^spare_g\d+_(lo|hi)$")


def net_statements(path):
    """Each net's statement by name, with the DEF's text around the NETS section."""
    before, nets, after = [], {}, []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None and re.match(r"NETS \d+ ;", stripped):
                section = "nets"
                before.append(line)
                continue
            if section == "nets":
                if stripped == "END NETS":
                    section = "after"
                    after.append(line)
                    continue
                statement.append(line)
                if stripped.endswith(";"):
                    nets[statement[0].split()[1]] = "".join(statement)
                    statement = []
                continue
            (before if section is None else after).append(line)
    return before, nets, after


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("routed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before, placed, after = net_statements(args.placed)
    _, routed, _ = net_statements(args.routed)
    ties = [name for name in placed if TIE_NET.match(name)]
    if not ties:
        sys.exit("SPLICE FAIL: the placed DEF has no tie nets of spare groups")
    for name in ties:
        statement = routed.get(name)
        if statement is None or "ROUTED" not in statement:
            sys.exit(f"SPLICE FAIL: the tie route left {name} unrouted")
        placed[name] = statement
    with open(args.out, "w") as handle:
        handle.write("".join(before) + "".join(placed.values()) + "".join(after))
    print(f"Spliced {len(ties)} routed tie nets into {args.out}")


if __name__ == "__main__":
    main()
