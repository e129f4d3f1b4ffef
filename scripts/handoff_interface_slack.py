#!/usr/bin/env python3
"""Worst setup and hold slack of each interface from the port slack of the flat layout."""
import fnmatch
import sys

INTERFACES = [("Pixel input (west)", "func", ["pix_*"]), ("Bitstream output (east)", "func", ["bs_*"]),
              ("AHB-Lite (north)", "func", ["ahb_*"]), ("BIST results (south)", "func", ["bist_done", "bist_fail"]),
              ("Scan (south)", "shift", ["scan_*"])]


def read(path):
    slack = {}
    for line in open(path):
        port, setup, hold = line.split()
        slack[port] = (None if setup == "-" else float(setup), None if hold == "-" else float(hold))
    return slack


def worst(values):
    values = [value for value in values if value is not None]
    return (f"{min(values):.3f}", len(values)) if values else ("-", 0)


def main():
    runs = {"func": (read(sys.argv[1]), read(sys.argv[2])), "shift": (read(sys.argv[3]), read(sys.argv[4]))}
    print(f"{'Interface':26} {'mode':6} {'setup (slow)':>16} {'hold (fast)':>16}")
    failed = False
    for name, mode, patterns in INTERFACES:
        slow, fast = runs[mode]
        ports = [port for port in slow if any(fnmatch.fnmatchcase(port, p) for p in patterns)]
        setup, setup_count = worst(slow[port][0] for port in ports)
        hold, hold_count = worst(fast[port][1] for port in ports)
        failed |= setup_count == 0 or hold_count == 0
        print(f"{name:26} {mode:6} {setup:>8} ns ({setup_count:3}) {hold:>8} ns ({hold_count:3})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
