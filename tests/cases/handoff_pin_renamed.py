#!/usr/bin/env python3
"""Copy of a mode SDC whose case analysis names a pin that the design lacks."""
import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    changed, count = re.subn(r"(set_case_analysis \S+ \[get_pins \{)([^/}]+)/", r"\1\2_renamed/", text, count=1)
    if count != 1:
        sys.exit(f"No case analysis on a pin in {source}")
    with open(target, "w") as out:
        out.write(changed)
    print(f"Renamed the instance of the first pin case analysis of {source}, wrote {target}")


if __name__ == "__main__":
    main()
