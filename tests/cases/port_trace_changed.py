# Copies of a run's port traces with one fault

import os
import pathlib
import shutil
import sys

source = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])
case = sys.argv[3]
HOLD_RUN = "test=fifo_full,then=input_held"

# Link every run's trace and verdict. A trace that is changed is unlinked before it is written, so that the
# source keeps its own.
shutil.rmtree(out, ignore_errors=True)
shutil.copytree(source, out, copy_function=os.link)
runs = sorted(folder for folder in out.iterdir() if (folder / "trace.txt").exists())
if not runs:
    sys.exit(f"no trace in {source}")
trace = runs[len(runs) // 2] / "trace.txt"
if case.startswith("hold_"):
    trace = out / HOLD_RUN / "trace.txt"
elif case in ("done_late", "fail_set"):
    trace = out / "test=bist" / "trace.txt"
lines = trace.read_text().splitlines(keepends=True)
names = lines[0][1:].split(" | ")[1].split() if lines[0].startswith("#") else None
middle = len(lines) // 2


def cycle_of(number):
    return int(lines[number].split(" ", 1)[0])


def boundaries(number):
    head, bar, rest = lines[number].partition(" | ")
    return head, bar, rest.split(" ")


def column(number, name):
    return boundaries(number)[2][names.index(name)].rstrip("\n")


def invert(text):
    return {"0": "1", "1": "0"}.get(text[0], "0") + text[1:]


# Flip the first bit of the ports or of a boundary column
def flip_port(number):
    head, bar, rest = lines[number].partition(" | ")
    cycle, _, ports = head.partition(" ")
    lines[number] = f"{cycle} {invert(ports)}{bar}{rest}"
    return f"ports differ first in cycle {cycle_of(number)}"


def flip_column(number, name):
    head, bar, columns = boundaries(number)
    index = names.index(name) if names else 0
    columns[index] = invert(columns[index])
    lines[number] = head + bar + " ".join(columns)
    return f"boundaries differ first in cycle {cycle_of(number)}" + (f": {name}" if names else "")


# Find the first BIST hold: the line where bist_hold rises and the last line of the core reset after it
def first_hold():
    start = next(number for number in range(1, len(lines)) if column(number, "bist_hold") == "1")
    reset = next(number for number in range(start, len(lines)) if column(number, "core_rst") == "1")
    stop = next(number for number in range(reset, len(lines)) if column(number, "core_rst") != "1") - 1
    return start, stop


if case == "none":
    expect = "nothing planted"
elif case == "port_bit":
    expect = flip_port(middle)
elif case == "boundary_bit":
    expect = flip_column(middle, names[0] if names else None)
elif case == "last_cycle_cut":
    lines.pop()
    cycles = len(lines) - (1 if names else 0)
    expect = f"{cycles} cycles traced against {cycles + 1}"
elif case == "read_data_bit":
    # Change the window's read data in the first cycle from the middle on that has wrd_valid high
    number = next((number for number in range(middle, len(lines)) if column(number, "read_valid") == "1"), None)
    if number is None:
        sys.exit(f"no read in the second half of {trace}")
    expect = flip_column(number, "read_data")
elif case == "hold_before":
    expect = flip_column(first_hold()[0] - 1, "levels")
elif case == "hold_after":
    expect = flip_column(first_hold()[1] + 1, "levels")
elif case == "hold_port":
    start, stop = first_hold()
    expect = flip_port((start + stop) // 2)
elif case == "hold_late":
    # Raise bist_hold a cycle late, so that the copy's span starts after the reference's
    start = first_hold()[0]
    flip_column(start, "bist_hold")
    expect = f"bist_hold spans differ: {cycle_of(start) + 1} to"
elif case == "hold_load":
    # Change the packer's word where it is next loaded after the first hold
    stop = first_hold()[1]
    number = next(number for number in range(stop + 1, len(lines)) if column(number, "word_valid") == "1")
    expect = flip_column(number, "word_data")
elif case in ("done_late", "fail_set"):
    # Delay the rise of bist_done by a cycle, or set bist_fail in it, in the BIST run's last column
    rise = next(number for number, line in enumerate(lines)
                if not line.startswith("#") and line.split(" | ")[-1][1] == "1")
    head, bar, bist = lines[rise].rpartition(" | ")
    if case == "done_late":
        lines[rise] = f"{head}{bar}{bist[0]}0{bist[2:]}"
        expect = f"bist_done rises in cycle {cycle_of(rise) + 1} against"
    else:
        lines[rise] = f"{head}{bar}{bist[:2]}1{bist[3:]}"
        expect = "bist_fail takes 0 1"
elif case == "trace_lost":
    lines = None
    expect = f"No such file or directory: '{trace}'"
else:
    sys.exit(f"unknown case {case}")

# Write the copy, and give the run and the refusal it must meet
trace.unlink()
if lines is not None:
    trace.write_text("".join(lines))
print(trace.parent.name)
print(expect)
