#!/usr/bin/env python3
"""Copy of a timing view with every value of one pin's timing groups of one type raised by a constant."""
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


def raised(values, step):
    return re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda match: f"{float(match.group(0)) + step:.5f}", values)


def main():
    source, pin, timing_type, step, target = sys.argv[1:6]
    text = open(source).read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"No pin {pin} in {source}")
    end = group_end(text, start)
    body = text[start:end]
    changed = 0
    pieces = []
    at = 0
    for match in re.finditer(r"timing\(\) \{", body):
        group_stop = group_end(body, match.start())
        group = body[match.start():group_stop]
        if f"timing_type : {timing_type};" in group:
            group = re.sub(r'values\(([^)]*)\)', lambda values: f"values({raised(values.group(1), float(step))})", group)
            changed += 1
        pieces.append(body[at:match.start()] + group)
        at = group_stop
    pieces.append(body[at:])
    if not changed:
        sys.exit(f"No {timing_type} group on {pin}")
    with open(target, "w") as out:
        out.write(text[:start] + "".join(pieces) + text[end:])
    print(f"Raised {changed} {timing_type} groups of {pin} by {step} ns in {source}, wrote {target}")


if __name__ == "__main__":
    main()
