#!/usr/bin/env python3
"""Power table of the final layout from the power reports of make power-table."""

import argparse
import os
import re
import sys

WORKLOADS = {
    "virus": ("Power virus", "``venc_tb +test=virus``"),
    "sustained": ("Sustained, full rate", "``venc_tb +test=sustained``"),
    "idle": ("Idle, clocks running", "``power_idle_tb``"),
}
CORNERS = {
    "typical": "typical (1.20 V, 25 C)",
    "slow": "slow (1.08 V, 125 C)",
}


class Missing(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Missing(f"no file {path}")
    with open(path) as handle:
        return handle.read()


def figures(path, prefix="FIGURE "):
    """Return the 'FIGURE name value' lines of a log, or the 'name value' lines of a figure file."""
    values = {}
    for line in read_text(path).splitlines():
        if prefix and not line.startswith(prefix):
            continue
        parts = line[len(prefix):].split()
        if len(parts) == 2:
            values[parts[0]] = parts[1]
    return values


def need(values, name, path):
    if name not in values:
        raise Missing(f"no {name} in {path}")
    return values[name]


def window_checks(work, workload, window):
    """Tie each window to the testbench's own account of the run."""
    log = os.path.join(work, f"rtl_{workload}", "sim.log")
    text = read_text(log)
    if workload == "virus":
        bench = figures(log)
        for edge in ("from", "to"):
            own = float(need(window, f"power_{edge}_ns", log))
            theirs = float(need(bench, f"virus_{edge}_ns", log))
            if abs(own - theirs) > 0.05:
                raise Missing(f"window {edge} {own} ns differs from the testbench's virus_{edge}_ns {theirs}")
    if workload == "sustained":
        match = re.search(r"beat 0 of macroblock 32 taken at cycle (\d+), of macroblock 96 at (\d+)", text)
        if not match:
            raise Missing(f"no macroblock cycles in {log}")
        cycles = int(match.group(2)) - int(match.group(1))
        if cycles != int(need(window, "power_window_cycles", log)):
            raise Missing(f"window of {window['power_window_cycles']} cycles, the testbench measured {cycles}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the power runs")
    parser.add_argument("--workloads", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--channels", type=int, default=4)
    args = parser.parse_args()

    try:
        runs = {}
        for workload in args.workloads:
            if workload not in WORKLOADS:
                raise Missing(f"unknown workload {workload}")
            window_file = os.path.join(args.work, f"rtl_{workload}", "window.txt")
            window = figures(window_file)
            window_checks(args.work, workload, window)
            gate_log = os.path.join(args.work, f"gate_{workload}", "sim.log")
            gate = figures(gate_log)
            for name in ("power_from_ns", "power_to_ns", "power_window_cycles", "power_run_cycles"):
                if need(gate, name, gate_log) != need(window, name, window_file):
                    raise Missing(f"{name} of the netlist run differs from the RTL run's")
            seconds = read_text(os.path.join(args.work, f"gate_{workload}", "seconds.txt")).strip()
            pins_log = os.path.join(args.work, f"gate_{workload}", "pins.log")
            match = re.search(r"^(\d+) of (\d+) nets unknown for part of the window, ([\d.]+)% of the net time",
                              read_text(pins_log), re.M)
            if not match:
                raise Missing(f"no count of unknown nets in {pins_log}")
            runs[workload] = (gate, seconds, match.groups())

        rows = []
        annotation = []
        for workload in args.workloads:
            for corner in args.corners:
                if corner not in CORNERS:
                    raise Missing(f"unknown corner {corner}")
                path = os.path.join(args.work, f"{workload}_{corner}.txt")
                power = figures(path, prefix="")
                if need(power, "workload", path) != workload or need(power, "corner", path) != corner:
                    raise Missing(f"{path} is not the report of {workload} at {corner}")
                values = {}
                for name in ("total_internal", "total_switching", "total_leakage", "total_total",
                             "clock_total", "macro_total"):
                    values[name] = float(need(power, f"{name}_mw", path))
                pins = int(need(power, "pins", path))
                annotated = int(need(power, "annotated", path))
                seconds = read_text(os.path.join(args.work, f"{workload}_{corner}.seconds")).strip()
                rows.append((workload, corner, values))
                annotation.append((workload, corner, annotated, pins, seconds))
    except (Missing, ValueError) as error:
        print(f"POWER TABLE FAIL: {error}")
        return 1

    lines = []
    lines.append(".. Generated by make power-table (scripts/power_table.py); do not edit.")
    lines.append("")
    lines.append(f"Commit ``{args.commit}``, layout ``{args.layout}``.")
    lines.append("")
    header = ("Workload", "Corner", "Internal", "Switching", "Leakage", "Total", "Clock", "SRAM",
              f"{args.channels} channels", "Kind")
    body = []
    for workload, corner, values in rows:
        body.append((WORKLOADS[workload][0], corner,
                     f"{values['total_internal']:.2f}", f"{values['total_switching']:.2f}",
                     f"{values['total_leakage']:.3f}", f"{values['total_total']:.2f}",
                     f"{values['clock_total']:.2f}", f"{values['macro_total']:.2f}",
                     f"{args.channels * values['total_total']:.1f}", "Estimate"))
    lines += table("Power of one channel in mW", header, body)
    lines.append("")

    header = ("Workload", "Activity run", "Window (ns)", "Window cycles", "Cycles simulated",
              "Nets ever unknown", "Unknown net time", "Seconds")
    body = []
    for workload in args.workloads:
        gate, seconds, (unknown, nets, share) = runs[workload]
        body.append((WORKLOADS[workload][0], WORKLOADS[workload][1],
                     f"{float(gate['power_from_ns']):,.1f} to {float(gate['power_to_ns']):,.1f}",
                     f"{int(gate['power_window_cycles']):,}", f"{int(gate['power_run_cycles']):,}",
                     f"{int(unknown):,} of {int(nets):,}", f"{share}%", seconds))
    lines += table("Netlist simulations", header, body)
    lines.append("")

    header = ("Workload", "Corner", "Pins with simulated activity", "Pins", "Share", "Seconds")
    body = []
    for workload, corner, annotated, pins, seconds in annotation:
        body.append((WORKLOADS[workload][0], corner, f"{annotated:,}", f"{pins:,}",
                     f"{100.0 * annotated / pins:.3f}%", seconds))
    lines += table("Power reports", header, body)

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"Power table written to {args.out}")
    return 0


def table(title, header, body):
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in body:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


if __name__ == "__main__":
    sys.exit(main())
