#!/usr/bin/env python3
"""Spare groups placed in the fill space of a routed layout

Reads the routed DEF and the cell sizes, and writes the DEF with the spare cells placed where fill stood, the
fill under them removed and their tie nets connected but not routed, and the map of the spares.
"""

import argparse
import bisect
import re
import sys

# One group: role, master, and the input pins with the tie that holds each
GROUP = [
    ("flop", "sg13g2_sdfrbpq_1", {"CLK": "lo", "D": "lo", "SCE": "lo", "SCD": "lo", "RESET_B": "hi"}),
    ("mux", "sg13g2_mux2_1", {"A0": "lo", "A1": "lo", "S": "lo"}),
    ("buf0", "sg13g2_buf_4", {"A": "lo"}),
    ("buf1", "sg13g2_buf_4", {"A": "lo"}),
    ("xor", "sg13g2_xor2_1", {"A": "lo", "B": "lo"}),
    ("aoi", "sg13g2_a21oi_1", {"A1": "lo", "A2": "lo", "B1": "lo"}),
    ("oai", "sg13g2_o21ai_1", {"A1": "lo", "A2": "lo", "B1": "lo"}),
    ("nand0", "sg13g2_nand2_1", {"A": "lo", "B": "lo"}),
    ("nand1", "sg13g2_nand2_1", {"A": "lo", "B": "lo"}),
    ("nor0", "sg13g2_nor2_1", {"A": "lo", "B": "lo"}),
    ("nor1", "sg13g2_nor2_1", {"A": "lo", "B": "lo"}),
    ("tielo", "sg13g2_tielo", {}),
    ("tiehi", "sg13g2_tiehi", {}),
    ("inv0", "sg13g2_inv_1", {"A": "lo"}),
    ("inv1", "sg13g2_inv_1", {"A": "lo"}),
    ("diode0", "sg13g2_antennanp", {"A": "lo"}),
    ("diode1", "sg13g2_antennanp", {"A": "lo"}),
]
TIE_PINS = {"lo": ("tielo", "L_LO"), "hi": ("tiehi", "L_HI")}
FILL = re.compile(r"^sg13g2_fill_")

# Group spacing near the units where status and control changes fall, and elsewhere in the band
CLUSTER_PITCH = 100.0
CLUSTER_UNITS = {
    "pixel": (r"^u_pixel_in\.", r"sample"),
    "bank": (r"^u_(regs|ahb)\.", None),
    "output": (r"^u_(packer|out_fifo)\.", None),
}
BAND_COLUMNS = 8
BAND_CLEARANCE = (250.0, 200.0)
SEARCH_RADIUS = 200.0
WINDOW = (16.0, 7.6)
BLOCKED_COST = 6.0
ANCHORS_TRIED = 60


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Text of the DEF with its rows, components and the line numbers of the sections."""
    lines = open(path).read().split("\n")
    rows, components = [], []
    dbu = 1000
    section = None
    marks = {}
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(stripped.split()[3])
        elif stripped.startswith("ROW "):
            words = stripped.split()
            rows.append({"x": int(words[3]), "y": int(words[4]), "orient": words[5], "count": int(words[7]),
                         "step": int(words[11])})
        elif re.match(r"(COMPONENTS|NETS) \d+ ;", stripped):
            section = stripped.split()[0]
            marks[section] = number
        elif stripped == f"END {section}":
            marks["END " + section] = number
            section = None
        elif section == "COMPONENTS" and stripped.startswith("- "):
            match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
            if match:
                components.append({"name": match.group(1), "master": match.group(2), "x": int(match.group(4)),
                                   "y": int(match.group(5)), "orient": match.group(6), "line": number})
    return lines, dbu, rows, components, marks


def metal2_columns(lines, marks, rows):
    """Site columns that the routed Metal2 wires cross in each row, where a new cell's pins would be shut in."""
    text = "\n".join(lines[marks["NETS"]:marks["END NETS"]])
    heights = sorted({row["y"] for row in rows})
    step = rows[0]["step"]
    height = 3780
    crossed = {y: set() for y in heights}
    pattern = re.compile(r"(?:ROUTED|NEW) Metal2 (?:\d+ )?((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)")
    for match in pattern.finditer(text):
        points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", match.group(1))
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                low, high = min(previous[1], y), max(previous[1], y)
                first = bisect.bisect_left(heights, low - height)
                for row_y in heights[first:]:
                    if row_y > high:
                        break
                    if row_y + height > low and row_y <= high:
                        crossed[row_y].update(range(min(previous[0], x) // step, max(previous[0], x) // step + 1))
            elif len(points) == 1:
                pass
            previous = (x, y)
    return crossed


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--critical", required=True, help="cells of the worst setup paths")
    parser.add_argument("--avoid", help="boxes refused to a group by an earlier trial route")
    parser.add_argument("--out", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--groups", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs)
    lines, dbu, rows, components, marks = read_def(args.def_in)
    by_name = {component["name"]: component for component in components}
    critical = [line.strip() for line in open(args.critical) if line.strip() and not line.startswith("#")]
    # A box that a trial route refused is closed to every group
    refused = []
    if args.avoid:
        for line in open(args.avoid):
            words = line.split()
            if words:
                refused.append([float(value) * dbu for value in words[1:5]])

    # Find the band between the macro rows
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", "\n".join(lines[:200]))
    die_width, die_height = int(die.group(3)), int(die.group(4))
    macros = [c for c in components if c["master"].startswith("RM_")]
    low_tops = [c["y"] + sizes[c["master"]][1] * dbu for c in macros if c["y"] < die_height / 20]
    high_bottoms = [c["y"] for c in macros if c["y"] + sizes[c["master"]][1] * dbu > die_height * 19 / 20]
    band = (max(low_tops), min(high_bottoms))
    print(f"Band between the macro rows: y {band[0] / dbu:.1f} to {band[1] / dbu:.1f} um")

    # Set group targets: a 3 x 3 grid at each unit, then a coarse grid over the rest of the band
    targets = []
    centers = {}
    for region, (pattern, leave_out) in CLUSTER_UNITS.items():
        cells = [c for c in components if re.match(pattern, c["name"].lstrip("\\"))
                 and not (leave_out and re.search(leave_out, c["name"]))]
        centers[region] = (median([c["x"] for c in cells]), median([c["y"] for c in cells]))
        print(f"Unit {region}: {len(cells)} named cells, centre {centers[region][0] / dbu:.1f} "
              f"{centers[region][1] / dbu:.1f} um")
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                y = min(max(centers[region][1] + dy * CLUSTER_PITCH * dbu, band[0] + 10 * dbu), band[1] - 10 * dbu)
                targets.append((region, centers[region][0] + dx * CLUSTER_PITCH * dbu, y))
    for row in (0.25, 0.75):
        for column in range(BAND_COLUMNS):
            x = die_width * (2 * column + 1) / (2 * BAND_COLUMNS)
            y = band[0] + row * (band[1] - band[0])
            if any(abs(x - cx) < BAND_CLEARANCE[0] * dbu and abs(y - cy) < BAND_CLEARANCE[1] * dbu
                   for cx, cy in centers.values()):
                continue
            targets.append(("band", x, y))

    # Take the free space as the runs of fill in each row, one site clear of the worst paths' cells
    row_at = {row["y"]: row for row in rows}
    fill_at = {}
    runs = {}
    for component in components:
        if not FILL.match(component["master"]):
            continue
        width = int(round(sizes[component["master"]][0] * dbu))
        fill_at.setdefault(component["y"], []).append((component["x"], component["x"] + width, component["name"]))
    for y, pieces in fill_at.items():
        pieces.sort()
        merged = []
        for x0, x1, _ in pieces:
            if merged and merged[-1][1] == x0:
                merged[-1][1] = x1
            else:
                merged.append([x0, x1])
        runs[y] = merged
    site = rows[0]["step"]
    for name in critical:
        component = by_name.get(name) or by_name.get(name.replace("[", "\\[").replace("]", "\\]"))
        if component is None:
            sys.exit(f"SPARE PLACEMENT FAIL: worst-path cell {name} is not in the layout")
        width = int(round(sizes[component["master"]][0] * dbu))
        x0, x1 = component["x"] - site, component["x"] + width + site
        runs[component["y"]] = [piece for run in runs.get(component["y"], [])
                                for piece in ([[run[0], min(run[1], x0)]] if run[0] < x0 else []) +
                                ([[max(run[0], x1), run[1]]] if run[1] > x1 else []) if piece[1] > piece[0]]

    # Place each group in the window nearest its target that holds all its cells, widest first. Each cell keeps a
    # site free on either side and avoids the columns that Metal2 wires cross, where its pins would be shut in.
    def pack(anchor_x, anchor_y, refused):
        taken = {}
        cells = []
        shut = 0
        for role, master, _ in GROUP:
            width = int(round(sizes[master][0] * dbu))
            best = None
            for y, free in runs.items():
                if abs(y - anchor_y) > WINDOW[1] * dbu:
                    continue
                row = row_at[y]
                for number, (x0, x1) in enumerate(taken.get(y, free)):
                    x0 = max(x0 + site, anchor_x - WINDOW[0] * dbu)
                    x1 = min(x1 - site, anchor_x + WINDOW[0] * dbu)
                    if x1 - x0 < width:
                        continue
                    x = min(max(anchor_x - width / 2, x0), x1 - width)
                    x = row["x"] + int(-(-(x - row["x"]) // site)) * site
                    if x + width > x1:
                        continue
                    if any(x < b[2] and x + width > b[0] and y < b[3] and y + 3780 > b[1] for b in refused):
                        continue
                    blocked = sum(1 for column in range(x // site, (x + width) // site) if column in crossed[y])
                    cost = abs(x + width / 2 - anchor_x) + abs(y - anchor_y) + BLOCKED_COST * dbu * blocked
                    if best is None or cost < best[0]:
                        best = (cost, x, y, number, blocked)
            if best is None:
                return None
            _, x, y, number, blocked = best
            shut += blocked
            free = taken.setdefault(y, [list(run) for run in runs[y]])
            x0, x1 = free[number]
            free[number:number + 1] = [piece for piece in ([x0, x], [x + width, x1]) if piece[1] > piece[0]]
            cells.append((role, master, x, y, width))
        return cells, taken, shut

    crossed = metal2_columns(lines, marks, rows)
    placed = []
    shut_total = 0
    for index, (region, tx, ty) in enumerate(targets):
        group = f"g{index:02d}"
        radius = int(SEARCH_RADIUS)
        anchors = sorted(((abs(dx) + abs(dy), dx, dy) for dx in range(-radius, radius + 1, 4)
                          for dy in range(-radius, radius + 1, 4)))
        result = None
        tried = 0
        for _, dx, dy in anchors:
            anchor_y = min(runs, key=lambda y: abs(y - (ty + dy * dbu)))
            trial = pack(tx + dx * dbu, anchor_y, refused)
            if trial is None:
                continue
            tried += 1
            if result is None or trial[2] < result[2]:
                result = trial
            if result[2] == 0 or tried >= ANCHORS_TRIED:
                break
        if result is None:
            sys.exit(f"SPARE PLACEMENT FAIL: no window of fill space for group {group} near "
                     f"{tx / dbu:.1f} {ty / dbu:.1f}")
        cells, taken, shut = result
        runs.update(taken)
        shut_total += shut
        for role, master, x, y, width in cells:
            placed.append({"name": f"spare_{group}_{role}", "master": master, "x": x, "y": y,
                           "orient": row_at[y]["orient"], "group": group, "region": region, "width": width})

    # Remove the fill under the new cells
    removed = set()
    for cell in placed:
        for x0, x1, name in fill_at.get(cell["y"], []):
            if x0 < cell["x"] + cell["width"] and x1 > cell["x"]:
                removed.add(name)

    # Write the DEF: new cells, fill removed, tie nets added
    out = []
    for number, line in enumerate(lines):
        stripped = line.strip()
        if number == marks["COMPONENTS"]:
            count = int(stripped.split()[1]) - len(removed) + len(placed)
            out.append(f"COMPONENTS {count} ;")
            continue
        if number == marks["END COMPONENTS"]:
            for cell in placed:
                out.append(f"    - {cell['name']} {cell['master']} + SOURCE DIST + PLACED ( {cell['x']} {cell['y']} ) "
                           f"{cell['orient']} ;")
        if number == marks["NETS"]:
            count = int(stripped.split()[1]) + 2 * len(targets)
            out.append(f"NETS {count} ;")
            continue
        if number == marks["END NETS"]:
            for index in range(len(targets)):
                group = f"g{index:02d}"
                for tie, (role, pin) in TIE_PINS.items():
                    connections = [f"( spare_{group}_{role} {pin} )"]
                    for cell_role, _, inputs in GROUP:
                        connections += [f"( spare_{group}_{cell_role} {name} )"
                                        for name, value in inputs.items() if value == tie]
                    out.append(f"    - spare_{group}_{tie} " + " ".join(connections) + " + USE SIGNAL ;")
        if stripped.startswith("- ") and marks["COMPONENTS"] < number < marks["END COMPONENTS"]:
            name = stripped.split()[1]
            if name in removed:
                continue
        out.append(line)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))

    # Write the map and the groups
    with open(args.map, "w") as handle:
        handle.write("# instance master x_um y_um orient group\n")
        for cell in placed:
            handle.write(f"{cell['name']} {cell['master']} {cell['x'] / dbu:.2f} {cell['y'] / dbu:.2f} "
                         f"{cell['orient']} {cell['group']}\n")
    with open(args.groups, "w") as handle:
        handle.write("# group region target_x target_y x0 y0 x1 y1 (um)\n")
        for index, (region, tx, ty) in enumerate(targets):
            group = f"g{index:02d}"
            cells = [c for c in placed if c["group"] == group]
            handle.write(f"{group} {region} {tx / dbu:.1f} {ty / dbu:.1f} "
                         f"{min(c['x'] for c in cells) / dbu:.2f} {min(c['y'] for c in cells) / dbu:.2f} "
                         f"{max(c['x'] + c['width'] for c in cells) / dbu:.2f} "
                         f"{max(c['y'] for c in cells) / dbu + 3.78:.2f}\n")
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in placed)
    spans = [max(c["x"] + c["width"] for c in placed if c["group"] == g) - min(c["x"] for c in placed if c["group"] == g)
             for g in sorted({c["group"] for c in placed})]
    print(f"Spare groups: {len(targets)} ({', '.join(f'{r} {sum(1 for t in targets if t[0] == r)}' for r in ('pixel', 'bank', 'output', 'band'))}), "
          f"{len(placed)} cells, {area:.0f} um2, {len(removed)} fill cells removed, widest group {max(spans) / dbu:.1f} um, "
          f"{shut_total} site columns under Metal2 wires")


if __name__ == "__main__":
    main()
