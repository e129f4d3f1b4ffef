# Sources of a level's design description

import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", type=pathlib.Path)
parser.add_argument("what", choices=["files", "macros", "defines", "runs"])
parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."))
parser.add_argument("--only", action="append", default=[], metavar="RUN", help="bench run kept, in the design's order")
args = parser.parse_args()

try:
    design = json.loads(args.design.read_text())
except (OSError, ValueError) as error:
    sys.exit(f"cannot read {args.design}: {error}")

# Print one item a line
if args.what == "files":
    items = [str(args.root / name) for name in design["files"]]
    missing = [name for name in items if not pathlib.Path(name).is_file()]
    if missing:
        sys.exit(f"{args.design} names missing files: {' '.join(missing)}")
elif args.what == "macros":
    items = design.get("macros") or []
elif args.what == "defines":
    defines = design.get("defines") or {}
    if isinstance(defines, dict):
        items = [name if value in (None, "") else f"{name}={value}" for name, value in defines.items()]
    else:
        items = list(defines)
else:
    items = design["bench"]["plusargs"]
    if not items:
        sys.exit(f"{args.design} lists no bench run")
    missing = [run for run in args.only if run not in items]
    if missing:
        sys.exit(f"{args.design} lists no bench run {', '.join(missing)}")
    if args.only:
        items = [run for run in items if run in args.only]
print("\n".join(items))
