#!/usr/bin/env python3
"""Two grades' abstracts must be interchangeable on the chip: the same outline, the same pins with the same
shapes on the same layers, and the same supply taps."""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_lef_check import read_lef  # noqa: E402


def describe(pins):
    shapes = {}
    for name, pin in pins.items():
        shapes[name] = (pin["use"], pin["direction"], sorted(pin["ports"]))
    return shapes


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_abstracts.py FIRST.lef SECOND.lef")
    first_path, second_path = sys.argv[1:]
    failures = 0
    first_size, first_pins, _, _ = read_lef(first_path)
    second_size, second_pins, _, _ = read_lef(second_path)

    # Outline
    if first_size is None or second_size is None:
        print("FAIL  an abstract has no SIZE")
        return 1
    if first_size == second_size:
        print(f"PASS  both outlines are {first_size[0]} x {first_size[1]} um")
    else:
        print(f"FAIL  outlines differ: {first_size} against {second_size}")
        failures += 1

    # Pins and taps
    first, second = describe(first_pins), describe(second_pins)
    if not first:
        print(f"FAIL  {first_path} has no pin")
        return 1
    for name in sorted(set(first) | set(second)):
        if name not in second:
            print(f"FAIL  pin {name} is missing from {second_path}")
            failures += 1
        elif name not in first:
            print(f"FAIL  pin {name} is missing from {first_path}")
            failures += 1
        elif first[name] != second[name]:
            print(f"FAIL  pin {name} differs: {first[name][2][:2]} against {second[name][2][:2]}")
            failures += 1
    signals = [n for n in first if first[n][0] not in ("POWER", "GROUND")]
    supplies = [n for n in first if first[n][0] in ("POWER", "GROUND")]
    taps = sum(len(first[n][2]) for n in supplies)
    if not supplies or taps == 0:
        print(f"FAIL  {first_path} has no supply taps")
        failures += 1
    if failures == 0:
        print(f"PASS  {len(signals)} signal pins and {taps} taps on {len(supplies)} supplies match in name, "
              "direction, layer and shape")
        print("ABSTRACTS MATCH")
    else:
        print(f"ABSTRACTS DIFFER in {failures} items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
