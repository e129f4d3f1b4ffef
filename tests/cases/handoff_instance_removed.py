#!/usr/bin/env python3
"""Copy of a netlist with the first instance of one cell left out."""
import sys


def main():
    source, cell, target = sys.argv[1:4]
    lines = open(source).read().split("\n")
    start = next((i for i, line in enumerate(lines) if line.strip().startswith(cell + " ")), None)
    if start is None:
        sys.exit(f"No instance of {cell} in {source}")
    end = start
    while not lines[end].rstrip().endswith(");"):
        end += 1
    name = lines[start].split()[1]
    with open(target, "w") as out:
        out.write("\n".join(lines[:start] + lines[end + 1:]))
    print(f"Left out {cell} {name} (lines {start + 1} to {end + 1}), wrote {target}")


if __name__ == "__main__":
    main()
