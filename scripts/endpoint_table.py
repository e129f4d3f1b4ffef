#!/usr/bin/env python3
"""Failing endpoints by unit and a histogram of slack, from the endpoint lists of scripts/endpoint_slack.tcl.

Each input file is MODE_CORNER.txt and holds every setup and hold endpoint under a slack limit. The table
counts failing endpoints by unit (the instance's first name, or 'port' for an output port), lists each
failing endpoint, and bins the setup slack of the slow corner and the hold slack of the fast corner.
A missing or unread file, or a line that does not parse, fails."""
import argparse
import collections
import os
import sys

BINS = [-1.2, -0.4, -0.2, -0.1, -0.05, 0.0, 0.05, 0.1, 0.2, 0.4, 0.8, 1.5]


def unit_of(endpoint):
    if "/" not in endpoint:
        return "port"
    name = endpoint.split("/")[0]
    return name.split(".")[0] if name.startswith("u_") else "top"


def read(path):
    rows = []
    limit = None
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if line.startswith("# endpoints under"):
                limit = float(line.split()[3])
                continue
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6 or fields[0] not in ("setup", "hold"):
                sys.exit(f"FAIL: {path}:{number} does not parse: {line.strip()}")
            rows.append((fields[0], float(fields[1]), fields[2], fields[3], fields[4], fields[5]))
    if limit is None:
        sys.exit(f"FAIL: {path} has no header")
    return limit, rows


def histogram(values):
    counts = [0] * (len(BINS) + 1)
    for v in values:
        i = 0
        while i < len(BINS) and v >= BINS[i]:
            i += 1
        counts[i] += 1
    labels = [f"< {BINS[0]:+.2f}"] + [f"{BINS[i]:+.2f} to {BINS[i + 1]:+.2f}" for i in range(len(BINS) - 1)]
    return list(zip(labels, counts[:-1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--runs", nargs="+", required=True, help="MODE_CORNER stems")
    parser.add_argument("--period", required=True)
    args = parser.parse_args()

    failing = []
    print(f"Endpoints at a core period of {args.period} ns\n")
    print("Failing endpoints by mode and corner\n")
    print("========  ======  =============  ============  ============  ===========")
    print("Mode      Corner  Setup failing  Setup worst   Hold failing  Hold worst")
    print("========  ======  =============  ============  ============  ===========")
    hist = {}
    for run in args.runs:
        path = os.path.join(args.dir, run + ".txt")
        if not os.path.exists(path):
            sys.exit(f"FAIL: no endpoint list {path}")
        limit, rows = read(path)
        mode, corner = run.split("_")
        line = f"{mode:8}  {corner:6}"
        for check in ("setup", "hold"):
            values = [r for r in rows if r[0] == check]
            bad = [r for r in values if r[1] < 0]
            worst = min((r[1] for r in values), default=None)
            line += f"  {len(bad):13d}  " + (f"{worst:+12.3f}" if worst is not None else f"{'> ' + str(limit):>12}")
            failing += [(mode, corner) + r for r in bad]
            hist[(run, check)] = (limit, [r[1] for r in values])
        print(line)
    print("========  ======  =============  ============  ============  ===========\n")

    print("Failing endpoints by unit (each endpoint once, at its worst mode and corner)\n")
    worst_by_end = {}
    for mode, corner, check, slack, end, start, launch, capture in failing:
        key = (check, end)
        if key not in worst_by_end or slack < worst_by_end[key][0]:
            worst_by_end[key] = (slack, mode, corner, start, launch, capture)
    by_unit = collections.defaultdict(list)
    for (check, end), value in worst_by_end.items():
        by_unit[(unit_of(end), check)].append(value[0])
    print("============  =====  =========  ===========")
    print("Unit          Check  Endpoints  Worst slack")
    print("============  =====  =========  ===========")
    for (unit, check), values in sorted(by_unit.items(), key=lambda kv: min(kv[1])):
        print(f"{unit:12}  {check:5}  {len(values):9d}  {min(values):+11.3f}")
    print("============  =====  =========  ===========\n")

    print("Every failing endpoint\n")
    print("::\n")
    for (check, end), (slack, mode, corner, start, launch, capture) in sorted(worst_by_end.items(), key=lambda kv: kv[1][0]):
        print(f"    {check:5} {slack:+.3f} {mode}/{corner} {end} <- {start} ({launch} to {capture})")
    print()

    for run in args.runs:
        for check, corner in (("setup", "slow"), ("hold", "fast")):
            if not run.endswith("_" + corner):
                continue
            limit, values = hist[(run, check)]
            print(f"Histogram of {check} slack, mode {run.split('_')[0]} at the {corner} corner "
                  f"(endpoints under {limit} ns)\n")
            print("================  =========")
            print("Slack (ns)        Endpoints")
            print("================  =========")
            for label, count in histogram(values):
                print(f"{label:16}  {count:9d}")
            print("================  =========\n")


if __name__ == "__main__":
    main()
