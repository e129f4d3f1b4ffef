#!/usr/bin/env python3
"""Port slack of the block's views in a top against the flat layout, in one mode at one corner."""
import argparse
import fnmatch
import re
import sys

# Ports that carry no data: the clocks, whose arcs the views give as checks of the others, and the supplies
NOT_COMPARED = ["clk", "hclk", "VDD", "VSS"]

# A view is pessimistic where it gives a port less slack than the flat layout, and optimistic where it gives more.
# The sign is the same for setup and hold, inputs and outputs: a larger setup or hold arc of an input, a later
# late clock-to-output (setup) or an earlier early clock-to-output (hold) of an output each lower the slack.


def bare_outputs(path):
    """Output pins of the view, and those of them with no timing group."""
    text = open(path).read()
    outputs = []
    bare = []
    for match in re.finditer(r'pin\("([^"]+)"\) \{\s*direction : output;', text):
        depth = 0
        at = text.index("{", match.start())
        start = at
        while True:
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            if depth == 0:
                break
            at += 1
        outputs.append(match.group(1))
        if "timing()" not in text[start:at]:
            bare.append(match.group(1))
    return outputs, bare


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
    parser.add_argument("--run", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--optimistic", type=float, required=True,
                        help="largest slack in ns that the views may give above the flat layout")
    parser.add_argument("--pessimistic", type=float, required=True,
                        help="largest slack in ns that the views may give below the flat layout")
    parser.add_argument("--table", required=True)
    parser.add_argument("--view", required=True, help="timing view whose outputs must each have an arc")
    parser.add_argument("--bare", nargs="*", default=[], help="outputs that may have no arc in this mode")
    parser.add_argument("--timed", nargs="*", default=[], help="ports that must have a setup slack on both sides")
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
            if difference > args.optimistic or difference < -args.pessimistic:
                sense = "optimistic" if difference > 0 else "pessimistic"
                failures.append(f"{port} {side}: flat {flat_slack:.4f}, views {model_slack:.4f}, "
                                f"difference {difference:+.4f} ns, {sense}")
    if compared == 0:
        failures.append("no slack compared")

    # Ports that the mode must time, so that an untimed pair cannot pass
    for pattern in args.timed:
        matched = [port for port in flat if fnmatch.fnmatchcase(port, pattern)]
        if not matched:
            failures.append(f"no port matches {pattern}")
        for port in matched:
            if flat[port][0] is None or model.get(port, [None])[0] is None:
                failures.append(f"{port} has no setup slack, which this mode must give it")

    # Outputs without an arc, which the top warns of
    outputs, bare = bare_outputs(args.view)
    if not outputs:
        failures.append(f"found no output pin in {args.view}")
    for port in bare:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.bare):
            failures.append(f"{port} has no arc in {args.view}")

    with open(args.table, "w") as table:
        for row in rows:
            table.write("%s %s %s %.4f %.4f %+.4f\n" % (args.run, *row))
    print(f"{args.run}: compared {compared} port slacks, views at most {args.optimistic} ns optimistic "
          f"and {args.pessimistic} ns pessimistic")
    if rows:
        high = max(rows, key=lambda row: row[4])
        low = min(rows, key=lambda row: row[4])
        print(f"{args.run}: most optimistic {high[4]:+.4f} ns at {high[0]} {high[1]}, "
              f"most pessimistic {low[4]:+.4f} ns at {low[0]} {low[1]}")
    for failure in failures:
        print(f"FAIL  {args.run} {failure}")
    print(f"PORT TIMING {args.run} {'FAILED' if failures else 'PASSED'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
