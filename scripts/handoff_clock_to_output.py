#!/usr/bin/env python3
"""Clock-to-output of the timing views must fall from the slow to the typical to the fast corner."""
import re
import sys


def clock_to_output(path):
    found = {}
    pin = None
    text = open(path).read()
    for match in re.finditer(r'pin\("([^"]+)"\)|timing_type : rising_edge;|cell_rise\(\w+\) \{\s*values\("([-\d.]+)', text):
        if match.group(1):
            pin = match.group(1)
            edge = False
        elif match.group(0).startswith("timing_type"):
            edge = True
        elif edge and pin:
            found[pin] = max(found.get(pin, float("-inf")), float(match.group(2)))
            edge = False
    return found


def main():
    slow, typical, fast = (clock_to_output(path) for path in sys.argv[1:4])
    failures = []
    pins = sorted(set(slow) & set(typical) & set(fast))
    if not pins or set(slow) != set(fast) or set(slow) != set(typical):
        failures.append(f"the views give clock-to-output for {len(slow)}, {len(typical)} and {len(fast)} pins")
    for pin in pins:
        if not fast[pin] < typical[pin] < slow[pin]:
            failures.append(f"{pin}: slow {slow[pin]}, typical {typical[pin]}, fast {fast[pin]} ns")
    if pins:
        ratio = sum(fast[pin] / slow[pin] for pin in pins) / len(pins)
        print(f"Clock-to-output of {len(pins)} outputs, fast over slow {ratio:.2f} on average")
    for failure in failures[:10]:
        print(f"FAIL  {failure}")
    print(f"CLOCK-TO-OUTPUT {'FAILED' if failures else 'PASSED'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
