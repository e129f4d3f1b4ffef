#!/usr/bin/env python3
"""Copy of a timing view with one timing group of one pin removed."""
import sys


def main():
    source, pin, timing_type, target = sys.argv[1:5]
    text = open(source).read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"No pin {pin} in {source}")
    marker = text.find(f"timing_type : {timing_type};", start)
    group = text.rfind("timing()", start, marker)
    if marker < 0 or group < 0:
        sys.exit(f"No {timing_type} group on {pin}")
    depth = 0
    end = text.index("{", group)
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    with open(target, "w") as out:
        out.write(text[:group] + text[end + 1:])
    print(f"Removed the {timing_type} group of {pin} from {source}, wrote {target}")


if __name__ == "__main__":
    main()
