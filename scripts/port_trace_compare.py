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
def qualified(names, qualify, left, right):
    for column, valid in qualify:
        data = names.index(column)
        flag = names.index(valid)
        if left[flag] == "0" and right[flag] == "0":
            left[data] = right[data] = "-"


# Follow the BIST hold in one trace. A span opens in the first cycle with the hold high and closes after the last
# cycle of the next core reset, even if the hold falls and rises again before it.
class HoldSpans:
    def __init__(self, hold, reset):
        self.hold = hold
        self.reset = reset
        self.state = "out"
        self.spans = []

    def step(self, position, columns):
        if self.state == "hold" and columns[self.reset] == "1":
            self.state = "reset"
        elif self.state == "reset" and columns[self.reset] != "1":
            self.spans[-1][1] = position - 1
            self.state = "out"
        if self.state == "out" and columns[self.hold] == "1":
            self.spans.append([position, None])
            self.state = "hold"
        return self.state != "out"


# Compare two traces in one pass. Up to end every field counts; the BIST column is kept for the BIST rule, and the
# first difference of the boundaries after end is noted. With a hold rule the boundaries are left out in the
# reference's spans, and each stale column after a span until its load column is high in either trace.
def compare(reference_path, trace_path, ports_only, end, qualify, hold_rule, stale):
    names, reference = open_trace(reference_path)
    _, trace = open_trace(trace_path)
    differences = {}
    after = None
    counts = [0, 0]
    columns = ([], [])
    spans = None
    left_out = {column: [] for column, _ in stale}
    differing = {column: 0 for column, _ in stale}
    if hold_rule:
        hold, reset = (names.index(name) for name in hold_rule)
        spans = (HoldSpans(hold, reset), HoldSpans(hold, reset))
        stale_index = [(names.index(column), names.index(load), column) for column, load in stale]
    pending = []
    left_out_cycles = 0
    span_differing = 0
    for expected, seen in itertools.zip_longest(reference, trace):
        position = max(counts)
        for side, cycle in enumerate((expected, seen)):
            if cycle is not None:
                counts[side] += 1
                if end is not None:
                    columns[side].append(cycle[3])
        if expected is None or seen is None:
            continue
        within = end is None or position < end

        # Follow the hold spans, and blank the boundaries inside them and the stale columns after them
        blank = False
        left = right = None
        if spans and within:
            left = expected[2].split()
            right = seen[2].split()
            was_open = spans[0].state != "out"
            blank = spans[0].step(position, left)
            spans[1].step(position, right)
            if was_open and not blank:
                pending = list(stale_index)
            if blank:
                left_out_cycles += 1
                if expected[2] != seen[2]:
                    left_copy, right_copy = left[:], right[:]
                    qualified(names, qualify, left_copy, right_copy)
                    span_differing += left_copy != right_copy
            for item in list(pending):
                data, load, column = item
                if left[load] == "1" or right[load] == "1":
                    pending.remove(item)
                else:
                    differing[column] += left[data] != right[data]
                    left[data] = right[data] = "-"
                    left_out[column].append(position)

        for index, what in enumerate(FIELDS):
            if index >= 2 and ports_only:
                continue
            if index == 2 and blank:
                continue
            left_text, right_text = expected[index], seen[index]
            if index == 2 and left_text != right_text and (qualify or left is not None):
                left_columns = left if left is not None else left_text.split()
                right_columns = right if right is not None else right_text.split()
                if qualify:
                    qualified(names, qualify, left_columns, right_columns)
                left_text, right_text = " ".join(left_columns), " ".join(right_columns)
            if left_text != right_text:
                if within:
                    differences.setdefault(what, (position, describe(names, index, left_text, right_text)))
                elif after is None and index == 2:
                    after = (position, describe(names, index, left_text, right_text).split()[0])
    held = None
    if spans:
        stale_counts = {column: (cycles, differing[column]) for column, cycles in left_out.items()}
        held = (spans[0].spans, spans[1].spans, (left_out_cycles, span_differing), stale_counts)
    return names, counts, columns, differences, after, held


def span_text(span, last):
    start, stop = span
    if stop is None:
        return f"{start} to {last} (end of the compared cycles)"
    return f"{start} to {stop}"


def ranges(cycles):
    parts = []
    for cycle in cycles:
        if parts and parts[-1][1] == cycle - 1:
            parts[-1][1] = cycle
        else:
            parts.append([cycle, cycle])
    return ", ".join(f"{start} to {stop}" for start, stop in parts)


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
parser.add_argument("--hold-span", metavar="HOLD=RESET",
                    help="boundaries left out from the first cycle with HOLD high to the end of the next RESET")
parser.add_argument("--stale", action="append", default=[], metavar="COLUMN=LOAD",
                    help="boundary column left out after a hold span until LOAD is high in either trace")
args = parser.parse_args()
qualify = [tuple(item.split("=", 1)) for item in args.qualify]
hold_rule = tuple(args.hold_span.split("=", 1)) if args.hold_span else None
stale = [tuple(item.split("=", 1)) for item in args.stale]
if stale and not hold_rule:
    sys.exit("PORT TRACE FAIL: --stale needs --hold-span")
wanted = [column for pair in qualify + stale + ([hold_rule] if hold_rule else []) for column in pair]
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
    held = None
    try:
        end = bist_end(args.reference / name / "trace.txt") if bist_rule else None
        if bist_rule and end is None:
            problems.append("the reference shows no synchronized bist_start before bist_done")
        else:
            names, _ = open_trace(args.reference / name / "trace.txt")
            missing = [column for column in wanted if column not in (names or [])]
            if missing:
                problems.append(f"the trace has no column {' '.join(missing)}")
            else:
                names, counts, columns, differences, after, held = compare(
                    args.reference / name / "trace.txt", args.trace / name / "trace.txt", args.ports_only, end,
                    qualify, hold_rule, stale)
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

        # Both traces hold the channel in the same cycles, and the cycles left out are listed
        if held:
            expected_spans, seen_spans, (left_out_cycles, span_differing), left_out = held
            last = compared - 1
            if expected_spans != seen_spans:
                seen_text = ", ".join(span_text(span, last) for span in seen_spans) or "none"
                expected_text = ", ".join(span_text(span, last) for span in expected_spans) or "none"
                problems.append(f"{hold_rule[0]} spans differ: {seen_text} against {expected_text}")
            elif expected_spans:
                notes.append(f"boundaries left out in {left_out_cycles} cycles from {hold_rule[0]} to the end of "
                             f"{hold_rule[1]}, different in {span_differing}: "
                             f"{', '.join(span_text(span, last) for span in expected_spans)}")
            for column, (cycles, count) in left_out.items():
                if cycles:
                    notes.append(f"{column} left out in {len(cycles)} cycles more, until {dict(stale)[column]}, "
                                 f"different in {count}: {ranges(cycles)}")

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
if hold_rule:
    what += f", boundaries left out from {hold_rule[0]} to the end of the next {hold_rule[1]}"
for column, load in stale:
    what += f", {column} after it until {load}"
if args.bist_run:
    what += f", {run_name(args.bist_run)} up to the synchronized bist_start with bist_done {args.bist_delay} cycles later"
if failed:
    print(f"PORT TRACE FAIL: {failed} of {len(runs)} runs differ from {label} ({what})")
    sys.exit(1)
print(f"PORT TRACE PASS: {len(runs)} of {len(runs)} runs equal to {label} in every cycle ({what})")
