#!/usr/bin/env python3
"""Current density of the power grid"""

import argparse
import csv
import hashlib
import json
import math
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

# Lines of the narrow range carry a fixed current instead of the density per width (SG13G2 Process
# Specification Rev. 1.2, section 2.15, Maximum Current Densities). The tech LEF holds only the density.
# Layer: (narrowest um, widest um, mA)
NARROW_LINES = {
    "Metal1": (0.16, 0.36, 0.36),
    "Metal2": (0.20, 0.30, 0.6),
    "Metal3": (0.20, 0.30, 0.6),
    "Metal4": (0.20, 0.30, 0.6),
    "Metal5": (0.20, 0.30, 0.6),
}
LIMIT_BASIS = ("11 years at 105 C with under 0.01% failures (SG13G2 Process Specification Rev. 1.2, "
               "section 2.15 and note A.v)")

# Bucket size of the shape index, and the farthest that the metal across a segment is followed
BUCKET_UM = 10.0
REACH_UM = 100.0
EPSILON = 0.0005

# Half the side of the square around a tap whose metal the tap feeds, as the IR maps take it
TAP_REACH_UM = 35.0

# Layers whose crossings carry the grid's current down from the taps
CROSSING_LAYERS = ("Metal5", "TopMetal1")

# Farthest a via row's nearer end may lie from its via array. The solver merges the nodes of a shape that
# lie closer than ten layer pitches (4.8 um on Metal1 to Metal5), so a row's ends move off the cuts.
VIA_REACH_UM = 5.0

# Largest difference between the taps' current and the power over the supply
SCALE_TOLERANCE = 0.02


class CheckError(Exception):
    pass


def statements(path):
    """Words of each statement of a DEF file, with its first line number. END lines have no semicolon."""
    words, start = [], None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.lstrip().startswith("#"):
                continue
            if line.lstrip().startswith("END"):
                if words:
                    raise CheckError(f"{path}:{start}: statement without a semicolon")
                yield number, line.split()
                continue
            for word in line.split():
                if start is None:
                    start = number
                if word.endswith(";"):
                    if word != ";":
                        words.append(word[:-1])
                    yield start, words
                    words, start = [], None
                else:
                    words.append(word)
    if words:
        yield start, words


def lines(path):
    """Words of each line of a LEF file, without the semicolons."""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if words:
                yield number, words


# Tech LEF

def read_tech(path):
    """Routing and cut layers in stack order with their current limits and cut rules."""
    layers = []
    layer = None
    for _, words in lines(path):
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = {"name": words[1], "type": None, "density": None, "width": None, "spacing": None,
                     "enclosure": None}
        elif layer is None:
            continue
        elif words[0] == "END" and words[1:] == [layer["name"]]:
            if layer["type"] in ("ROUTING", "CUT"):
                layers.append(layer)
            layer = None
        elif words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "DCCURRENTDENSITY":
            if words[1:2] != ["AVERAGE"] or len(words) != 3:
                raise CheckError(f"{path}: {layer['name']} has a DCCURRENTDENSITY that the check cannot read")
            layer["density"] = float(words[2])
        elif words[0] == "WIDTH" and len(words) == 2:
            layer["width"] = float(words[1])
        elif words[0] == "SPACING" and len(words) == 2:
            layer["spacing"] = float(words[1])
        elif words[0] == "ENCLOSURE" and words[1] in ("BELOW", "ABOVE") and len(words) == 4:
            enclosure = max(float(words[2]), float(words[3]))
            layer["enclosure"] = max(layer["enclosure"] or 0.0, enclosure)
    if not layers:
        raise CheckError(f"{path}: no routing or cut layers")
    return layers


def stack_of(layers):
    """Cut layer between each pair of routing layers."""
    cuts = {}
    for below, cut, above in zip(layers, layers[1:], layers[2:]):
        if below["type"] == "ROUTING" and cut["type"] == "CUT" and above["type"] == "ROUTING":
            cuts[(below["name"], above["name"])] = cut["name"]
    return cuts


# Cell and macro LEFs

def read_macros(paths):
    """Size and supply pin rectangles of every macro."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for number, words in lines(path):
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL"}
            elif pin is None:
                continue
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin["use"] in ("POWER", "GROUND"):
                corners = [float(word) for word in words[1:5]]
                macro["pins"].setdefault(pin["name"], []).append((layer, corners))
            elif words[0] in ("POLYGON", "VIA") and pin["use"] in ("POWER", "GROUND"):
                raise CheckError(f"{path}:{number}: supply pin {pin['name']} has a {words[0]}, which the check cannot place")
            elif words[0] == "END" and words[1:] == [pin["name"]]:
                pin = None
    return macros


def place(corners, size, x, y, orient):
    """A macro's rectangle in the block, for a DEF orientation."""
    width, height = size
    x0, y0, x1, y1 = corners
    if orient == "N":
        points = [(x0, y0), (x1, y1)]
    elif orient == "S":
        points = [(width - x0, height - y0), (width - x1, height - y1)]
    elif orient == "FN":
        points = [(width - x0, y0), (width - x1, y1)]
    elif orient == "FS":
        points = [(x0, height - y0), (x1, height - y1)]
    elif orient == "E":
        points = [(y0, width - x0), (y1, width - x1)]
    elif orient == "W":
        points = [(height - y0, x0), (height - y1, x1)]
    elif orient == "FE":
        points = [(y0, x0), (y1, x1)]
    elif orient == "FW":
        points = [(height - y0, width - x0), (height - y1, width - x1)]
    else:
        raise CheckError(f"orientation {orient} is unknown")
    (a, b), (c, d) = points
    return (x + min(a, c), y + min(b, d), x + max(a, c), y + max(b, d))


# DEF

def read_def(path, nets):
    """Vias, components, supply pins and special wiring of the named nets, in microns."""
    design = {"units": None, "vias": {}, "components": [], "pins": defaultdict(list),
              "wires": defaultdict(list), "via_instances": defaultdict(list), "net_pins": defaultdict(set)}
    section = None
    for number, words in statements(path):
        if words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
            continue
        if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS") and section is None:
            section = words[0]
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
            continue
        if section is None or words[0] != "-":
            continue
        if design["units"] is None:
            raise CheckError(f"{path}: no UNITS before line {number}")
        if section == "VIAS":
            design["vias"][words[1]] = read_via(words, design["units"], path, number)
        elif section == "COMPONENTS":
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    x, y = (float(value) / design["units"] for value in words[index + 2:index + 4])
                    design["components"].append((words[1], words[2], x, y, words[index + 5]))
                    break
        elif section == "PINS" and words[words.index("NET") + 1] in nets:
            read_pin(words, design, path, number)
        elif section == "SPECIALNETS" and words[1] in nets:
            read_special_net(words, design, path, number)
    if design["units"] is None:
        raise CheckError(f"{path}: no UNITS")
    return design


def read_via(words, units, path, number):
    """Cut array of a generated via."""
    fields = {}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise CheckError(f"{path}:{number}: via {words[1]} has a field that the check cannot read")
        name = words[index + 1]
        end = index + 2
        while end < len(words) and words[end] != "+":
            end += 1
        fields[name] = words[index + 2:end]
        index = end
    needed = {"CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}
    if not needed <= set(fields) or set(fields) - needed - {"VIARULE"}:
        raise CheckError(f"{path}:{number}: via {words[1]} is not a plain via array")
    cut_x, cut_y = (float(value) / units for value in fields["CUTSIZE"])
    space_x, space_y = (float(value) / units for value in fields["CUTSPACING"])
    below_x, below_y, above_x, above_y = (float(value) / units for value in fields["ENCLOSURE"])
    rows, columns = (int(value) for value in fields["ROWCOL"])
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, cut, top = fields["LAYERS"]
    return {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns, "rows": rows, "columns": columns,
            "half": (half_x, half_y), "below": (half_x + below_x, half_y + below_y),
            "above": (half_x + above_x, half_y + above_y)}


def read_pin(words, design, path, number):
    """Ports of a supply pin."""
    net = words[words.index("NET") + 1]
    units = design["units"]
    layer = box = None
    for index, word in enumerate(words):
        if word == "LAYER":
            if words[index + 2] != "(":
                raise CheckError(f"{path}:{number}: supply pin of {net} has a layer option that the check cannot read")
            layer = words[index + 1]
            box = [float(value) / units for value in (words[index + 3], words[index + 4], words[index + 7],
                                                        words[index + 8])]
        elif word in ("FIXED", "PLACED"):
            if words[index + 5] != "N" or box is None:
                raise CheckError(f"{path}:{number}: supply pin of {net} is not a plain box")
            x, y = (float(value) / units for value in words[index + 2:index + 4])
            design["pins"][net].append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
            layer = box = None


def read_special_net(words, design, path, number):
    """Connections, wires and vias of one special net."""
    net = words[1]
    units = design["units"]
    index = 2
    while index < len(words) and words[index] == "(":
        if words[index + 1] == "*":
            design["net_pins"][net].add(words[index + 2])
        index += 4
    while index < len(words):
        if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
            index += 2
            break
        if words[index] == "+" and words[index + 1] in ("RECT", "POLYGON", "SHIELD"):
            raise CheckError(f"{path}:{number}: {net} has {words[index + 1]} shapes, which the check cannot read")
        index += 1
    while index < len(words):
        layer = words[index]
        width = float(words[index + 1]) / units
        index += 2
        shape = "NONE"
        while words[index] == "+":
            if words[index + 1] != "SHAPE":
                raise CheckError(f"{path}:{number}: {net} has + {words[index + 1]} in its wiring")
            shape = words[index + 2]
            index += 3
        points = []
        while index < len(words) and words[index] != "NEW":
            if words[index] == "(":
                if words[index + 3] != ")":
                    raise CheckError(f"{path}:{number}: {net} has a wire extension, which the check cannot read")
                previous = points[-1] if points else None
                x = previous[0] if words[index + 1] == "*" else float(words[index + 1]) / units
                y = previous[1] if words[index + 2] == "*" else float(words[index + 2]) / units
                if previous is not None and width > 0:
                    add_wire(design, net, layer, width, shape, previous, (x, y), path, number)
                points.append((x, y))
                index += 4
            elif words[index] == "+":
                raise CheckError(f"{path}:{number}: {net} has + {words[index + 1]} in its wiring")
            else:
                if not points:
                    raise CheckError(f"{path}:{number}: via {words[index]} of {net} has no place")
                design["via_instances"][net].append((words[index], points[-1][0], points[-1][1]))
                index += 1
        index += 1


def add_wire(design, net, layer, width, shape, start, end, path, number):
    (x0, y0), (x1, y1) = start, end
    half = width / 2
    if y0 == y1:
        rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
    elif x0 == x1:
        rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
    else:
        raise CheckError(f"{path}:{number}: {net} has a diagonal wire on {layer}")
    design["wires"][net].append((layer, rect, shape, width))


# Shapes

class ShapeIndex:
    """Rectangles of one net on one layer, found by bucket."""

    def __init__(self):
        self.rects = []
        self.tags = []
        self.buckets = defaultdict(list)

    def add(self, rect, tag):
        number = len(self.rects)
        self.rects.append(rect)
        self.tags.append(tag)
        for i in range(math.floor(rect[0] / BUCKET_UM), math.floor(rect[2] / BUCKET_UM) + 1):
            for j in range(math.floor(rect[1] / BUCKET_UM), math.floor(rect[3] / BUCKET_UM) + 1):
                self.buckets[(i, j)].append(number)

    def holds(self, x, y):
        """Whether any rectangle holds the point."""
        bucket = self.buckets.get((math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)), ())
        return any(contains(self.rects[number], x, y) for number in bucket)

    def near(self, x0, y0, x1, y1):
        """Rectangles that may touch the box."""
        found = set()
        for i in range(math.floor(x0 / BUCKET_UM), math.floor(x1 / BUCKET_UM) + 1):
            for j in range(math.floor(y0 / BUCKET_UM), math.floor(y1 / BUCKET_UM) + 1):
                found.update(self.buckets.get((i, j), ()))
        return found


def build_shapes(design, macros, nets):
    """Shape index of each net and layer: special wires, via metal, tap pins and instance supply pins."""
    shapes = defaultdict(ShapeIndex)
    for net in nets:
        for layer, rect, shape, width in design["wires"][net]:
            shapes[(net, layer)].add(rect, (0, f"a {width:g} um {shape.lower()}"))
        for name, x, y in design["via_instances"][net]:
            via = design["vias"].get(name)
            if via is None:
                raise CheckError(f"via {name} of {net} is not defined in the DEF")
            for layer, (half_x, half_y) in ((via["bottom"], via["below"]), (via["top"], via["above"])):
                shapes[(net, layer)].add((x - half_x, y - half_y, x + half_x, y + half_y), (3, f"the metal of {name}"))
        for layer, rect in design["pins"][net]:
            shapes[(net, layer)].add(rect, (1, "the tap pin"))

    # Add every instance's supply pins on the nets that join them
    pin_nets = {pin: net for net in nets for pin in design["net_pins"][net]}
    for name, master, x, y, orient in design["components"]:
        macro = macros.get(master)
        if macro is None:
            raise CheckError(f"{master} of {name} is in no LEF")
        for pin, rects in macro["pins"].items():
            net = pin_nets.get(pin)
            if net is None:
                continue
            for layer, corners in rects:
                shapes[(net, layer)].add(place(corners, macro["size"], x, y, orient), (2, f"pin {pin} of {name}"))
    return shapes


# Widths

def across_run(shapes, along_x, u, v):
    """Extent of the metal across the direction of flow at a point, and the rectangles that hold the point."""
    window = 2.0
    while True:
        if along_x:
            found = shapes.near(u, v - window, u, v + window)
        else:
            found = shapes.near(v - window, u, v + window, u)
        intervals = []
        holding = []
        for number in found:
            x0, y0, x1, y1 = shapes.rects[number]
            low_u, high_u, low_v, high_v = (x0, x1, y0, y1) if along_x else (y0, y1, x0, x1)
            if low_u - EPSILON <= u <= high_u + EPSILON:
                intervals.append((low_v, high_v))
                if low_v - EPSILON <= v <= high_v + EPSILON:
                    holding.append(number)
        if not holding:
            return None, []

        # Merge the metal of the column into runs and take the run through the point
        low = high = None
        for start, end in sorted(intervals):
            if high is not None and start <= high + EPSILON:
                high = max(high, end)
                continue
            if low is not None and low - EPSILON <= v <= high + EPSILON:
                break
            low, high = start, end
        touches = low <= v - window + EPSILON or high >= v + window - EPSILON
        if not touches or window >= REACH_UM:
            return high - low, holding
        window *= 4


def segment_width(shapes, x0, y0, x1, y1):
    """Narrowest extent of the metal across a segment, the point where it is, and the shapes there."""
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    if along_x:
        (ua, va), (ub, vb) = sorted([(x0, y0), (x1, y1)])
    else:
        (ua, va), (ub, vb) = sorted([(y0, x0), (y1, x1)])

    # Sample between the edges of the shapes that the segment crosses
    edges = {ua, ub}
    for number in shapes.near(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)):
        x_low, y_low, x_high, y_high = shapes.rects[number]
        for edge in ((x_low, x_high) if along_x else (y_low, y_high)):
            if ua < edge < ub:
                edges.add(edge)
    edges = sorted(edges)
    samples = [(a + b) / 2 for a, b in zip(edges, edges[1:])] or [ua]

    narrowest = None
    for u in samples:
        v = va if ub == ua else va + (vb - va) * (u - ua) / (ub - ua)
        width, holding = across_run(shapes, along_x, u, v)
        point = (u, v) if along_x else (v, u)
        if width is None:
            return None, point, []
        if narrowest is None or width < narrowest[0]:
            narrowest = (width, point, holding)
    return narrowest


# Limits

def line_limit(layer, width):
    """Current that a line of the layer may carry, in mA."""
    narrow = NARROW_LINES.get(layer["name"])
    if narrow and width <= narrow[1]:
        return narrow[2]
    return layer["density"] * width


def tap_via_array(layer, side):
    """Cuts of the widest square array of a cut layer that fits a square pin of the given side."""
    pitch = layer["width"] + layer["spacing"]
    per_side = math.floor((side - 2 * layer["enclosure"] + layer["spacing"]) / pitch + EPSILON)
    return per_side, per_side * per_side


# Currents

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]


def read_currents(path):
    """Rows of a current file as (line, layer0, x0, y0, layer1, x1, y1, amperes)."""
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}: the header is not {','.join(HEADER)}")
        for row in reader:
            try:
                if len(row) != 7:
                    raise ValueError
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values) or not row[0] or not row[3]:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{reader.line_num}: cannot read {','.join(row)!r}") from None
            x0, y0, x1, y1, current = values
            rows.append((reader.line_num, row[0], x0, y0, row[3], x1, y1, abs(current)))
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def describe(shapes, holding):
    """The shape that best names a place: a wire before a pin before via metal."""
    return min(shapes.tags[number] for number in holding)[1] if holding else "no metal"


def judge_segments(rail, layer, rows, shapes, factor):
    """Worst row of one layer and every row over its limit, taking the rows in falling order of current.

    Every row's ends must lie on the layer's metal. Once a row's current is below the limit of the layer's
    narrowest line times the worst ratio found (or times one), no later row can beat that ratio or fail, and
    the rest pass on that bound."""
    for line, _, x0, y0, _, x1, y1, _ in rows:
        for x, y in ((x0, y0), (x1, y1)):
            if not shapes.holds(x, y):
                raise CheckError(f"{rail} row at line {line}: ({x}, {y}) lies on no {layer['name']} of the layout")

    floor = line_limit(layer, layer["width"])
    rows = sorted(rows, key=lambda row: row[7], reverse=True)
    worst = None
    over = []
    measured = 0
    for row in rows:
        milliamperes = row[7] * factor * 1e3
        if worst is not None and milliamperes <= floor * min(worst["ratio"], 1.0):
            break
        line, _, x0, y0, _, x1, y1, _ = row
        width, point, holding = segment_width(shapes, x0, y0, x1, y1)
        measured += 1
        if width is None:
            raise CheckError(f"{rail} row at line {line}: {layer['name']} from ({x0}, {y0}) to ({x1}, {y1}) "
                             f"leaves the layout's metal at ({point[0]:.3f}, {point[1]:.3f})")
        limit = line_limit(layer, width)
        result = {"rail": rail, "layer": layer["name"], "current": milliamperes, "width": width, "limit": limit,
                  "ratio": milliamperes / limit,
                  "place": f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) on {describe(shapes, holding)}"}
        if worst is None or result["ratio"] > worst["ratio"]:
            worst = result
        if result["ratio"] > 1.0:
            over.append(result)
    return worst, over, measured, len(rows)


# Vias

class ViaArrays:
    """Via arrays of one net on one cut layer, found by bucket."""

    def __init__(self):
        self.arrays = []
        self.buckets = defaultdict(list)

    def add(self, name, x, y, via):
        number = len(self.arrays)
        self.arrays.append({"name": name, "x": x, "y": y, "via": via, "current": 0.0, "rows": 0})
        self.buckets[(math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM))].append(number)

    def nearest(self, x, y, side):
        """Distance from a point to the nearest array's metal on one side, the array, and the runner-up's distance."""
        ranked = []
        column, row = math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)
        for i in range(column - 1, column + 2):
            for j in range(row - 1, row + 2):
                for number in self.buckets.get((i, j), ()):
                    array = self.arrays[number]
                    half_x, half_y = array["via"][side]
                    distance = math.hypot(max(0.0, abs(x - array["x"]) - half_x),
                                          max(0.0, abs(y - array["y"]) - half_y))
                    ranked.append((distance, number))
        ranked.sort()
        if not ranked:
            return math.inf, None, math.inf
        return ranked[0][0], ranked[0][1], ranked[1][0] if len(ranked) > 1 else math.inf


def build_arrays(design, net):
    arrays = defaultdict(ViaArrays)
    for name, x, y in design["via_instances"][net]:
        via = design["vias"][name]
        arrays[via["cut"]].add(name, x, y, via)
    return arrays


def assign_via_row(rail, cut, arrays, row):
    """Add a via row's current to the array that its nearer end lies on.

    The solver joins the cuts of an array into one or a few rows, so the current of an array is known but
    not its share among the cuts, and the check divides it evenly."""
    line, _, x0, y0, _, x1, y1, current = row
    below = arrays.nearest(x0, y0, "below")
    above = arrays.nearest(x1, y1, "above")
    distance, number, runner_up = below if below[0] <= above[0] else above
    if number is None or distance > VIA_REACH_UM:
        raise CheckError(f"{rail} row at line {line}: no {cut} array of the layout within {VIA_REACH_UM} um")
    if runner_up - distance < 1.0:
        raise CheckError(f"{rail} row at line {line}: two {cut} arrays lie as near, so its array is unknown")
    arrays.arrays[number]["current"] += current
    arrays.arrays[number]["rows"] += 1


def judge_array(rail, cut, array, factor):
    """Current of an array against its cuts. The kit's LEF gives a cut layer's density in mA per cut, as the
    process specification does, where LEF would read it per square micron of cut."""
    via = array["via"]
    milliamperes = array["current"] * factor * 1e3
    limit = cut["density"] * via["cuts"]
    return {"rail": rail, "layer": cut["name"], "current": milliamperes, "cuts": via["cuts"], "limit": limit,
            "ratio": milliamperes / limit, "name": array["name"], "x": array["x"], "y": array["y"],
            "place": f"{via['rows']} x {via['columns']} cuts at ({array['x']:.2f}, {array['y']:.2f})"}


# Taps

def tap_current(rows, layer, x, y, reach):
    """Current out of the tap's metal: the rows that join a node of its layer within reach of it to any other."""
    total = 0.0
    for _, layer0, x0, y0, layer1, x1, y1, current in rows:
        inside0 = layer0 == layer and abs(x0 - x) <= reach and abs(y0 - y) <= reach
        inside1 = layer1 == layer and abs(x1 - x) <= reach and abs(y1 - y) <= reach
        if inside0 != inside1:
            total += current
    return total


# Report

def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
             for line in [headings, ["-" * width for width in widths], *rows]]
    return lines


def figures(result):
    return [f"{result['current']:.3f}", f"{result['limit']:.3f}", f"{result['ratio']:.3f}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder of sign-off's NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the layout that sign-off read")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--sources", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--power-report", required=True, help="sign-off's report.json with its power and inputs")
    parser.add_argument("--out", required=True, help="folder for the report")
    parser.add_argument("--factor", type=float, default=1.2, help="power over the power-virus power")
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the power rails in volts")
    arguments = parser.parse_args()
    started = time.time()
    try:
        failures, report = check(arguments)
    except (CheckError, OSError) as error:
        print(f"FAIL  {error}")
        print("EM CHECK FAILED: the check could not run")
        return 1
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print(f"Wrote {out / 'report.txt'} in {time.time() - started:.0f} s")
    if failures:
        print(f"EM CHECK FAILED: {failures} failures")
        return 1
    print("EM CHECK PASSED")
    return 0


def check(arguments):
    with open(arguments.sources, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources")
    if not sources:
        raise CheckError(f"{arguments.sources}: no [power] sources")
    with open(arguments.power_report) as stream:
        signoff_report = json.load(stream)
    power_mw = signoff_report.get("figures", {}).get("power_mw")
    if not power_mw:
        raise CheckError(f"{arguments.power_report}: no power_mw figure")
    nets = sorted(sources)
    results = {"inputs": [], "segments": [], "vias": [], "crossings": [], "taps": [], "over": []}

    # Make sure that the DEF is the one that sign-off read
    digest = hashlib.sha256(Path(arguments.def_file).read_bytes()).hexdigest()
    if digest in signoff_report.get("inputs", {}).values():
        line = f"{arguments.def_file} is the DEF that sign-off read (SHA-256 {digest[:12]})"
    else:
        line = f"FAIL  {arguments.def_file} is not among the inputs of {arguments.power_report}"
    print(line)
    results["inputs"].append(line)

    # Read the limits, the cells and the layout
    print(f"Reading {arguments.tech_lef}")
    layers = read_tech(arguments.tech_lef)
    macros = read_macros(arguments.lefs)
    print(f"Reading {arguments.def_file}")
    design = read_def(arguments.def_file, set(nets))
    shapes = build_shapes(design, macros, nets)

    for net in nets:
        path = Path(arguments.ir) / f"{net}.current.csv"
        print(f"Reading {path}")
        rows = read_currents(path)
        segments, via_rows = sort_rows(path, rows, layers)
        arrays = build_arrays(design, net)
        require_layers(path, net, design, segments, via_rows, arrays)

        # Establish the scale: the taps must deliver the power-virus power over the supply
        taps = [tuple(source) for source in sources[net]]
        currents = [tap_current(rows, layer, x, y, TAP_REACH_UM) for layer, x, y in taps]
        expected = power_mw / arguments.supply
        delivered = sum(currents) * 1e3
        if abs(delivered / expected - 1.0) <= SCALE_TOLERANCE:
            line = (f"{net} taps deliver {delivered:.2f} mA in the current file against {expected:.2f} mA for "
                    f"{power_mw:.2f} mW at {arguments.supply} V, so the file is at the power-virus power and is "
                    f"judged at {arguments.factor} times its currents")
        else:
            line = (f"FAIL  {net} taps deliver {delivered:.2f} mA in the current file, not the {expected:.2f} mA "
                    f"of {power_mw:.2f} mW at {arguments.supply} V, so the file's scale is unknown")
        print(line)
        results["inputs"].append(line)

        judge_rail_segments(net, segments, layers, shapes, arguments.factor, results)
        judge_rail_vias(net, via_rows, arrays, layers, shapes, arguments.factor, results)
        judge_taps(net, taps, currents, arrays, layers, design, arguments.factor, results)

    # Name the segments and arrays over their limits
    over = sorted(results["over"], key=lambda result: result["ratio"], reverse=True)
    for result in over[:20]:
        print(f"FAIL  {result['rail']} {result['layer']} {result['current']:.3f} mA over its limit of "
              f"{result['limit']:.3f} mA ({result['ratio']:.3f}) at {result['place']}")
    if len(over) > 20:
        print(f"FAIL  and {len(over) - 20} more over their limits")
    failures = len(over) + sum(line.startswith("FAIL") for line in results["inputs"])
    return failures, write_report(arguments, results)


def stack_index(layers, name):
    return [layer["name"] for layer in layers].index(name)


def sort_rows(path, rows, layers):
    """Segments by routing layer and via rows by cut layer, bottom end first; layers without a limit fail."""
    by_name = {layer["name"]: layer for layer in layers}
    cuts = stack_of(layers)
    segments = defaultdict(list)
    via_rows = defaultdict(list)
    for row in rows:
        line, layer0, _, _, layer1, _, _, _ = row
        for name in (layer0, layer1):
            if name not in by_name or by_name[name]["type"] != "ROUTING":
                raise CheckError(f"{path}:{line}: {name} is no routing layer of the tech LEF")
        if layer0 == layer1:
            segments[layer0].append(row)
        elif (layer0, layer1) in cuts:
            via_rows[cuts[(layer0, layer1)]].append(row)
        elif (layer1, layer0) in cuts:
            via_rows[cuts[(layer1, layer0)]].append((line, *row[4:7], *row[1:4], row[7]))
        else:
            raise CheckError(f"{path}:{line}: {layer0} and {layer1} are not neighbours in the stack")
    for name in list(segments) + list(via_rows):
        if by_name[name]["density"] is None:
            raise CheckError(f"{path}: {name} carries current but has no DCCURRENTDENSITY in the tech LEF")
    return segments, via_rows


def require_layers(path, net, design, segments, via_rows, arrays):
    """Every layer of the net's wiring must carry segments, and every via array of the layout rows."""
    wired = {layer for layer, _, shape, _ in design["wires"][net] if shape != "DRCFILL"}
    for name in sorted(wired - set(segments)):
        raise CheckError(f"{path}: no segment on {name}, where {net} has wires")
    for cut, members in arrays.items():
        if cut not in via_rows:
            raise CheckError(f"{path}: no via row on {cut}, where {net} has {len(members.arrays)} arrays")


def judge_rail_segments(net, segments, layers, shapes, factor, results):
    for name in sorted(segments, key=lambda name: stack_index(layers, name)):
        layer = layers[stack_index(layers, name)]
        worst, over, measured, total = judge_segments(net, layer, segments[name], shapes[(net, name)], factor)
        worst["rows"] = total
        worst["measured"] = measured
        results["segments"].append(worst)
        results["over"] += over
        print(f"{'FAIL' if over else 'PASS'}  {net} {name}: {total} segments, worst {worst['current']:.3f} mA "
              f"on {worst['width']:.2f} um against {worst['limit']:.3f} mA ({worst['ratio']:.3f}) "
              f"at {worst['place']}; {measured} measured, the rest below the bound")


def judge_rail_vias(net, via_rows, arrays, layers, shapes, factor, results):
    crossing_cut = stack_of(layers).get(CROSSING_LAYERS)
    for name in sorted(via_rows, key=lambda name: stack_index(layers, name)):
        members = arrays[name]
        for row in via_rows[name]:
            assign_via_row(net, name, members, row)
        empty = [array for array in members.arrays if array["rows"] == 0]
        if empty:
            raise CheckError(f"{net}: {len(empty)} {name} arrays of the layout have no row, the first at "
                             f"({empty[0]['x']:.2f}, {empty[0]['y']:.2f}), so the file is not of this layout")
        judged = [judge_array(net, layers[stack_index(layers, name)], array, factor) for array in members.arrays]
        worst = max(judged, key=lambda result: result["ratio"])
        worst["rows"] = len(judged)
        results["vias"].append(worst)
        over = [result for result in judged if result["ratio"] > 1.0]
        results["over"] += over
        print(f"{'FAIL' if over else 'PASS'}  {net} {name}: {len(judged)} arrays, worst "
              f"{worst['current']:.3f} mA through {worst['cuts']} cuts against {worst['limit']:.3f} mA "
              f"({worst['ratio']:.3f}), {worst['name']} at ({worst['x']:.2f}, {worst['y']:.2f})")

        # Keep the arrays where a Metal5 strap crosses TopMetal1
        if name == crossing_cut:
            strap = shapes[(net, CROSSING_LAYERS[0])]
            for result in judged:
                x, y = result["x"], result["y"]
                if any(strap.tags[number][0] == 0 and contains(strap.rects[number], x, y)
                       for number in strap.near(x, y, x, y)):
                    results["crossings"].append(result)


def judge_taps(net, taps, currents, arrays, layers, design, factor, results):
    """Each tap's current against the array of the cut layer above that its pin holds, and the arrays under it."""
    for (layer, x, y), current in zip(taps, currents):
        cut = next((cut for (below, _), cut in stack_of(layers).items() if below == layer), None)
        pin = next((box for pin_layer, box in design["pins"][net] if pin_layer == layer and contains(box, x, y)), None)
        if cut is None or pin is None:
            raise CheckError(f"no {layer} pin of {net} with a cut layer above holds the tap at ({x}, {y})")
        side = min(pin[2] - pin[0], pin[3] - pin[1])
        per_side, count = tap_via_array(layers[stack_index(layers, cut)], side)
        milliamperes = current * factor * 1e3
        limit = count * layers[stack_index(layers, cut)]["density"]
        under = [judge_array(net, layers[stack_index(layers, name)], array, factor) for name, members in arrays.items()
                 for array in members.arrays if overlaps(pin, array)]
        tap = {"rail": net, "layer": f"{cut} on the tap", "x": x, "y": y, "current": milliamperes, "side": side,
               "cut": cut, "per_side": per_side, "cuts": count, "limit": limit, "ratio": milliamperes / limit,
               "under": under, "place": f"the {side:g} um pin at ({x:.2f}, {y:.2f})"}
        results["taps"].append(tap)
        if tap["ratio"] > 1.0:
            results["over"].append(tap)
        print(f"{'FAIL' if tap['ratio'] > 1.0 else 'PASS'}  {net} tap at ({x:.2f}, {y:.2f}): {milliamperes:.2f} mA "
              f"against {limit:.0f} mA of {count} {cut} cuts on its {side:g} um pin ({tap['ratio']:.3f}); "
              "block arrays under the pin: "
              + (", ".join(f"{result['layer']} {result['place']} at {result['ratio']:.3f}" for result in under)
                 or "none"))


def contains(box, x, y):
    return box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON


def overlaps(box, array):
    half_x, half_y = array["via"]["half"]
    return (array["x"] - half_x < box[2] and array["x"] + half_x > box[0]
            and array["y"] - half_y < box[3] and array["y"] + half_y > box[1])


def write_report(arguments, results):
    report = ["Current density of the power grid", "",
              f"Currents: {arguments.ir}, at {arguments.factor} times the power-virus power",
              f"Layout: {arguments.def_file}",
              f"Limits: DCCURRENTDENSITY AVERAGE of {Path(arguments.tech_lef).name}, per um of width on the routing "
              "layers and per cut on the cut layers,",
              f"for {LIMIT_BASIS}.",
              "Lines of the narrow range carry a fixed current: "
              + ", ".join(f"{name} {current} mA for {low} to {high} um" for name, (low, high, current)
                          in NARROW_LINES.items()) + ".",
              "A via array's current is shared evenly by its cuts.", ""]
    report += results["inputs"] + [""]

    report += ["Worst segment of each layer", ""]
    report += table(["Rail", "Layer", "Segments", "Measured", "Current (mA)", "Width (um)", "Limit (mA)", "Ratio",
                     "Place"],
                    [[result["rail"], result["layer"], result["rows"], result["measured"],
                      f"{result['current']:.3f}", f"{result['width']:.2f}", *figures(result)[1:], result["place"]]
                     for result in results["segments"]])
    report += ["", "Segments are taken in falling order of current. Once a segment's current is below the limit of "
               "the layer's", "narrowest line times the worst ratio found, the rest pass on that bound and are not "
               "measured.", ""]

    report += ["Worst via array of each cut layer", ""]
    report += table(["Rail", "Layer", "Arrays", "Current (mA)", "Cuts", "Limit (mA)", "Ratio", "Via", "Place"],
                    [[result["rail"], result["layer"], result["rows"], f"{result['current']:.3f}", result["cuts"],
                      *figures(result)[1:], result["name"], result["place"]] for result in results["vias"]])
    report += [""]

    report += ["Taps and the via arrays on their pins", ""]
    report += table(["Rail", "Tap (um)", "Current (mA)", "Pin (um)", "Chip's array", "Limit (mA)", "Ratio",
                     "Block's arrays under the pin"],
                    [[tap["rail"], f"{tap['x']:.2f}, {tap['y']:.2f}", f"{tap['current']:.2f}", f"{tap['side']:g}",
                      f"{tap['per_side']} x {tap['per_side']} {tap['cut']}", f"{tap['limit']:.0f}",
                      f"{tap['ratio']:.3f}",
                      "; ".join(f"{result['layer']} {result['place']}: {result['current']:.3f} mA, "
                                f"{result['ratio']:.3f}" for result in tap["under"]) or "none"]
                     for tap in results["taps"]])
    report += ["", "The chip's array is the widest square array of the cut layer above the taps that fits the pin.",
               ""]

    crossing_results = results["crossings"]
    report += [f"Via arrays where a {CROSSING_LAYERS[0]} strap crosses {CROSSING_LAYERS[1]}", ""]
    for rail in sorted({result["rail"] for result in crossing_results}):
        members = [result for result in crossing_results if result["rail"] == rail]
        worst = max(members, key=lambda result: result["ratio"])
        report.append(f"{rail}: {len(members)} arrays, worst {worst['current']:.3f} mA through {worst['cuts']} cuts "
                      f"against {worst['limit']:.3f} mA ({worst['ratio']:.3f}) at ({worst['x']:.2f}, {worst['y']:.2f})")
    if not crossing_results:
        report.append(f"No via arrays join {' and '.join(CROSSING_LAYERS)} straps")
    report += [""]
    report += table(["Rail", "X (um)", "Y (um)", "Current (mA)", "Cuts", "Limit (mA)", "Ratio"],
                    [[result["rail"], f"{result['x']:.2f}", f"{result['y']:.2f}", f"{result['current']:.3f}",
                      result["cuts"], *figures(result)[1:]]
                     for result in sorted(crossing_results, key=lambda result: (result["rail"], -result["ratio"]))])
    over = results["over"]
    report += ["", f"Segments and arrays over their limits: {len(over)}"]
    report += [f"{result['rail']} {result['layer']} {result['current']:.3f} mA against {result['limit']:.3f} mA "
               f"({result['ratio']:.3f}) at {result['place']}"
               for result in sorted(over, key=lambda result: result["ratio"], reverse=True)]
    return report


if __name__ == "__main__":
    sys.exit(main())
