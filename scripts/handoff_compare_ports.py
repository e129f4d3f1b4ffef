#!/usr/bin/env python3
"""Port slack of the block's views in a top against the flat layout, at one corner."""
import argparse
import fnmatch
import sys

# Ports whose timing the views cannot repeat. The asynchronous inputs are bounded by set_max_delay
# -ignore_clock_latency in the flat layout, which a Liberty arc cannot express. In the functional mode the
# scan ports carry no path, as scan_en and test_mode are held low.
NOT_COMPARED = ["rst_n", "hresetn", "bist_mode", "bist_start", "scan_en", "test_mode", "scan_in*", "scan_out*",
                "clk", "hclk", "VDD", "VSS"]


def read(path):
    slack = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"Unparsed line in {path}: {line.strip()}")
        slack[fields[0]] = [None if value == "-" else float(value) for value in fields[1:]]
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    flat = read(args.flat)
    model = read(args.model)
    failures = []
    compared = 0
    rows = []
    for port in sorted(set(flat) | set(model)):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in NOT_COMPARED):
            continue
        if port not in flat or port not in model:
            failures.append(f"{port} is missing from the {'flat layout' if port not in flat else 'views'}")
            continue
        for side, flat_slack, model_slack in zip(("setup", "hold"), flat[port], model[port]):
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                failures.append(f"{port} {side}: flat {flat_slack}, views {model_slack}")
                continue
            difference = model_slack - flat_slack
            compared += 1
            rows.append((port, side, flat_slack, model_slack, difference))
            if abs(difference) > args.tolerance:
                failures.append(f"{port} {side}: flat {flat_slack:.4f}, views {model_slack:.4f}, "
                                f"difference {difference:+.4f} ns")
    if compared == 0:
        failures.append("no slack compared")

    with open(args.table, "w") as table:
        for row in rows:
            table.write("%s %s %s %.4f %.4f %+.4f\n" % (args.corner, *row))
    worst = max(rows, key=lambda row: abs(row[4])) if rows else None
    print(f"{args.corner}: compared {compared} port slacks, tolerance {args.tolerance} ns")
    if worst:
        print(f"{args.corner}: largest difference {worst[4]:+.4f} ns at {worst[0]} {worst[1]}")
    for failure in failures:
        print(f"FAIL  {args.corner} {failure}")
    print(f"PORT TIMING {args.corner} {'FAILED' if failures else 'PASSED'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
