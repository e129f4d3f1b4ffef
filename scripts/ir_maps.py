#!/usr/bin/env python3
"""Static IR drop maps of each rail"""

import argparse
import csv
import math
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

# Half the side of the square around a tap whose TopMetal1 the tap feeds. The solver's nodes on the edge
# buses stand one strap pitch (about 23 um) apart, and a source lands on one of them, up to 20 um off.
TAP_REACH_UM = 35.0

# Microns per cell of the map, pixels per cell, and the colours of the scale from no drop to the limit
BIN_UM = 8.0
ZOOM = 4
SCALE_COLOURS = [(48, 18, 59), (70, 107, 227), (40, 187, 236), (49, 242, 153), (162, 252, 60),
                 (237, 208, 58), (251, 128, 34), (210, 48, 5), (122, 4, 3)]
OVER_LIMIT = (255, 0, 255)
EMPTY = (40, 40, 40)

# Glyphs of 3 x 5 pixels for the labels
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000000111111101", "V": "101101101101010", "D": "110101101101110", "S": "111100111001111",
    "A": "010101111101101", "x": "000101010101000", "=": "000111000111000", "-": "000000111000000",
}


def read_voltages(path):
    """Rows of (instance, x, y, volts) of one rail's voltage file."""
    with open(path) as stream:
        return [(row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
                for row in csv.DictReader(stream) if row["Instance"]]


def tap_currents(path, taps, reach):
    """Current leaving each tap: the sum over resistors that join TopMetal1 near the tap to the rest."""
    totals = [0.0] * len(taps)
    with open(path) as stream:
        for row in csv.DictReader(stream):
            ends = [(row["Node0 Layer"], float(row["Node0 X location"]), float(row["Node0 Y location"])),
                    (row["Node1 Layer"], float(row["Node1 X location"]), float(row["Node1 Y location"]))]
            for index, (layer, x, y) in enumerate(taps):
                inside = [end[0] == layer and abs(end[1] - x) <= reach and abs(end[2] - y) <= reach for end in ends]
                if inside[0] != inside[1]:
                    totals[index] += abs(float(row["Current"]))
    return totals


def colour(fraction):
    """Colour of a drop as a share of the limit."""
    if fraction > 1.0:
        return OVER_LIMIT
    position = max(0.0, fraction) * (len(SCALE_COLOURS) - 1)
    low = int(math.floor(position))
    high = min(low + 1, len(SCALE_COLOURS) - 1)
    weight = position - low
    return tuple(round(a + (b - a) * weight) for a, b in zip(SCALE_COLOURS[low], SCALE_COLOURS[high]))


def draw_text(image, text, left, top, size, ink=(255, 255, 255)):
    for index, character in enumerate(text):
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for bit, value in enumerate(glyph):
            if value == "1":
                row, column = divmod(bit, 3)
                y = top + row * size
                x = left + (index * 4 + column) * size
                image[y:y + size, x:x + size] = ink


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def draw_map(path, rail, rows, drops, taps, limit, die):
    """Worst scaled drop in each cell of the die, the taps as white squares, and a scale below."""
    columns = int(math.ceil(die[0] / BIN_UM))
    lines = int(math.ceil(die[1] / BIN_UM))
    worst = np.full((lines, columns), -1.0)
    for (_, x, y, _), drop in zip(rows, drops):
        column = min(columns - 1, max(0, int(x / BIN_UM)))
        line = min(lines - 1, max(0, lines - 1 - int(y / BIN_UM)))
        worst[line, column] = max(worst[line, column], drop)
    cells = np.zeros((lines, columns, 3), dtype=np.uint8)
    cells[:, :] = EMPTY
    for line, column in zip(*np.nonzero(worst >= 0)):
        cells[line, column] = colour(worst[line, column] / limit)
    height, width = lines * ZOOM, columns * ZOOM
    legend = 44
    image = np.zeros((height + legend, width, 3), dtype=np.uint8)
    image[:height] = np.repeat(np.repeat(cells, ZOOM, axis=0), ZOOM, axis=1)
    for _, x, y in taps:
        column = min(width - 1, int(x / BIN_UM * ZOOM))
        line = min(height - 1, max(0, height - 1 - int(y / BIN_UM * ZOOM)))
        image[max(0, line - 5):line + 6, max(0, column - 5):column + 6] = (255, 255, 255)
    bar_left, bar_right = 20, width // 2
    for column in range(bar_left, bar_right):
        image[height + 8:height + 20, column] = colour((column - bar_left) / (bar_right - bar_left))
    draw_text(image, "0", bar_left, height + 26, 3)
    draw_text(image, f"{limit * 1e3:.0f} mV", bar_right - 60, height + 26, 3)
    draw_text(image, f"{rail} {max(drops) * 1e3:.1f} mV", bar_right + 40, height + 12, 4)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder of NET.voltage.csv and NET.current.csv")
    parser.add_argument("--out", required=True, help="folder for the maps and the summary")
    parser.add_argument("--sources", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--factor", type=float, default=1.2, help="power over the power-virus power")
    parser.add_argument("--limit-mv", type=float, default=24.0, help="drop limit at that power")
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the power rails in volts")
    arguments = parser.parse_args()

    with open(arguments.sources, "rb") as stream:
        sources = tomllib.load(stream)["power"]["sources"]
    folder = Path(arguments.ir)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    limit = arguments.limit_mv * 1e-3
    files = sorted(folder.glob("*.voltage.csv"))
    if not files:
        print(f"FAIL  no drop files in {folder}")
        return 1

    # Judge each rail at the scaled power; the drop is linear in the current
    failures = 0
    summary = []
    totals = {}
    for voltage_file in files:
        rail = voltage_file.name.split(".")[0]
        print(f"Reading {voltage_file}")
        rows = read_voltages(voltage_file)
        volts = np.array([row[3] for row in rows])
        nominal = arguments.supply if np.median(volts) > arguments.supply / 2 else 0.0
        drops = list(np.abs(volts - nominal) * arguments.factor)
        worst = int(np.argmax(drops))
        instance, x, y, _ = rows[worst]
        verdict = "PASS" if drops[worst] <= limit else "FAIL"
        failures += verdict == "FAIL"
        line = (f"{verdict}  {rail}: worst drop {drops[worst] * 1e3:.2f} mV at {arguments.factor}x power "
                f"(limit {arguments.limit_mv:.0f} mV) at {instance} ({x:.1f}, {y:.1f})")
        print(line)
        summary.append(line)

        # Give each tap's current at the scaled power
        taps = [tuple(source) for source in sources.get(rail, [])]
        current_file = folder / f"{rail}.current.csv"
        if taps and current_file.exists():
            currents = tap_currents(current_file, taps, TAP_REACH_UM)
            for (layer, tap_x, tap_y), current in zip(taps, currents):
                line = f"      {rail} tap on {layer} at ({tap_x:.2f}, {tap_y:.2f}): {current * arguments.factor * 1e3:.2f} mA"
                print(line)
                summary.append(line)
            totals[rail] = sum(currents) * arguments.factor
            line = f"      {rail} taps together: {totals[rail] * 1e3:.2f} mA"
            print(line)
            summary.append(line)
        elif taps:
            line = f"FAIL  {rail}: no current file {current_file} for the tap currents"
            print(line)
            summary.append(line)
            failures += 1

        die = (max([row[1] for row in rows] + [tap[1] for tap in taps]) + 10,
               max([row[2] for row in rows] + [tap[2] for tap in taps]) + 10)
        image = out / f"{rail}_drop.png"
        draw_map(image, rail, rows, drops, taps, limit, die)
        print(f"Wrote {image}")

    # The same current enters at the power taps and leaves at the ground taps
    if len(totals) == 2:
        low, high = sorted(totals.values())
        if high <= 0 or low / high < 0.9:
            line = (f"FAIL  the taps of {' and '.join(totals)} carry {' and '.join(f'{value * 1e3:.1f}' for value in totals.values())} mA, "
                    "which should agree: the sources are not where the taps are")
            print(line)
            summary.append(line)
            failures += 1

    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    if failures:
        print(f"IR MAPS FAILED: {failures} failures")
        return 1
    print("IR MAPS PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
