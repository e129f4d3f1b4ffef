#!/usr/bin/env python3
"""Markers of a KLayout antenna report

Counts the markers of each rule in a report database and lists their places. Fails when a marker is left, when
the report is missing or when it holds no category at all, so that a deck that did not run is no pass.
"""

import argparse
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--label", default="antenna")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ANTENNA FAIL: {args.report} can't be read ({error})")
        return 1

    section = root.find("categories")
    categories = [] if section is None else [c.findtext("name") for c in section.iter("category")]
    if not categories:
        print(f"ANTENNA FAIL: {args.report} has no rule category, so the deck did not run")
        return 1
    counts = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        counts.setdefault(category, []).append(item)
    print(f"{args.label}: {len(categories)} rules read, {sum(len(v) for v in counts.values())} markers")
    for category, items in sorted(counts.items()):
        print(f"  {category}: {len(items)}")
        for item in items[:20]:
            values = [value.text for value in item.iter("value")]
            print(f"    {' | '.join(v for v in values if v)[:200]}")
    if counts:
        print(f"ANTENNA FAIL: {sum(len(v) for v in counts.values())} markers in {args.report}")
        return 1
    print(f"ANTENNA PASS: no marker in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
