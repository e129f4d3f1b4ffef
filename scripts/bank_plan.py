#!/usr/bin/env python3
"""Bank plan check of the four-SRAM window"""
import argparse
import pathlib
import sys

# Raster position of each zigzag position
ZZ = [0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5, 12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14,
      21, 28, 35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51, 58, 59, 52, 45, 38, 31, 39, 46, 53, 60,
      61, 54, 47, 55, 62, 63]
ZIG = {raster: z for z, raster in enumerate(ZZ)}

# Pairs that the DCT writes in one cycle: F[v][u] and F[v+4][u]
PAIRS = [(8 * v + u, 8 * (v + 4) + u) for v in range(4) for u in range(8)]

parser = argparse.ArgumentParser()
parser.add_argument("log", type=pathlib.Path, help="log of tests/bank_plan_tb.sv")
args = parser.parse_args()

faults = []


def fault(text):
    faults.append(text)
    print("fault: " + text)


# Read the simulation's places, writes and read-backs
places = {0: {}, 1: {}}
writes = {}
cycles = {}
reads = {}
finished = False
try:
    lines = args.log.read_text().splitlines()
except OSError as error:
    sys.exit(f"BANK PLAN FAIL: {error}")
for line in lines:
    words = line.split()
    if not words:
        continue
    if words[0] == "place" and len(words) == 7:
        half, z, mark_half, bank, word, lane = map(int, words[1:])
        if mark_half != half:
            fault(f"half {half} reads position {z} from half {mark_half}")
        places[half][z] = (bank, word, lane)
    elif words[0] == "write" and len(words) == 7:
        cycle, raster, half, bank, word, lane = map(int, words[1:])
        if raster in writes:
            fault(f"raster position {raster} written twice")
        writes[raster] = (bank, word, lane)
        cycles.setdefault(cycle, []).append((raster, half, bank))
    elif words[0] == "read" and len(words) == 3:
        z, raster = map(int, words[1:])
        reads[z] = raster
    elif line.startswith("bank plan: ") and "errors in the simulation" in line:
        finished = True
if not finished:
    fault("the simulation did not finish")
print(f"read side: {len(places[0])} and {len(places[1])} positions, write side: {len(writes)} raster positions, "
      f"read back: {len(reads)} positions")

# Take the plan from the read side of half A; half B must match it
plan = places[0]
if sorted(plan) != list(range(64)):
    fault(f"the read side of half A gives {len(plan)} of 64 positions")
if places[1] != plan:
    fault("the halves read the block from different places")

if len(plan) == 64:
    # Every write pair in two banks
    clash = [(a, b) for a, b in PAIRS if plan[ZIG[a]][0] == plan[ZIG[b]][0]]
    print(f"{len(PAIRS)} write pairs, {len(clash)} in one bank")
    if clash:
        fault(f"{len(clash)} of {len(PAIRS)} write pairs in one bank: "
              + ", ".join(f"z {ZIG[a]} and {ZIG[b]}" for a, b in clash))

    # Every place of a block used once
    distinct = set(plan.values())
    print(f"64 positions in {len(distinct)} places of (bank, word, lane)")
    if len(distinct) != 64:
        fault(f"64 positions share {64 - len(distinct)} places")

    # A group in one word of each bank
    for g in range(16):
        words = {(plan[4 * g + i][0], plan[4 * g + i][1]) for i in range(4)}
        if len(words) != 2 or {bank for bank, word in words} != {0, 1}:
            fault(f"group {g} spans {sorted(words)}")

    # The write side stores each position where the read side takes it
    moved = [raster for raster in range(64) if writes.get(raster) != plan[ZIG[raster]]]
    print(f"{64 - len(moved)} of 64 positions written where the read side takes them")
    if moved:
        fault(f"{len(moved)} positions written elsewhere than read, first raster {moved[0]}: written "
              f"{writes.get(moved[0])}, read {plan[ZIG[moved[0]]]}")

    # Each cycle with a pair writes both banks of one half
    split = [cycle for cycle, hits in cycles.items()
             if len(hits) != 2 or hits[0][1] != hits[1][1] or hits[0][2] == hits[1][2]]
    print(f"{len(cycles)} write cycles, {len(split)} not on both banks of one half")
    if split or len(cycles) != 32:
        fault(f"{len(cycles)} write cycles, {len(split)} of them not on both banks of one half")

    # The block reads back in zigzag order
    wrong = [z for z in range(64) if reads.get(z) != ZZ[z]]
    print(f"{64 - len(wrong)} of 64 positions read back in zigzag order")
    if wrong:
        fault(f"{len(wrong)} positions read back wrong, first z {wrong[0]}: raster {reads.get(wrong[0])}")

    # Plan table
    print("group  positions  banks  lanes  words")
    for g in range(16):
        members = [plan[4 * g + i] for i in range(4)]
        print("%5d  %2d-%2d      %s   %s  %s" % (g, 4 * g, 4 * g + 3, "".join(str(m[0]) for m in members),
                                                "".join(str(m[2]) for m in members),
                                                "".join(str(m[1]) for m in members)))

if faults:
    print(f"BANK PLAN FAIL: {len(faults)} faults")
    sys.exit(1)
print("BANK PLAN PASS: every write pair in two banks, 64 places, every group in one word of each bank, "
      "written where read")
