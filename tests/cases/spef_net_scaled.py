#!/usr/bin/env python3
"""Copy of a SPEF file with every capacitance of one net scaled."""
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    source, net, factor, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    lines = open(source).readlines()

    # Find the net's index in the name map
    index = next((line.split()[0] for line in lines if len(line.split()) == 2 and line.startswith("*")
                  and unescape(line.split()[1]) == net), net)
    start = next((i for i, line in enumerate(lines) if line.split()[:2] == ["*D_NET", index]), None)
    if start is None:
        sys.exit(f"No net {net} in {source}")

    # Scale the total and the ground and coupling capacitances
    keyword, name, total = lines[start].split()
    scaled = f"{float(total) * factor:.6g}"
    lines[start] = f"{keyword} {name} {scaled}\n"
    section = None
    for i in range(start + 1, len(lines)):
        fields = lines[i].split()
        if fields and fields[0] == "*END":
            break
        if fields and fields[0].startswith("*") and len(fields) == 1:
            section = fields[0]
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            lines[i] = " ".join(fields) + "\n"
    with open(target, "w") as out:
        out.writelines(lines)
    print(f"Scaled net {net} ({index}) by {factor}, total {total} to {scaled}, wrote {target}")


if __name__ == "__main__":
    main()
