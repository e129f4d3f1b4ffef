#!/usr/bin/env python3
"""Copy of a DEF without the cells whose names match a pattern, and without their pins on nets."""

import re
import sys


def main():
    source, pattern, target = sys.argv[1:4]
    match = re.compile(pattern)
    dropped = set()
    section = None
    with open(source) as lines:
        text = lines.readlines()

    # Leave the matching components out
    kept = []
    for line in text:
        words = line.split()
        if words and words[0] == "COMPONENTS":
            section = "COMPONENTS"
        elif words and words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            section = None
        elif section == "COMPONENTS" and words and words[0] == "-" and match.search(words[1].replace("\\", "")):
            dropped.add(words[1])
            continue
        kept.append(line)
    if not dropped:
        sys.exit(f"No component of {source} matches {pattern}")

    # Take their pins off the nets and correct the count
    pins = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    out = []
    for line in kept:
        if line.startswith("COMPONENTS "):
            count = int(line.split()[1]) - len(dropped)
            line = f"COMPONENTS {count} ;\n"
        elif "(" in line and not line.lstrip().startswith(("+", "NEW")):
            line = pins.sub(lambda item: "" if item.group(1) in dropped else item.group(0), line)
        out.append(line)
    with open(target, "w") as handle:
        handle.writelines(out)
    print(f"Left {len(dropped)} components matching {pattern} out of {target}")


if __name__ == "__main__":
    main()
