#!/usr/bin/env python3
"""Copy of a timing view that gives one input a chosen setup or hold slack against the flat layout."""
import argparse
import re
import sys


def group_end(text, start):
    depth = 0
    at = text.index("{", start)
    while True:
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1


def slack(path, port, side):
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == port:
            value = fields[1 if side == "setup" else 2]
            if value == "-":
                sys.exit(f"{port} has no {side} slack in {path}")
            return float(value)
    sys.exit(f"No {port} in {path}")


def shifted(group, step):
    def move(values):
        return re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda number: f"{float(number.group(0)) + step:.5f}", values)

    return re.sub(r"(values\()([^)]*)\)", lambda match: match.group(1) + move(match.group(2)) + ")", group)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("port", help="an input with check arcs")
    parser.add_argument("side", choices=["setup", "hold"])
    parser.add_argument("difference", type=float, help="slack of the views less that of the flat layout, in ns")
    parser.add_argument("--flat", required=True, help="port slack of the flat layout")
    parser.add_argument("--model", required=True, help="port slack of the view as it is")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find the slack change that gives the wanted difference
    before = slack(args.model, args.port, args.side) - slack(args.flat, args.port, args.side)
    change = args.difference - before

    text = open(args.view).read()
    start = text.find(f'pin("{args.port}")')
    if start < 0:
        sys.exit(f"No pin {args.port} in {args.view}")
    end = group_end(text, start)
    body = text[start:end]
    if not re.search(r"direction : input;", body[:200]):
        sys.exit(f"{args.port} is not an input of {args.view}")

    # Move the check arcs of that side the other way, since a larger setup or hold time leaves less slack
    pieces = []
    at = 0
    changed = 0
    for match in re.finditer(r"timing\(\) \{", body):
        stop = group_end(body, match.start())
        group = body[match.start():stop]
        if re.search(r"timing_type : %s_\w+;" % args.side, group):
            group = shifted(group, -change)
            changed += 1
        pieces.append(body[at:match.start()] + group)
        at = stop
    pieces.append(body[at:])
    if not changed:
        sys.exit(f"No {args.side} group on {args.port}")

    with open(args.out, "w") as out:
        out.write(text[:start] + "".join(pieces) + text[end:])
    sense = "optimistic" if args.difference > 0 else "pessimistic"
    print(f"Moved {changed} groups of {args.port} so that its {args.side} slack changes by {change * 1000:+.1f} ps, "
          f"from {before * 1000:+.1f} to {args.difference * 1000:+.1f} ps against the flat layout ({sense}), "
          f"wrote {args.out}")


if __name__ == "__main__":
    main()
