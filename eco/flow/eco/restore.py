#!/usr/bin/env python3
"""Frozen wiring back on the nets that the netlist change touched

The netlist change removes the wires of every net that it touches. Each such net takes back its wiring from the
frozen DEF: one whose pins ended as they were (a clock leaf that a new flop left again for a leaf with room) is
then held as it was, and one whose pins changed is completed by the router from its old wires, which keeps
their Metal5 parts. Writes the list of the nets whose pins changed, which are the nets to route.
"""

import argparse
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from splice import split_sections, write_def  # noqa: E402


def pins(statement):
    head = statement.partition(" + ")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("placed")
    parser.add_argument("--out", required=True)
    parser.add_argument("--changed", required=True, help="list of the nets whose pins changed")
    args = parser.parse_args()

    _, start = split_sections(args.start)
    head, placed = split_sections(args.placed)
    restored = []
    changed = []
    for name, statement in placed["NETS"].items():
        before = start["NETS"].get(name)
        same_pins = before is not None and pins(" ".join(statement.split())) == pins(" ".join(before.split()))
        if not same_pins and len(pins(" ".join(statement.split()))) > 1:
            changed.append(name)
        if "ROUTED" in statement or before is None or "ROUTED" not in before:
            continue
        head_now = statement.partition(" + ")[0].rstrip().rstrip(";").rstrip()
        wiring = before.partition(" + ")
        placed["NETS"][name] = head_now + "\n      + " + wiring[2] if wiring[1] else statement
        restored.append(name)
    write_def(args.out, head, placed)
    with open(args.changed, "w") as handle:
        handle.write("".join(f"{name}\n" for name in changed))
    print(f"Restored the frozen wiring of {len(restored)} nets; {len(changed)} nets have other pins")


if __name__ == "__main__":
    main()
