#!/usr/bin/env python3
"""The block's abstract against its DEF: outline, pins by layer and edge, supply taps and obstructions."""
import fnmatch
import re
import sys

# Interface edges, as the pin script places them
EDGES = [("west", ["pix_*"]), ("east", ["bs_*"]), ("north", ["ahb_*", "hclk", "hresetn"]),
         ("south", ["clk", "rst_n", "scan_*", "test_mode", "bist_*"])]
CLOSED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]


def read_lef(path):
    size, pins, obstructions, layers_seen = None, {}, {}, set()
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "direction": None, "ports": []}
                pins[words[1]] = pin
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
                pin = None
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "USE" and pin:
                pin["use"] = words[1]
            elif words[0] == "DIRECTION" and pin:
                pin["direction"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                layers_seen.add(layer)
            elif words[0] == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if in_obs:
                    obstructions.setdefault(layer, []).append(rect)
                elif pin:
                    pin["ports"].append((layer, rect))
    return size, pins, obstructions, layers_seen


def read_def_pins(path):
    pins = {}
    units = 1000
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(n) / units for n in re.search(r"DIEAREA ([^;]*);", text).group(1).replace("(", " ").replace(")", " ").split()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        ports = []
        for layer, x0, y0, x1, y1, x, y, orient in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry):
            if orient != "N":
                sys.exit(f"Pin {name} has orientation {orient}, which this check does not read")
            ports.append((layer, tuple(round((int(a) + int(b)) / units, 3) for a, b in ((x0, x), (y0, y), (x1, x), (y1, y)))))
        pins[name] = ports
    return die, pins


def read_sources(path):
    sources = {}
    for line in open(path):
        match = re.match(r"\s*sources\.(\w+)\s*=\s*(.*)", line)
        if match:
            sources[match.group(1)] = [(layer, float(x), float(y)) for layer, x, y in
                                       re.findall(r'\["(\w+)",\s*([\d.]+),\s*([\d.]+)\]', match.group(2))]
    return sources


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    touching = [name for name, hit in (("west", x0 <= 0.001), ("east", x1 >= width - 0.001),
                                       ("south", y0 <= 0.001), ("north", y1 >= height - 0.001)) if hit]
    return touching[0] if len(touching) == 1 else None


def main():
    lef_path, def_path, source_files = sys.argv[1], sys.argv[2], sys.argv[3:]
    failures = []
    size, pins, obstructions, layers_seen = read_lef(lef_path)
    die, def_pins = read_def_pins(def_path)
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"Checking {lef_path} against {def_path}")

    # Compare the outline
    if size is None or abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        failures.append(f"SIZE {size} against the die {width} x {height}")
    else:
        print(f"PASS  outline {size[0]} x {size[1]} um")

    # Compare every pin's shapes with the DEF and find its edge
    before = len(failures)
    signal = 0
    for name, ports in sorted(def_pins.items()):
        pin = pins.get(name)
        if pin is None:
            failures.append(f"pin {name} is missing from the abstract")
            continue
        lef_ports = sorted((layer, tuple(round(v, 3) for v in rect)) for layer, rect in pin["ports"])
        if lef_ports != sorted(ports):
            failures.append(f"pin {name}: abstract {lef_ports} against DEF {sorted(ports)}")
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal += 1
        expected = next((edge for edge, patterns in EDGES if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        found = {edge_of(rect, width, height) for _, rect in pin["ports"]}
        if found != {expected}:
            failures.append(f"pin {name} lies on {found}, expected {expected}")
    extra = sorted(set(pins) - set(def_pins))
    if extra:
        failures.append(f"pins in the abstract but not in the DEF: {extra}")
    if len(failures) == before:
        print(f"PASS  {signal} signal pins with the DEF's shape, layer and interface edge")

    # Find each tap inside exactly one supply pin of its rail on TopMetal1
    for path in source_files:
        before = len(failures)
        sources = read_sources(path)
        if sorted(sources) != ["VDD", "VSS"] or any(len(points) != 5 for points in sources.values()):
            failures.append(f"{path} does not give five taps for each of VDD and VSS")
            continue
        for rail, points in sources.items():
            ports = pins.get(rail, {"ports": []})["ports"]
            if len(ports) != 5:
                failures.append(f"{rail} has {len(ports)} pin shapes, expected 5")
            for layer, x, y in points:
                holding = [rect for port_layer, rect in ports
                           if port_layer == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
                if len(holding) != 1:
                    failures.append(f"{rail} tap at {x}, {y} on {layer} ({path}) lies in {len(holding)} pins")
        if len(failures) == before:
            print(f"PASS  the ten taps of {path} lie in the supply pins")

    # Close Metal1 to TopMetal1 over the whole outline and leave the chip's layers free
    before = len(failures)
    for layer in CLOSED_LAYERS:
        if (0.0, 0.0, round(width, 3), round(height, 3)) not in [tuple(round(v, 3) for v in rect) for rect in obstructions.get(layer, [])]:
            failures.append(f"no obstruction over the whole outline on {layer}")
    for layer in CHIP_LAYERS:
        if layer in layers_seen:
            failures.append(f"the abstract draws on {layer}, which belongs to the chip")
    if len(failures) == before:
        print(f"PASS  obstructions cover {', '.join(CLOSED_LAYERS)}, nothing on {', '.join(CHIP_LAYERS)}")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"LEF CHECK {'FAILED' if failures else 'PASSED'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
