# Port trace comparison

import argparse
import itertools
import pathlib
import sys

FIELDS = ("cycle count", "ports", "boundaries", "bist")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# A trace has a line a cycle: the cycle and the ports, then the boundaries and, in the boundary trace, the BIST
# signals (synchronized bist_start, bist_done, bist_fail), each part after " | ". A first line starting with #
# names the boundary columns.
def open_trace(path):
    stream = path.open()
    first = stream.readline()
    names = None
    if first.startswith("#"):
        names = first[1:].split(" | ")[1].split()
        lines = stream
        offset = 2
    else:
        lines = itertools.chain([first] if first else [], stream)
        offset = 1
    return names, parse(path, lines, offset)


def parse(path, lines, offset):
    for number, line in enumerate(lines, offset):
        parts = line.rstrip("\n").split(" | ")
        cycle, _, ports = parts[0].partition(" ")
        if len(parts) < 2 or not ports or not cycle.isdigit():
            raise ValueError(f"{path}:{number}: unparsed line")
        yield [cycle, ports] + parts[1:] + [""] * (4 - len(parts))


# Name the first boundary column that differs, and give its values alone
def describe(names, index, expected, seen):
    if index == 2 and names:
        for name, left, right in zip(names, expected.split(), seen.split()):
            if left != right:
                return f"{name} {right} against {left}"
    return f"{seen} against {expected}"


def rises(column, bit):
    return [position for position, value in enumerate(column)
            if value[bit:bit + 1] == "1" and (position == 0 or column[position - 1][bit] != "1")]


def fall_after(column, bit, position):
    while position < len(column) and column[position][bit] == "1":
        position += 1
    return position


# Values that bist_fail takes in order, repeats dropped
def fail_values(column, first, end):
    values = []
    for value in column[first:end]:
        if not values or values[-1] != value[2]:
            values.append(value[2])
    return values


# The BIST run is compared up to the synchronized bist_start of the run that raises bist_done. The bench first
# starts a run that it stops, and that start lies inside the compared cycles.
def bist_end(reference_path):
    _, reference = open_trace(reference_path)
    column = [cycle[3] for cycle in reference]
    done = rises(column, 1)
    starts = [start for start in rises(column, 0) if done and start < done[0]]
    return starts[-1] + 1 if starts else None


# Blank each qualified boundary column in a cycle where its valid column is low in both traces
def qualified(names, qualify, expected, seen):
    left = expected.split()
    right = seen.split()
    for column, valid in qualify:
        data = names.index(column)
        flag = names.index(valid)
        if left[flag] == "0" and right[flag] == "0":
            left[data] = right[data] = "-"
    return " ".join(left), " ".join(right)


# Compare two traces in one pass. Up to end every field counts; the BIST column is kept for the BIST rule, and the
# first difference of the boundaries after end is noted.
def compare(reference_path, trace_path, ports_only, end, qualify):
    names, reference = open_trace(reference_path)
    _, trace = open_trace(trace_path)
    differences = {}
    after = None
    counts = [0, 0]
    columns = ([], [])
    for expected, seen in itertools.zip_longest(reference, trace):
        position = max(counts)
        for side, cycle in enumerate((expected, seen)):
            if cycle is not None:
                counts[side] += 1
                if end is not None:
                    columns[side].append(cycle[3])
        if expected is None or seen is None:
            continue
        for index, what in enumerate(FIELDS):
            if index >= 2 and ports_only:
                continue
            left, right = expected[index], seen[index]
            if left != right and index == 2 and qualify:
                left, right = qualified(names, qualify, left, right)
            if left != right:
                if end is None or position < end:
                    differences.setdefault(what, (position, describe(names, index, left, right)))
                elif after is None and index == 2:
                    after = (position, describe(names, index, left, right).split()[0])
    return names, counts, columns, differences, after


parser = argparse.ArgumentParser()
parser.add_argument("reference", type=pathlib.Path)
parser.add_argument("trace", type=pathlib.Path)
parser.add_argument("--runs", type=pathlib.Path, required=True)
parser.add_argument("--ports-only", action="store_true")
parser.add_argument("--bist-run", help="run compared up to the synchronized bist_start, with bist_done moved")
parser.add_argument("--bist-delay", type=int, default=0, help="cycles by which bist_done must rise later")
parser.add_argument("--label", help="name of the reference in the verdict")
parser.add_argument("--qualify", action="append", default=[], metavar="COLUMN=VALID",
                    help="boundary column compared only in cycles where the column VALID is high in either trace")
args = parser.parse_args()
qualify = [tuple(item.split("=", 1)) for item in args.qualify]
label = args.label or args.reference.name

runs = [line for line in args.runs.read_text().splitlines() if line.strip()]
if not runs:
    sys.exit(f"PORT TRACE FAIL: no run in {args.runs}")
if args.bist_run and args.bist_run not in runs:
    sys.exit(f"PORT TRACE FAIL: the BIST run {args.bist_run} is not in {args.runs}")

failed = 0
for plusargs in runs:
    name = run_name(plusargs)
    bist_rule = plusargs == args.bist_run
    problems = []
    notes = []

    # Read both runs' verdicts, then compare the traces
    for folder in (args.reference, args.trace):
        verdict = folder / name / "verdict"
        if not verdict.exists() or verdict.read_text().strip() != "PASS":
            problems.append(f"the bench run in {folder.name} did not pass")
    counts = None
    try:
        end = bist_end(args.reference / name / "trace.txt") if bist_rule else None
        if bist_rule and end is None:
            problems.append("the reference shows no synchronized bist_start before bist_done")
        else:
            names, counts, columns, differences, after = compare(
                args.reference / name / "trace.txt", args.trace / name / "trace.txt", args.ports_only, end, qualify)
            missing = [column for pair in qualify for column in pair if column not in (names or [])]
            if missing:
                problems.append(f"the trace has no column {' '.join(missing)}")
    except (OSError, ValueError) as error:
        problems.append(str(error))

    if counts:
        length, seen_length = counts
        compared = min(counts) if end is None else end
        if not length:
            problems.append("the reference trace is empty")
        if bist_rule and seen_length < end:
            problems.append(f"{seen_length} cycles traced, the synchronized bist_start is in cycle {end - 1}")
        elif not bist_rule and seen_length != length:
            problems.append(f"{seen_length} cycles traced against {length}")
        for what in FIELDS:
            if what in differences:
                position, text = differences[what]
                problems.append(f"{what} differ first in cycle {position}: {text}")

        # bist_done rises exactly the delay later, and bist_fail takes the same values
        if bist_rule and not problems:
            reference_bist, trace_bist = columns
            start = end - 1
            expected_done = rises(reference_bist, 1)
            seen_done = rises(trace_bist, 1)
            if not expected_done:
                problems.append("bist_done never rises in the reference")
            elif len(seen_done) != len(expected_done):
                problems.append(f"bist_done rises {len(seen_done)} times against {len(expected_done)}")
            for expected, seen in zip(expected_done, seen_done):
                if seen - expected != args.bist_delay:
                    problems.append(f"bist_done rises in cycle {seen} against {expected}, {seen - expected} cycles "
                                    f"later instead of {args.bist_delay}")
                else:
                    notes.append(f"bist_done rises in cycle {seen} against {expected}, {seen - start} and "
                                 f"{expected - start} cycles after the synchronized bist_start in cycle {start}")
                expected_end = fall_after(reference_bist, 1, expected)
                seen_end = fall_after(trace_bist, 1, seen)
                if expected_end - expected != seen_end - seen:
                    problems.append(f"bist_done high for {seen_end - seen} cycles against {expected_end - expected}")
                expected_fail = fail_values(reference_bist, start, expected_end)
                seen_fail = fail_values(trace_bist, start, seen_end)
                held_expected = [value[2] for value in reference_bist[expected:expected_end]]
                held_seen = [value[2] for value in trace_bist[seen:seen_end]]
                if expected_fail != seen_fail or held_expected != held_seen:
                    problems.append(f"bist_fail takes {' '.join(seen_fail)} against {' '.join(expected_fail)}")
                else:
                    notes.append(f"bist_fail {' then '.join(seen_fail)} in both from the start to the fall of "
                                 f"bist_done")
            if after:
                notes.append(f"boundaries part in cycle {after[0]}, {after[0] - start} cycles after the start "
                             f"({after[1]}), not compared")

    if problems:
        failed += 1
        print(f"{name}: DIFFER")
        for problem in problems:
            print(f"  {problem}")
    elif bist_rule:
        print(f"{name}: same in {compared} cycles up to the synchronized bist_start")
    else:
        print(f"{name}: same in {compared} cycles")
    for note in notes:
        print(f"  {note}")

what = "ports" if args.ports_only else "ports and boundaries"
for column, valid in qualify:
    what += f", {column} where {valid} is high"
if args.bist_run:
    what += f", {run_name(args.bist_run)} up to the synchronized bist_start with bist_done {args.bist_delay} cycles later"
if failed:
    print(f"PORT TRACE FAIL: {failed} of {len(runs)} runs differ from {label} ({what})")
    sys.exit(1)
print(f"PORT TRACE PASS: {len(runs)} of {len(runs)} runs equal to {label} in every cycle ({what})")
