# Copies of a run's port traces with one fault

import pathlib
import shutil
import sys

source = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])
case = sys.argv[3]

# Copy every run's trace and verdict
shutil.rmtree(out, ignore_errors=True)
shutil.copytree(source, out)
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
elif case == "trace_lost":
    trace.unlink()
    lines = None
else:
    sys.exit(f"unknown case {case}")
if lines is not None:
    trace.write_text("".join(lines))
print(f"{case}: {trace} changed")
