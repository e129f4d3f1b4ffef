# Copies of a run's port traces with one fault

import os
import pathlib
import shutil
import sys

source = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])
case = sys.argv[3]

# Link every run's trace and verdict. A trace that is changed is unlinked before it is written, so that the
# source keeps its own.
shutil.rmtree(out, ignore_errors=True)
shutil.copytree(source, out, copy_function=os.link)
runs = sorted(folder for folder in out.iterdir() if (folder / "trace.txt").exists())
if not runs:
    sys.exit(f"no trace in {source}")
trace = runs[len(runs) // 2] / "trace.txt"
lines = trace.read_text().splitlines(keepends=True)
middle = len(lines) // 2


# Flip the first bit of a field in the middle cycle
def flip(field):
    head, bar, boundaries = lines[middle].partition(" | ")
    cycle, _, ports = head.partition(" ")
    text = ports if field == "ports" else boundaries
    text = {"0": "1", "1": "0"}.get(text[0], "0") + text[1:]
    if field == "ports":
        lines[middle] = f"{cycle} {text}{bar}{boundaries}"
    else:
        lines[middle] = f"{cycle} {ports}{bar}{text}"


if case == "port_bit":
    flip("ports")
elif case == "boundary_bit":
    flip("boundaries")
elif case == "last_cycle_cut":
    lines.pop()
elif case == "read_data_bit":
    # Change the window's read data in the first cycle from the middle on that has wrd_valid high
    names = lines[0][1:].split(" | ")[1].split()
    valid = names.index("read_valid")
    data = names.index("read_data")
    for number in range(middle, len(lines)):
        head, bar, rest = lines[number].partition(" | ")
        columns = rest.split(" ")
        if columns[valid] == "1":
            columns[data] = {"0": "1"}.get(columns[data][0], "0") + columns[data][1:]
            lines[number] = head + bar + " ".join(columns)
            break
    else:
        sys.exit(f"no read in the second half of {trace}")
elif case in ("done_late", "fail_set"):
    # Delay the rise of bist_done by a cycle, or set bist_fail in it, in the BIST run's last column
    trace = out / "test=bist" / "trace.txt"
    lines = trace.read_text().splitlines(keepends=True)
    rise = next(number for number, line in enumerate(lines)
                if not line.startswith("#") and line.split(" | ")[-1][1] == "1")
    head, bar, bist = lines[rise].rpartition(" | ")
    bist = bist[0] + "0" + bist[2:] if case == "done_late" else bist[:2] + "1" + bist[3:]
    lines[rise] = f"{head}{bar}{bist}"
elif case == "trace_lost":
    trace.unlink()
    lines = None
else:
    sys.exit(f"unknown case {case}")
if lines is not None:
    trace.unlink()
    trace.write_text("".join(lines))
print(f"{case}: {trace} changed")
