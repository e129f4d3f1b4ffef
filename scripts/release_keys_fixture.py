#!/usr/bin/env python3
"""Release table fixtures"""

import argparse
import hashlib
import shutil
import struct
from pathlib import Path

RELEASE = "0.1"
COMMIT = "0123456789abcdef0123456789abcdef01234567"
UNREACHABLE = "ffffffffffffffffffffffffffffffffffffffff"
PLANTS = ("none", "key", "missing", "dates", "shape", "truncated", "row", "commit")


def record(kind, data=b""):
    return struct.pack(">HH", 4 + len(data), kind) + data


def gds(dates, corner):
    stamp = struct.pack(">12h", *dates)
    points = [(0, 0), (corner, 0), (corner, 1000), (0, 1000), (0, 0)]
    return b"".join([
        record(0x0002, struct.pack(">h", 600)),
        record(0x0102, stamp),
        record(0x0206, b"FIXTURE\0"),
        record(0x0305, bytes(16)),
        record(0x0502, stamp),
        record(0x0606, b"venc"),
        record(0x0800),
        record(0x0D02, struct.pack(">h", 8)),
        record(0x0E02, struct.pack(">h", 0)),
        record(0x1003, b"".join(struct.pack(">ii", x, y) for x, y in points)),
        record(0x1100),
        record(0x0700),
        record(0x0400),
    ])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder of the fixture, emptied first")
    parser.add_argument("--plant", choices=PLANTS, default="none")
    parser.add_argument("--table", default="runs/releases.tsv", help="the committed table, for --plant commit")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    build = out / "build"

    # The committed table with one commit that no clone holds
    if arguments.plant == "commit":
        out.mkdir(parents=True)
        lines = Path(arguments.table).read_text().splitlines(keepends=True)
        for number, line in enumerate(lines):
            fields = line.split("\t")
            if len(fields) > 2 and fields[0] == "1.0":
                fields[2] = UNREACHABLE
                lines[number] = "\t".join(fields)
        (out / "releases.tsv").write_text("".join(lines))
        print(f"Fixture {out}: release 1.0 of the table at commit {UNREACHABLE}")
        return 0

    # Results of one level
    files = {
        "synth": ("flow/synth/venc.v", b"module venc (clk);\n  input clk;\nendmodule\n", "sha1"),
        "def": ("flow/final/venc.def", b"VERSION 5.8 ;\nDESIGN venc ;\nEND DESIGN\n", "md5"),
        "netlist": ("flow/final/venc.v", b"module venc (clk);\n  input clk;\n  wire n1;\nendmodule\n", "md5"),
    }
    keys = {}
    for view, (path, content, algorithm) in files.items():
        (build / path).parent.mkdir(parents=True, exist_ok=True)
        (build / path).write_bytes(content)
        keys[view] = hashlib.new(algorithm, content).hexdigest()

    # The GDS key is the MD5 of the stream with its dates zeroed
    keys["gds"] = hashlib.md5(gds([0] * 12, 2000)).hexdigest()
    dates = [2025, 12, 26, 12, 0, 0] * 2 if arguments.plant != "dates" else [2026, 1, 2, 3, 4, 5] * 2
    stream = gds(dates, 2000 if arguments.plant != "shape" else 2010)
    if arguments.plant == "truncated":
        stream = stream[:-4]
    (build / "flow/final/venc.gds").write_bytes(stream)

    # Planted faults
    if arguments.plant == "key":
        keys["def"] = keys["def"][:-1] + ("0" if keys["def"][-1] != "0" else "1")
    if arguments.plant == "missing":
        (build / files["netlist"][0]).unlink()

    rows = ["\t".join(["release", "grade", "commit", "level", "view", "path", "key", "note"])]
    for view in ("synth", "def", "netlist", "gds"):
        path = files[view][0] if view in files else "flow/final/venc.gds"
        rows.append("\t".join([RELEASE, "p50", COMMIT, "venc", view, path, keys[view], "fixture"]))
    rows.append("\t".join([RELEASE, "p50", COMMIT, "venc", "power", "flow/final/venc.power", "", "not recorded: fixture"]))
    if arguments.plant != "row":
        rows.pop()
    (out / "releases.tsv").write_text("# Fixture\n" + "\n".join(rows) + "\n")
    print(f"Fixture {out}: release {RELEASE} p50, plant {arguments.plant}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
