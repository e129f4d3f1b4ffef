#!/usr/bin/env python3
# Standard cells by unit from the synthesis statistics of a hierarchical run

import re
import sys

UNITS = ["venc_dct", "venc_analyzer", "venc_window", "venc_rate_ctrl", "venc_quant", "venc_rlc", "venc_vlc",
         "venc_packer", "venc_out_fifo", "venc_pixel_in", "venc_regs", "venc_ahb", "venc_bist"]


def fail(message):
    print(f"unit_cells: FAIL: {message}")
    sys.exit(1)


def read(path):
    modules = {}
    name = None
    submodules = False
    with open(path) as report:
        for line in report:
            header = re.match(r"^=== (.+) ===", line)
            if header:
                name = header.group(1)
                submodules = False
                if name == "design hierarchy":
                    name = None
                    continue
                modules[name] = {"cells": 0, "area": 0.0, "registers": 0, "macros": 0.0, "children": {}}
                continue
            if name is None:
                continue
            module = modules[name]
            if re.match(r"^\s+\d+\s+-\s+submodules", line):
                submodules = True
                continue
            child = re.match(r"^\s+(\d+)\s+-\s+(\S+)\s*$", line)
            if submodules and child:
                module["children"][child.group(2)] = int(child.group(1))
                continue
            cell = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
            if cell:
                count, area, kind = int(cell.group(1)), float(cell.group(2)), cell.group(3)
                if kind == "cells":
                    continue
                if kind.startswith("RM_IHPSG13"):
                    module["macros"] += area
                    continue
                module["cells"] += count
                module["area"] += area
                if kind.startswith("sg13g2_dfrbp"):
                    module["registers"] += count
    return modules


def main():
    if len(sys.argv) != 2:
        fail("usage: unit_cells.py STAT_REPORT")
    modules = read(sys.argv[1])
    if "venc" not in modules:
        fail(f"no module venc in {sys.argv[1]}")

    # Count every module once for each instance under the top
    totals = {}

    def walk(name, times):
        if name not in modules:
            fail(f"submodule {name} has no statistics")
        base = name.split("$")[0]
        unit = base if base in UNITS else ("SRAM wrappers" if base.startswith("venc_sram_") else "top and small")
        entry = totals.setdefault(unit, [0, 0, 0.0])
        entry[0] += times * modules[name]["cells"]
        entry[1] += times * modules[name]["registers"]
        entry[2] += times * modules[name]["area"]
        for child, count in modules[name]["children"].items():
            walk(child, times * count)

    walk("venc", 1)
    missing = [unit for unit in UNITS if unit not in totals]
    if missing:
        fail(f"no statistics for {' '.join(missing)}")

    print(f"{'unit':<16} {'cells':>8} {'registers':>10} {'area_um2':>12}")
    cells = registers = area = 0
    for unit in UNITS + ["SRAM wrappers", "top and small"]:
        if unit not in totals:
            continue
        count, flops, um2 = totals[unit]
        cells += count
        registers += flops
        area += um2
        print(f"{unit:<16} {count:>8} {flops:>10} {um2:>12.1f}")
    print(f"{'total':<16} {cells:>8} {registers:>10} {area:>12.1f}")


if __name__ == "__main__":
    main()
