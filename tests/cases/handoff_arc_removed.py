#!/usr/bin/env python3
"""Copy of a timing view with every timing group of one type removed from one pin."""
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


def main():
    source, pin, timing_type, target = sys.argv[1:5]
    text = open(source).read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"No pin {pin} in {source}")
    removed = 0
    while True:
        end = group_end(text, start)
        marker = text.find(f"timing_type : {timing_type};", start, end)
        if marker < 0:
            break
        group = text.rfind("timing()", start, marker)
        text = text[:group] + text[group_end(text, group):]
        removed += 1
    if not removed:
        sys.exit(f"No {timing_type} group on {pin}")
    with open(target, "w") as out:
        out.write(text)
    print(f"Removed {removed} {timing_type} groups of {pin} from {source}, wrote {target}")


if __name__ == "__main__":
    main()
