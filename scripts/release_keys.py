#!/usr/bin/env python3
"""Keys of a release's results"""

import argparse
import hashlib
import re
import struct
import sys
from pathlib import Path

COLUMNS = ["release", "grade", "commit", "level", "view", "path", "key", "note"]
KEY_LENGTHS = {"synth": 40, "def": 32, "netlist": 32, "gds": 32}
GRADES = ("p50", "p60", "w4", "w4_p60")

# GDSII records whose twelve 2-byte words are dates
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
ENDLIB = 0x0400


class TableError(Exception):
    pass


def file_digest(path, algorithm):
    digest = hashlib.new(algorithm)
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_key(path):
    data = bytearray(Path(path).read_bytes())
    offset = 0
    while True:
        if offset + 4 > len(data):
            raise ValueError(f"{path}: the stream ends at byte {offset} without ENDLIB")
        length, record = struct.unpack_from(">HH", data, offset)
        if length < 4 or length % 2:
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        if record in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: {DATED_RECORDS[record]} of length {length} at byte {offset}")
            data[offset + 4:offset + 28] = bytes(24)
        offset += length
        if record == ENDLIB:
            break
    return hashlib.md5(data).hexdigest()


def key_of(view, path):
    if view == "synth":
        return file_digest(path, "sha1")
    if view == "gds":
        return gds_key(path)
    return file_digest(path, "md5")


def read_table(path):
    rows = []
    header = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    raise TableError(f"{path}:{number}: header {fields}, expected {COLUMNS}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            row["line"] = number
            rows.append(row)
    if header is None:
        raise TableError(f"{path}: no header line")
    if not rows:
        raise TableError(f"{path}: no rows")
    return rows


def check_table(rows, path):
    problems = []
    commits = {}
    seen = set()
    for row in rows:
        where = f"{path}:{row['line']}"
        if not re.fullmatch(r"\d+\.\d+", row["release"]):
            problems.append(f"{where}: release {row['release']!r}")
        if row["grade"] not in GRADES:
            problems.append(f"{where}: grade {row['grade']!r}")
        if not re.fullmatch(r"[0-9a-f]{40}", row["commit"]):
            problems.append(f"{where}: commit {row['commit']!r} is not a full hash")
        if row["view"] not in KEY_LENGTHS:
            problems.append(f"{where}: view {row['view']!r}")
        elif row["key"] and not re.fullmatch(rf"[0-9a-f]{{{KEY_LENGTHS[row['view']]}}}", row["key"]):
            problems.append(f"{where}: key {row['key']!r} of a {row['view']} view")
        if not row["key"] and not row["note"].startswith("not recorded"):
            problems.append(f"{where}: an empty key needs a note that begins with 'not recorded'")
        if not row["path"] or row["path"].startswith("/") or ".." in row["path"].split("/"):
            problems.append(f"{where}: path {row['path']!r} must lie inside the build folder")
        release = (row["release"], row["grade"])
        if commits.setdefault(release, row["commit"]) != row["commit"]:
            problems.append(f"{where}: release {release[0]} {release[1]} has two commits")
        item = (row["release"], row["grade"], row["level"], row["view"])
        if item in seen:
            problems.append(f"{where}: {' '.join(item)} twice")
        seen.add(item)
    return problems


def release_rows(rows, release, grade):
    chosen = [row for row in rows if row["release"] == release and row["grade"] == grade]
    if not chosen:
        raise TableError(f"release {release} has no grade {grade} in the table")
    return chosen


def compare(rows, build):
    counts = {"EQUAL": 0, "DIFFERS": 0, "MISSING": 0, "UNREAD": 0, "UNRECORDED": 0}
    for row in rows:
        target = Path(build) / row["path"]
        label = f"{row['level']:<16} {row['view']:<8} {row['path']}"
        if not target.is_file():
            print(f"MISSING     {label}: no such file")
            counts["MISSING"] += 1
            continue
        try:
            built = key_of(row["view"], target)
        except (OSError, ValueError) as error:
            print(f"UNREAD      {label}: {error}")
            counts["UNREAD"] += 1
            continue
        if not row["key"]:
            print(f"UNRECORDED  {label}: built {built}, {row['note']}")
            counts["UNRECORDED"] += 1
        elif built == row["key"]:
            print(f"EQUAL       {label}: {built}")
            counts["EQUAL"] += 1
        else:
            print(f"DIFFERS     {label}: built {built}, table {row['key']}")
            counts["DIFFERS"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("check", help="read the table and refuse a malformed row")
    command.add_argument("table")
    command = commands.add_parser("commits", help="every commit of the table, once")
    command.add_argument("table")
    command = commands.add_parser("commit", help="the commit of one release and grade")
    command.add_argument("table")
    command.add_argument("release")
    command.add_argument("grade")
    command = commands.add_parser("compare", help="the keys of a build against the table")
    command.add_argument("table")
    command.add_argument("release")
    command.add_argument("grade")
    command.add_argument("build")
    command = commands.add_parser("key", help="the key of one file")
    command.add_argument("view", choices=sorted(KEY_LENGTHS))
    command.add_argument("file")
    arguments = parser.parse_args()

    if arguments.command == "key":
        print(key_of(arguments.view, arguments.file))
        return 0

    try:
        rows = read_table(arguments.table)
        problems = check_table(rows, arguments.table)
        if problems:
            for problem in problems:
                print(f"TABLE FAIL  {problem}")
            return 2

        if arguments.command == "check":
            releases = sorted({(row["release"], row["grade"]) for row in rows})
            keys = sum(1 for row in rows if row["key"])
            print(f"TABLE PASS: {len(rows)} rows of {len(releases)} releases and grades, "
                  f"{keys} keys, {len(rows) - keys} not recorded")
            return 0
        if arguments.command == "commits":
            for commit in sorted({row["commit"] for row in rows}):
                print(commit)
            return 0

        chosen = release_rows(rows, arguments.release, arguments.grade)
        if arguments.command == "commit":
            print(chosen[0]["commit"])
            return 0
    except (OSError, TableError) as error:
        print(f"TABLE FAIL  {error}")
        return 2

    # Compare
    name = f"release {arguments.release} {arguments.grade}"
    levels = sorted({row["level"] for row in chosen})
    print(f"Keys of {name} (commit {chosen[0]['commit'][:7]}, levels {' '.join(levels)}) in {arguments.build}")
    counts = compare(chosen, arguments.build)
    failed = counts["DIFFERS"] + counts["MISSING"] + counts["UNREAD"]
    summary = (f"{counts['EQUAL']} equal, {counts['DIFFERS']} differ, {counts['MISSING']} missing, "
               f"{counts['UNREAD']} unread, {counts['UNRECORDED']} not recorded in the table")
    if failed or not counts["EQUAL"]:
        print(f"RELEASE KEYS FAIL {name}: {summary}")
        return 1
    print(f"RELEASE KEYS PASS {name}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
