# Port trace comparison

import argparse
import pathlib
import sys


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def read_trace(path):
    cycles = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        head, bar, boundaries = line.partition(" | ")
        cycle, _, ports = head.partition(" ")
        if not bar or not ports or not cycle.isdigit():
            raise ValueError(f"{path}:{number}: unparsed line")
        cycles.append((cycle, ports, boundaries))
    return cycles


def first_difference(reference, trace, index):
    for position, (expected, seen) in enumerate(zip(reference, trace)):
        if expected[index] != seen[index]:
            return position, expected[index], seen[index]
    return None


parser = argparse.ArgumentParser()
parser.add_argument("reference", type=pathlib.Path)
parser.add_argument("trace", type=pathlib.Path)
parser.add_argument("--runs", type=pathlib.Path, required=True)
parser.add_argument("--ports-only", action="store_true")
args = parser.parse_args()

runs = [line for line in args.runs.read_text().splitlines() if line.strip()]
if not runs:
    sys.exit(f"PORT TRACE FAIL: no run in {args.runs}")

failed = 0
for plusargs in runs:
    name = run_name(plusargs)
    problems = []

    # Read both runs' verdicts and traces
    traces = []
    for folder in (args.reference, args.trace):
        verdict = folder / name / "verdict"
        trace = folder / name / "trace.txt"
        if not verdict.exists() or verdict.read_text().strip() != "PASS":
            problems.append(f"the bench run in {folder.name} did not pass")
        try:
            traces.append(read_trace(trace))
        except (OSError, ValueError) as error:
            problems.append(str(error))
    if len(traces) == 2:
        reference, trace = traces
        if not reference:
            problems.append("the reference trace is empty")
        if len(reference) != len(trace):
            problems.append(f"{len(trace)} cycles traced against {len(reference)}")

        # Compare the cycle numbers, the ports and the unit boundaries
        for index, what in ((0, "cycle count"), (1, "ports"), (2, "boundaries")):
            if what == "boundaries" and args.ports_only:
                continue
            difference = first_difference(reference, trace, index)
            if difference:
                position, expected, seen = difference
                problems.append(f"{what} differ first in cycle {position}: {seen} against {expected}")

    if problems:
        failed += 1
        print(f"{name}: DIFFER")
        for problem in problems:
            print(f"  {problem}")
    else:
        print(f"{name}: same in {len(traces[0])} cycles")

what = "ports" if args.ports_only else "ports and boundaries"
if failed:
    print(f"PORT TRACE FAIL: {failed} of {len(runs)} runs differ from {args.reference.name} ({what})")
    sys.exit(1)
print(f"PORT TRACE PASS: {len(runs)} of {len(runs)} runs equal to {args.reference.name} in every cycle ({what})")
