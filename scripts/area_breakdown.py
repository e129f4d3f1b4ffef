#!/usr/bin/env python3
"""Standard-cell area of a final layout by unit and by kind."""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

# Units in data-flow order, each with the instance prefixes that belong to it
UNITS = [
    ("pixel_in", "pixel input", ["u_pixel_in", "u_cg_pixel"]),
    ("dct", "DCT", ["u_dct", "u_cg_dct"]),
    ("analyzer", "analyzer", ["u_analyzer", "u_cg_analyzer"]),
    ("window", "coefficient window", ["u_window", "u_cg_window", "u_sram_win_a0", "u_sram_win_a1", "u_sram_win_a2",
                                      "u_sram_win_a3", "u_sram_win_b0", "u_sram_win_b1", "u_sram_win_b2",
                                      "u_sram_win_b3"]),
    ("rate_ctrl", "rate controller", ["u_rate_ctrl", "u_cg_rate"]),
    ("quant", "quantizer", ["u_quant", "u_cg_quant", "u_sram_qt"]),
    ("rlc", "run-level coder", ["u_rlc", "u_cg_rlc"]),
    ("vlc", "variable-length coder", ["u_vlc", "u_cg_vlc", "u_sram_ct0", "u_sram_ct1"]),
    ("packer", "packer", ["u_packer", "u_cg_packer"]),
    ("out_fifo", "output FIFO", ["u_out_fifo", "u_cg_fifo", "u_sram_fifo_hi", "u_sram_fifo_lo"]),
    ("regs", "register bank", ["u_regs", "u_cg_regs", "u_hx_req_sync"]),
    ("ahb", "AHB slave", ["u_ahb"]),
    ("bist", "memory BIST", ["u_bist", "u_cg_bist"]),
    ("top", "clock roots, resets and mode synchronizers", ["u_core_rst_sync", "u_fabric_rst_sync",
                                                            "u_bist_mode_sync"]),
    ("scan", "scan chains", []),
]
UNIT_LABEL = {key: label for key, label, _ in UNITS}
UNIT_OF_PREFIX = {prefix: key for key, _, prefixes in UNITS for prefix in prefixes}
SHARED = "shared"
SPARE_UNIT = "spares"

# Ports by the unit that owns their interface
PORT_UNITS = [
    (r"^pix_", "pixel_in"), (r"^bs_", "out_fifo"), (r"^(ahb_|hclk$|hresetn$)", "ahb"),
    (r"^(scan_|test_mode$)", "scan"), (r"^bist_", "bist"), (r"^(clk|rst_n)$", "top"),
]

# Kinds of cell, in the order of the tables
KINDS = [
    ("scan_flop", "Scan flops"),
    ("clock_gate", "Clock gates"),
    ("lockup", "Lockup latches"),
    ("scan_out_gate", "Scan-out gates"),
    ("logic", "Logic at its synthesized size"),
    ("tie", "Tie cells"),
    ("clock_tree", "Clock-tree buffers and inverters"),
    ("hold", "Hold buffers"),
    ("repair", "Other repair buffers"),
    ("restructured", "Logic rebuilt by repair"),
    ("resized", "Resizing of synthesized cells"),
    ("spare", "Spare cells"),
    ("diode", "Antenna diodes"),
]
KIND_LABEL = dict(KINDS)

# Depths of the pin-edge keep-outs in um: release 2.0 keeps 15 at the window SRAMs, every release 30 at the band macros
PIN_KEEP_OUT_DEPTHS = (15, 30)

# Instance names that the flow's steps give their cells
CLOCK_TREE_NAMES = r"^(clkbuf_|sram_clock_root$|sram_clock_delay|register_clock_delay)"
HOLD_NAMES = r"^hold\d+$"
REPAIR_NAMES = r"^(rebuffer|fanout|load_slew|max_cap|max_length|wire|split|input|output)\d+$"
RESTRUCTURED_NAMES = r"^remap\d+$"
ECO_NAMES = r"(^eco\d+$|__eco\d+$)"
SRAM_TIE_NAMES = r"^u_sram_\w+\.u_macro_\d+$"
SHARED_TIE_NAMES = r"^tie_(high|low)_\d+$"
SRAM_DIODE_NAMES = r"^sram_antenna_\d+$"
ROUTER_DIODE_NAMES = r"^ANTENNA_"

SEQUENTIAL_MASTERS = r"^sg13g2_(s?df|dl[lh]|s?lgcp)"
FILL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST"}


def progress(text):
    print(text, flush=True)


def fail(text):
    print(f"FAIL  {text}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


# Libraries and layouts

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for site in re.finditer(r"^SITE\s+(\S+)\s*\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sites[site.group(1)] = (float(site.group(2)), float(site.group(3)))
        for macro in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.S | re.M):
            name, body = macro.groups()
            kind = re.search(r"^\s*CLASS ([A-Z_ ]+?)\s*;", body, re.M).group(1)
            width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
            pins = {}
            for pin, body_of_pin in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END (?:\S+)\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", body_of_pin)
                use = re.search(r"USE (\w+)", body_of_pin)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = direction.group(1) if direction else "INPUT"
                pins[pin] = direction
                pins.setdefault(re.sub(r"\[\d+\]$", "", pin), direction)
            masters[name] = {"class": kind, "width": width, "height": height, "pins": pins}
    return masters, sites


def read_def(path):
    layout = {"instances": {}, "nets": {}, "ports": {}, "blockages": [], "rows": [], "die": None, "dbu": 1000}
    section = None
    net = None
    collecting = False
    port = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "NETS", "PINS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout["die"] = numbers[:4]
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    layout["rows"].append((words[2], x, y, count, step))
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                words = line.split()
                if words and words[0] == "-":
                    placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    place = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
                    layout["instances"][plain(words[1])] = (words[2], place)
            elif section == "PINS":
                words = line.split()
                if words and words[0] == "-":
                    port = words[1]
                    layout["ports"][port] = None
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                if direction and port is not None:
                    layout["ports"][port] = direction.group(1)
            elif section == "BLOCKAGES":
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if rect and "PLACEMENT" in line:
                    layout["blockages"].append(([int(value) for value in rect.groups()], "SOFT" in line))
            elif section == "NETS":
                text = line.lstrip()
                if text.startswith("- "):
                    net = plain(text.split()[1])
                    layout["nets"][net] = []
                    collecting = True
                    text = text[2:].split(None, 1)[1] if len(text[2:].split(None, 1)) > 1 else ""
                if net is None or not collecting:
                    continue
                cut = text.find("+")
                part = text if cut < 0 else text[:cut]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part):
                    layout["nets"][net].append((plain(instance), plain(pin)))
                if cut >= 0 or ";" in part:
                    collecting = False
    return layout


def read_verilog(path, masters):
    """Instances of a flat netlist with their pin connections, and its ports with directions."""
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master not in masters:
            continue
        pins = []
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            if net.startswith("{"):
                bits = [plain(bit) for bit in re.split(r",\s*(?=\\|[\w{'])", net.strip("{} \n"))]
                for index, bit in enumerate(reversed(bits)):
                    pins.append((f"{pin}[{index}]", bit))
            elif net:
                pins.append((pin, plain(net)))
        instances[plain(name)] = (master, pins)
    return instances, ports


def read_spares(path):
    spares = {}
    if not path:
        return spares
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                spares[words[0]] = words[-1]
    return spares


# Connectivity

class Netlist:
    """Drivers and loads of every net, with each pin's direction from the libraries."""

    def __init__(self, masters, instances, connections, ports):
        self.masters = masters
        self.instances = instances
        self.ports = ports
        self.drivers = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for net, pins in connections.items():
            for instance, pin in pins:
                if instance == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.drivers[net] = ("PORT", pin)
                    else:
                        self.loads[net].append(("PORT", pin))
                    continue
                master = instances[instance]
                direction = masters[master]["pins"].get(pin) or masters[master]["pins"].get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    continue
                if direction == "OUTPUT":
                    self.drivers[net] = (instance, pin)
                    self.outputs[instance].append(net)
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append((pin, net))


def layout_netlist(masters, layout):
    instances = {name: master for name, (master, _) in layout["instances"].items()}
    return Netlist(masters, instances, layout["nets"], layout["ports"])


def synthesis_netlist(masters, path):
    cells, ports = read_verilog(path, masters)
    connections = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins:
            if not re.match(r"^\d+'[bh]", net):
                connections[net].append((name, pin))
    for port in ports:
        connections[port].append(("PIN", port))
    instances = {name: master for name, (master, _) in cells.items()}
    return Netlist(masters, instances, connections, ports)


# Units

def unit_by_name(name):
    head = name.split(".", 1)[0]
    if head in UNIT_OF_PREFIX and "." in name:
        return UNIT_OF_PREFIX[head]
    if name.startswith("scan_lockup") or name.startswith("scan_out_gate"):
        return "scan"
    return None


def unit_of_port(port):
    for pattern, unit in PORT_UNITS:
        if re.search(pattern, port):
            return unit
    return SHARED


def is_endpoint(masters, master):
    return masters[master]["class"] == "BLOCK" or re.match(SEQUENTIAL_MASTERS, master) is not None


def assign_units(netlist, skip):
    """Give every cell a unit: by its name where it has one, else by the registers of its fan-out cone, else by
    those of its fan-in cone. A cone decides where one unit holds more than half of its distinct registers,
    macros and ports; a cell that neither cone decides stays shared."""
    masters = netlist.masters
    endpoint_index = {}
    unit_masks = defaultdict(int)

    def endpoint_bit(key, unit):
        if key not in endpoint_index:
            endpoint_index[key] = len(endpoint_index)
            unit_masks[unit] |= 1 << endpoint_index[key]
        return 1 << endpoint_index[key]

    units = {}
    for name, master in netlist.instances.items():
        if name in skip:
            continue
        unit = unit_by_name(name)
        if unit is not None:
            units[name] = unit
        if is_endpoint(masters, master):
            endpoint_bit(name, units.get(name, SHARED))
    for port in netlist.ports:
        endpoint_bit(("PORT", port), unit_of_port(port))

    def is_cell_endpoint(name):
        return name in endpoint_index

    fanout = {}
    fanin = {}

    def cone(start, memo, step):
        stack = [(start, False)]
        while stack:
            node, done = stack.pop()
            if node in memo:
                continue
            neighbours = step(node)
            if done:
                mask = 0
                for kind, other in neighbours:
                    if kind == "bit":
                        mask |= other
                    else:
                        mask |= memo.get(other, 0)
                memo[node] = mask
                continue
            stack.append((node, True))
            for kind, other in neighbours:
                if kind == "cell" and other not in memo:
                    stack.append((other, False))
        return memo[start]

    def fanout_step(name):
        result = []
        for net in netlist.outputs.get(name, []):
            for load, pin in netlist.loads.get(net, []):
                if load == "PORT":
                    result.append(("bit", endpoint_bit(("PORT", pin), unit_of_port(pin))))
                elif load in skip:
                    continue
                elif is_cell_endpoint(load):
                    result.append(("bit", 1 << endpoint_index[load]))
                else:
                    result.append(("cell", load))
        return result

    def fanin_step(name):
        result = []
        for pin, net in netlist.inputs.get(name, []):
            driver = netlist.drivers.get(net)
            if driver is None:
                continue
            source, source_pin = driver
            if source == "PORT":
                result.append(("bit", endpoint_bit(("PORT", source_pin), unit_of_port(source_pin))))
            elif source in skip:
                continue
            elif is_cell_endpoint(source):
                result.append(("bit", 1 << endpoint_index[source]))
            else:
                result.append(("cell", source))
        return result

    def majority(mask):
        total = mask.bit_count()
        if total == 0:
            return None
        for unit, unit_mask in unit_masks.items():
            if unit != SHARED and 2 * (mask & unit_mask).bit_count() > total:
                return unit
        return None

    decided_by = Counter()
    for name, master in netlist.instances.items():
        if name in skip or name in units:
            if name in units:
                decided_by["name"] += 1
            continue
        if masters[master]["class"] == "CORE ANTENNACELL":
            continue
        unit = majority(cone(name, fanout, fanout_step))
        how = "fan-out"
        if unit is None:
            unit = majority(cone(name, fanin, fanin_step))
            how = "fan-in"
        if unit is None:
            unit = SHARED
            how = "shared"
        units[name] = unit
        decided_by[how] += 1

    # A diode goes with the cell that drives its net
    for name, master in netlist.instances.items():
        if name in skip or masters[master]["class"] != "CORE ANTENNACELL" or name in units:
            continue
        unit = SHARED
        for pin, net in netlist.inputs.get(name, []):
            driver = netlist.drivers.get(net)
            if driver and driver[0] == "PORT":
                unit = unit_of_port(driver[1])
            elif driver:
                unit = units.get(driver[0], SHARED)
        units[name] = unit
        decided_by["diode"] += 1
    return units, decided_by


# Kinds

def layout_kind(name, master, masters, spares, synthesized):
    """Kind and detail of one layout cell; None for fill and macros."""
    entry = masters[master]
    if entry["class"] in FILL_CLASSES or entry["class"] == "BLOCK":
        return None
    if name in spares:
        return "spare", "spare group cell"
    if entry["class"] == "CORE ANTENNACELL":
        if re.match(SRAM_DIODE_NAMES, name):
            return "diode", "beside SRAM pins, before global routing"
        if re.match(ROUTER_DIODE_NAMES, name):
            return "diode", "antenna repair after global routing"
        return "diode", "other"
    if re.match(r"^sg13g2_s?df", master):
        return "scan_flop", master
    if re.match(r"^sg13g2_s?lgcp", master):
        return "clock_gate", master
    if re.match(r"^sg13g2_dl[lh]", master):
        return "lockup", master
    if name.startswith("scan_out_gate"):
        return "scan_out_gate", master
    if re.match(r"^sg13g2_tie", master):
        if re.match(SRAM_TIE_NAMES, name):
            return "tie", "one per SRAM pin, added by design repair"
        if re.match(SHARED_TIE_NAMES, name):
            return "tie", "shared by up to 8 pins, flop resets and SRAM pins"
        if re.search(ECO_NAMES, name):
            return "tie", "release 1.3 change"
        return "tie", "other"
    if re.match(CLOCK_TREE_NAMES, name):
        if "sram_clock" in name:
            return "clock_tree", "early SRAM branch"
        return "clock_tree", "register trees"
    if re.match(HOLD_NAMES, name):
        return "hold", master
    if re.match(REPAIR_NAMES, name):
        return "repair", re.match(r"^([a-z_]+?)\d+$", name).group(1)
    if re.match(RESTRUCTURED_NAMES, name):
        return "restructured", "cones rebuilt by setup repair"
    if re.search(ECO_NAMES, name):
        return "logic", "release 1.3 change"
    if name in synthesized:
        return "logic", "synthesized"
    return "logic", "not in the synthesized netlist"


def synthesis_kind(name, master, masters):
    entry = masters[master]
    if entry["class"] == "BLOCK":
        return None
    if re.match(r"^sg13g2_s?df", master):
        return "flop"
    if re.match(r"^sg13g2_s?lgcp", master):
        return "clock_gate"
    if re.match(r"^sg13g2_tie", master):
        return "tie"
    if re.match(r"^sg13g2_(buf|inv)_", master):
        return "buffer"
    return "logic"


# Causes of ties, hold buffers and repair buffers

def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def sram_role(name):
    if name.startswith("u_sram_win"):
        return "window SRAM"
    if name.startswith("u_sram_fifo"):
        return "FIFO SRAM"
    return "table SRAM"


def sink_class(netlist, instance, pin):
    if instance == "PORT":
        return f"output port {base_pin(pin)}"
    master = netlist.instances[instance]
    if netlist.masters[master]["class"] == "BLOCK":
        return f"{sram_role(instance)} {base_pin(pin)}"
    if re.match(r"^sg13g2_s?df", master):
        return f"flop {pin}"
    if re.match(r"^sg13g2_s?lgcp", master):
        return f"clock gate {pin}"
    if re.match(r"^sg13g2_dl[lh]", master):
        return f"lockup latch {pin}"
    if netlist.masters[master]["class"] == "CORE ANTENNACELL":
        return None
    return "logic"


def source_class(netlist, driver):
    if driver is None:
        return "undriven"
    instance, pin = driver
    if instance == "PORT":
        return f"input port {base_pin(pin)}"
    master = netlist.instances[instance]
    if netlist.masters[master]["class"] == "BLOCK":
        return f"{sram_role(instance)} {base_pin(pin)}"
    if re.match(r"^sg13g2_s?df", master):
        unit = unit_by_name(instance)
        if unit == "top":
            return "reset or mode synchronizer"
        return "flop Q"
    if re.match(r"^sg13g2_s?lgcp", master):
        return "clock gate"
    if re.match(r"^sg13g2_tie", master):
        return "tie cell"
    return "logic gate"


def sinks_through(netlist, start, through):
    """Pins that the cells of 'through' carry the output of 'start' to."""
    found = []
    stack = [start]
    seen = set()
    while stack:
        cell = stack.pop()
        if cell in seen:
            continue
        seen.add(cell)
        for net in netlist.outputs.get(cell, []):
            for load, pin in netlist.loads.get(net, []):
                if load != "PORT" and load in through:
                    stack.append(load)
                else:
                    found.append((load, pin))
    return found


def loads_through(netlist, net, through):
    """Pins that a net reaches through the cells of 'through', diodes left out."""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for load, pin in netlist.loads.get(current, []):
            if load != "PORT" and load in through:
                stack.extend(netlist.outputs.get(load, []))
            elif load == "PORT" or netlist.masters[netlist.instances[load]]["class"] != "CORE ANTENNACELL":
                found.add((load, pin))
    return found


def source_through(netlist, start, through):
    """The first driver upstream of 'start' that is not one of 'through'."""
    cell = start
    for _ in range(256):
        pins = [net for pin, net in netlist.inputs.get(cell, [])]
        if len(pins) != 1:
            return (cell, None) if cell != start else None
        driver = netlist.drivers.get(pins[0])
        if driver is None or driver[0] == "PORT" or driver[0] not in through:
            return driver
        cell = driver[0]
    return None


def hold_category(classes):
    classes = {item for item in classes if item}
    if classes and all(item.endswith(" SCD") for item in classes):
        return "scan shift"
    if any("SRAM" in item and "BIST" in item for item in classes):
        return "SRAM BIST input"
    if any("SRAM" in item for item in classes):
        return "SRAM input"
    if any(item.startswith("output port") for item in classes):
        return "output port"
    if any(item.startswith("flop") for item in classes):
        return "register input"
    return "other"


def spare_used(netlist, name, spares):
    """A spare is used once an output has a load, a tie's outside its group, or an input leaves its tie net."""
    tie = netlist.instances[name].startswith("sg13g2_tie")
    for net in netlist.outputs.get(name, []):
        for load, _ in netlist.loads.get(net, []):
            if not tie or load not in spares:
                return True
    for _, net in netlist.inputs.get(name, []):
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "PORT" or not netlist.instances[driver[0]].startswith("sg13g2_tie"):
            return True
    return False


def summary_of(classes):
    classes = sorted({item for item in classes if item})
    if not classes:
        return "nothing"
    if len(classes) > 2:
        return "several kinds of pin"
    return ", ".join(classes)


# Geometry of the outline

def rect_area(rect):
    return max(0, rect[2] - rect[0]) * max(0, rect[3] - rect[1])


def partition(die, layers):
    """Area of each layer over the die, each point going to the first layer that covers it."""
    xs = sorted({die[0], die[2]} | {value for _, rects in layers for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({die[1], die[3]} | {value for _, rects in layers for rect in rects for value in (rect[1], rect[3])})
    xs = [x for x in xs if die[0] <= x <= die[2]]
    ys = [y for y in ys if die[1] <= y <= die[3]]
    areas = Counter()
    for i in range(len(xs) - 1):
        middle_x = (xs[i] + xs[i + 1]) / 2
        for j in range(len(ys) - 1):
            middle_y = (ys[j] + ys[j + 1]) / 2
            owner = "rest"
            for name, rects in layers:
                if any(rect[0] <= middle_x <= rect[2] and rect[1] <= middle_y <= rect[3] for rect in rects):
                    owner = name
                    break
            areas[owner] += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return areas


def read_flow_area(paths, key):
    value = None
    for path in paths:
        if not path or not os.path.isfile(path):
            continue
        with open(path) as handle:
            for line in handle:
                match = re.match(rf"^\s*export\s+{key}\s*=\s*(.+)$", line)
                if match:
                    value = [float(number) for number in match.group(1).split()]
    return value


# Tables

def table(headers, rows, title=None, aligns=None):
    widths = [len(header) for header in headers]
    for row in rows:
        for index, cell in enumerate(row):
            widths[index] = max(widths[index], len(cell))
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        parts = []
        for index, cell in enumerate(cells):
            right = aligns and aligns[index] == "r"
            parts.append(cell.rjust(widths[index]) if right else cell.ljust(widths[index]))
        return "  ".join(parts).rstrip()

    text = []
    if title:
        text += [f".. table:: {title}", ""]
    indent = "   " if title else ""
    text += [indent + rule, indent + line(headers), indent + rule]
    text += [indent + line(row) for row in rows]
    text += [indent + rule, ""]
    return text


def um2(value):
    return f"{value:,.0f}"


def share(value, total):
    return f"{100 * value / total:.2f}" if total else "--"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--lefs", nargs="+", required=True, help="standard-cell and macro LEFs")
    parser.add_argument("--synthesized", required=True, help="synthesized netlist that the layout was made from")
    parser.add_argument("--spares", default="", help="map of the spare cells, for a level that has them")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the level")
    parser.add_argument("--flow-config", nargs="*", default=[], help="layout settings with DIE_AREA and CORE_AREA")
    parser.add_argument("--level", required=True)
    parser.add_argument("--command", default="", help="command that made this run, for the table's heading")
    parser.add_argument("--utilization", type=float, default=0.56)
    parser.add_argument("--tolerance", type=float, default=0.01, help="um2 between the parts and sign-off's area")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.layout, args.synthesized, args.signoff] + args.lefs + ([args.spares] if args.spares else []):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # Read the inputs
    progress(f"Reading {len(args.lefs)} LEFs")
    masters, sites = read_lefs(args.lefs)
    progress(f"Reading {args.layout}")
    layout = read_def(args.layout)
    dbu = layout["dbu"]
    unknown = sorted({master for master, _ in layout["instances"].values() if master not in masters})
    if unknown:
        fail(f"masters without a LEF: {' '.join(unknown[:5])}")
    progress(f"Reading {args.synthesized}")
    synthesis = synthesis_netlist(masters, args.synthesized)
    strangers = sorted({instance for pins in layout["nets"].values() for instance, _ in pins
                        if instance != "PIN" and instance not in layout["instances"]})
    if strangers:
        fail(f"{len(strangers)} instances on nets are not among the components, such as {strangers[0]}")
    spares = read_spares(args.spares)
    missing_spares = [name for name in spares if name not in layout["instances"]]
    if missing_spares:
        fail(f"{len(missing_spares)} cells of the spare map are not in the layout, such as {missing_spares[0]}")
    with open(args.signoff) as handle:
        figures = json.load(handle).get("figures", {})
    if "cell_area_um2" not in figures:
        fail(f"{args.signoff} gives no cell_area_um2")
    signoff_area = float(figures["cell_area_um2"])
    signoff_cells = figures.get("placed_cells")

    def area_dbu(master):
        entry = masters[master]
        return round(entry["width"] * dbu) * round(entry["height"] * dbu)

    def to_um2(value):
        return value / (dbu * dbu)

    # Units by name and by cone
    progress("Giving every layout cell a unit")
    netlist = layout_netlist(masters, layout)
    skip = {name for name, (master, _) in layout["instances"].items()
            if masters[master]["class"] in FILL_CLASSES or name in spares}
    units, decided = assign_units(netlist, skip)
    progress("  " + ", ".join(f"{count} by {how}" for how, count in decided.most_common()))
    progress("Giving every synthesized cell a unit")
    synthesis_units, synthesis_decided = assign_units(synthesis, set())
    progress("  " + ", ".join(f"{count} by {how}" for how, count in synthesis_decided.most_common()))

    # Kinds of the layout cells, with the resizing of synthesized cells apart
    progress("Sorting the layout cells by kind")
    by_kind = Counter()
    cells_of_kind = Counter()
    by_detail = Counter()
    cells_of_detail = Counter()
    by_unit = defaultdict(Counter)
    fill = Counter()
    fill_cells = Counter()
    kept_synthesized = 0
    scan_swap = 0
    swap_by_unit = Counter()
    added = Counter()
    added_cells = Counter()
    placed = 0
    for name, (master, _) in layout["instances"].items():
        area = area_dbu(master)
        found = layout_kind(name, master, masters, spares, synthesis.instances)
        if found is None:
            if masters[master]["class"] != "BLOCK":
                fill[master] += area
                fill_cells[master] += 1
            continue
        placed += 1
        kind, detail = found
        if kind == "spare":
            detail = "used by a later change" if spare_used(netlist, name, spares) else "unused, inputs tied"
        unit = SPARE_UNIT if kind == "spare" else units.get(name, SHARED)
        original = synthesis.instances.get(name)
        if kind in ("logic", "clock_gate") and original and original != master:
            delta = area - area_dbu(original)
            by_kind["resized"] += delta
            cells_of_kind["resized"] += 1
            by_detail[("resized", "synthesized cells of another size")] += delta
            cells_of_detail[("resized", "synthesized cells of another size")] += 1
            by_unit[unit]["resized"] += delta
            area -= delta
        if not original:
            added[(kind, detail if kind == "logic" else "")] += area
            added_cells[(kind, detail if kind == "logic" else "")] += 1
        if original:
            kept_synthesized += area_dbu(original)
            if kind == "scan_flop":
                scan_swap += area - area_dbu(original)
                swap_by_unit[unit] += area - area_dbu(original)
        by_kind[kind] += area
        cells_of_kind[kind] += 1
        by_detail[(kind, detail)] += area
        cells_of_detail[(kind, detail)] += 1
        by_unit[unit][kind] += area

    # The parts must add up to sign-off's figure
    total = to_um2(sum(by_kind.values()))
    difference = total - signoff_area
    progress(f"Parts add up to {total:,.3f} um2 against sign-off's cell_area_um2 of {signoff_area:,.3f} um2 "
             f"({difference:+.3f} um2, tolerance {args.tolerance} um2)")
    if signoff_cells is not None:
        progress(f"{placed} cells against sign-off's placed_cells of {signoff_cells}")

    # Synthesis by unit and kind
    synthesis_by_unit = Counter()
    synthesis_by_kind = Counter()
    synthesis_cells = Counter()
    removed = Counter()
    removed_cells = Counter()
    for name, master in synthesis.instances.items():
        kind = synthesis_kind(name, master, masters)
        if kind is None:
            continue
        area = area_dbu(master)
        synthesis_by_unit[synthesis_units.get(name, SHARED)] += area
        synthesis_by_kind[kind] += area
        synthesis_cells[kind] += 1
        if name not in layout["instances"]:
            removed[kind] += area
            removed_cells[kind] += 1
    synthesis_total = sum(synthesis_by_kind.values())

    # Ties by what they hold
    tie_groups = Counter()
    tie_cells = Counter()
    tie_loads = Counter()
    tie_single = Counter()
    tie_pins = defaultdict(set)
    for name, (master, _) in layout["instances"].items():
        if not re.match(r"^sg13g2_tie", master) or name in spares:
            continue
        loads = [(load, pin) for load, pin in sinks_through(netlist, name, set()) if load not in spares]
        classes = {sink_class(netlist, load, pin) for load, pin in loads} - {None}
        if classes and all(item.endswith("RESET_B") for item in classes):
            key = "register resets"
        elif any("SRAM" in item for item in classes):
            key = " and ".join(sorted({item.split(" SRAM")[0] + " SRAM" for item in classes if "SRAM" in item}))
        else:
            key = summary_of(classes)
        tie_groups[key] += area_dbu(master)
        tie_cells[key] += 1
        tie_loads[key] += len(loads)
        tie_single[key] += len(loads) == 1
        tie_pins[key] |= {item.split()[-1] for item in classes}

    # Hold buffers by the pins they delay and where the path starts
    buffers = {name for name, (master, _) in layout["instances"].items()
               if re.match(r"^sg13g2_(buf|inv|dlygate)", master) and not re.match(CLOCK_TREE_NAMES, name)
               and name not in spares}
    hold_names = {name for name in layout["instances"] if re.match(HOLD_NAMES, name)}
    hold_groups = Counter()
    hold_cells = Counter()
    logic_cells = {name for name, master in netlist.instances.items()
                   if name not in skip and not is_endpoint(masters, master)}
    for name in hold_names:
        sinks = sinks_through(netlist, name, hold_names)
        classes = [sink_class(netlist, load, pin) for load, pin in sinks]
        if "logic" in classes:
            beyond = [sink_class(netlist, load, pin) for load, pin in sinks_through(netlist, name, logic_cells)]
            classes = [item for item in classes if item != "logic"] + [item for item in beyond if item]
        source = source_class(netlist, source_through(netlist, name, hold_names | buffers))
        key = (hold_category(classes), summary_of(classes), source)
        hold_groups[key] += area_dbu(layout["instances"][name][0])
        hold_cells[key] += 1

    # Repair buffers by the net that they split and its loads
    repair_names = {name for name in layout["instances"] if re.match(REPAIR_NAMES, name)}
    inserted = repair_names | hold_names
    repair_groups = Counter()
    repair_cells = Counter()
    repair_roots = defaultdict(set)
    root_area = Counter()
    tree_loads = {}
    for name in repair_names:
        driver = source_through(netlist, name, inserted)
        source = source_class(netlist, driver)
        if source.startswith("input port") and source != "input port scan_en":
            source = "other input ports"
        root = driver if driver else ("none", None)
        if root not in tree_loads:
            start = next((net for net, pin in netlist.drivers.items() if pin == driver), None) if driver else None
            tree_loads[root] = len(loads_through(netlist, start, inserted)) if start else 0
        loads = tree_loads[root]
        bucket = "1 to 8" if loads <= 8 else ("9 to 64" if loads <= 64 else "over 64")
        key = (bucket, source)
        area = area_dbu(layout["instances"][name][0])
        repair_groups[key] += area
        repair_cells[key] += 1
        repair_roots[key].add(root)
        label = root[1] if root[0] == "PORT" else root[0]
        root_area[(label, source, loads)] += area

    # Make-up of the outline
    die = layout["die"]
    unknown_sites = sorted({site for site, *_ in layout["rows"] if site not in sites})
    if unknown_sites:
        fail(f"rows of sites without a LEF: {' '.join(unknown_sites)}")
    rows = [(x, y, x + count * step, y + round(sites[site][1] * dbu)) for site, x, y, count, step in layout["rows"]]
    rows_box = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
    macros = []
    for name, (master, place) in layout["instances"].items():
        if masters[master]["class"] == "BLOCK" and place:
            width = round(masters[master]["width"] * dbu)
            height = round(masters[master]["height"] * dbu)
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, master, place, [place[0], place[1], place[0] + width, place[1] + height]))
    pin_keep_outs = []
    side_keep_outs = []
    strips = []
    channels = []
    for rect, soft in layout["blockages"]:
        if soft:
            channels.append(rect)
        elif rect[3] <= rows_box[1] or rect[1] >= rows_box[3]:
            strips.append(rect)
        elif any(abs((rect[3] - rect[1]) - depth * dbu) <= dbu // 10 for depth in PIN_KEEP_OUT_DEPTHS) and any(
                rect[0] >= box[0] and rect[2] <= box[2] and (rect[1] == box[3] or rect[3] == box[1])
                for _, _, _, box in macros):
            pin_keep_outs.append(rect)
        else:
            side_keep_outs.append(rect)
    flow_core = read_flow_area(args.flow_config, "CORE_AREA")
    core = [round(value * dbu) for value in flow_core] if flow_core else list(die)
    ring = [[die[0], die[1], die[2], core[1]], [die[0], core[3], die[2], die[3]],
            [die[0], die[1], core[0], die[3]], [core[2], die[1], die[2], die[3]]]
    layers = [("ring", ring), ("macros", [box for _, _, _, box in macros]), ("pin", pin_keep_outs),
              ("side", side_keep_outs), ("strip", strips), ("rows", rows)]
    outline = partition(die, layers)
    channel_area = partition(die, layers[:-1] + [("channel", channels)])["channel"]
    placeable = outline["rows"] + outline["rest"]
    function_area = to_um2(sum(value for unit, kinds in by_unit.items() if unit != SPARE_UNIT
                               for value in kinds.values()))

    # Write the tables
    lines = []
    title = f"Standard-cell area of level {args.level}"
    lines += [f".. Generated by make area-breakdown (scripts/area_breakdown.py); do not edit.", "", title,
              "=" * len(title), ""]
    lines += [f"Run: ``{args.command}``" if args.command else "Run: scripts/area_breakdown.py", ""]
    lines += ["Inputs:", ""]
    lines += [f"- layout ``{args.layout}``", f"- synthesized netlist ``{args.synthesized}``",
              f"- sign-off report ``{args.signoff}``"]
    if args.spares:
        lines += [f"- map of the spares ``{args.spares}``"]
    lines += [""]
    lines += [f"The {placed:,} placed cells add up to {total:,.3f} um2 and sign-off's ``cell_area_um2`` is "
              f"{signoff_area:,.3f} um2, a difference of {difference:+.3f} um2 (tolerance {args.tolerance} um2). "
              f"Fill is outside that figure: {sum(fill_cells.values()):,} cells of "
              + ", ".join(f"``{master}``" for master in sorted(fill))
              + f", {to_um2(sum(fill.values())):,.0f} um2. The layout has no decap and no tap cells.", ""]
    lines += [f"Placeable area at {100 * args.utilization:.0f}% is the cell area divided by "
              f"{args.utilization:.2f}, the die area that a saving frees while the macros, keep-outs and "
              "edge strips stay as they are.", ""]

    rows_out = []
    for kind, label in KINDS:
        details = sorted(((detail, value) for (k, detail), value in by_detail.items() if k == kind),
                         key=lambda item: -abs(item[1]))
        rows_out.append([label, "", f"{cells_of_kind[kind]:,}", um2(to_um2(by_kind[kind])),
                         share(by_kind[kind], total * dbu * dbu),
                         um2(to_um2(by_kind[kind]) / args.utilization)])
        if len(details) > 1:
            for detail, value in details:
                rows_out.append(["..", detail, f"{cells_of_detail[(kind, detail)]:,}", um2(to_um2(value)),
                                 share(value, total * dbu * dbu), ""])
    rows_out.append(["Sum of the parts", "", f"{placed:,}", f"{total:,.3f}", "100.00",
                     um2(total / args.utilization)])
    rows_out.append(["Sign-off cell_area_um2", "", f"{signoff_cells:,}" if signoff_cells is not None else "--",
                     f"{signoff_area:,.3f}", "", ""])
    lines += table(["Kind", "Detail", "Cells", "Area (um2)", "Share (%)",
                    f"At {100 * args.utilization:.0f}% (um2)"], rows_out,
                   "Standard-cell area by kind", ["l", "l", "r", "r", "r", "r"])
    lines += ["A row that begins with two dots splits the kind above it. Resizing is the area that repair "
              "added to or took from cells that keep their synthesized name, whose synthesized size is "
              "counted under logic or clock gates.", ""]

    # By unit
    columns = [("Sequential", ["scan_flop", "clock_gate", "lockup"]), ("Logic", ["logic", "scan_out_gate"]),
               ("Ties", ["tie"]), ("Tree", ["clock_tree"]), ("Hold", ["hold"]),
               ("Repair", ["repair", "restructured", "resized"]), ("Diodes", ["diode"]), ("Spares", ["spare"])]
    rows_out = []
    order = [key for key, _, _ in UNITS] + [SHARED, SPARE_UNIT]
    totals = Counter()
    for unit in order:
        kinds = by_unit.get(unit, Counter())
        layout_total = sum(kinds.values())
        if layout_total == 0 and synthesis_by_unit.get(unit, 0) == 0:
            continue
        row = [UNIT_LABEL.get(unit) or {SHARED: "shared by several units", SPARE_UNIT: "spare groups"}[unit]]
        for column, members in columns:
            value = sum(kinds[member] for member in members)
            totals[column] += value
            row.append(um2(to_um2(value)))
        row += [um2(to_um2(layout_total)), um2(to_um2(synthesis_by_unit.get(unit, 0))),
                um2(to_um2(swap_by_unit[unit])),
                um2(to_um2(layout_total - synthesis_by_unit.get(unit, 0) - swap_by_unit[unit]))]
        totals["layout"] += layout_total
        totals["synthesis"] += synthesis_by_unit.get(unit, 0)
        rows_out.append(row)
    rows_out.append(["Total"] + [um2(to_um2(totals[column])) for column, _ in columns]
                    + [um2(to_um2(totals["layout"])), um2(to_um2(totals["synthesis"])), um2(to_um2(scan_swap)),
                       um2(to_um2(totals["layout"] - totals["synthesis"] - scan_swap))])
    lines += table(["Unit"] + [column for column, _ in columns] + ["Layout", "Synthesis", "Scan swap", "Other added"],
                   rows_out, "Standard-cell area by unit and kind (um2)", ["l"] + ["r"] * (len(columns) + 4))
    lines += ["Layout is the unit's area in the layout, by kind in the columns before it. Synthesis is its area in "
              "the synthesized netlist, scan swap the area that the scan flops add over the synthesized flops, "
              "and other added the rest of the difference.", ""]
    shared_cells = sum(1 for name, unit in units.items() if unit == SHARED and name not in skip
                       and masters[layout["instances"][name][0]]["class"] not in FILL_CLASSES)
    lines += ["Registers, clock gates, SRAM wrappers and the cells that the RTL instantiates go to their unit by "
              "name (the SRAM wrappers to the unit that uses them). Every other cell goes to the unit that holds "
              "more than half of the distinct registers, macros and ports of its fan-out cone, or failing that "
              "of its fan-in cone, and a diode goes with the driver of its net. "
              f"In the layout {decided['name']:,} cells went by name, {decided['fan-out']:,} by fan-out, "
              f"{decided['fan-in']:,} by fan-in and {decided['diode']:,} diodes by driver; "
              f"{shared_cells:,} cells ({um2(to_um2(sum(by_unit[SHARED].values())))} um2) stay shared. "
              f"In the synthesized netlist {synthesis_decided['name']:,} went by name, "
              f"{synthesis_decided['fan-out']:,} by fan-out, {synthesis_decided['fan-in']:,} by fan-in and "
              f"{synthesis_decided['shared']:,} stay shared. A buffer tree that reaches several units, such as a "
              "clock's, the core reset's or the scan enable's, leaves its leaves with the units they reach and "
              "its upper levels with its root: the clock roots and reset synchronizers, or the scan chains.", ""]

    # What the layout added to the synthesized netlist
    rows_out = [["Synthesized standard cells", f"{sum(synthesis_cells.values()):,}", um2(to_um2(synthesis_total))]]
    for kind, label in [("buffer", "Synthesized buffers and inverters removed by repair"),
                        ("logic", "Synthesized logic removed by repair"),
                        ("tie", "Synthesized tie cells replaced by the layout's"),
                        ("flop", "Synthesized flops removed")]:
        if removed_cells[kind]:
            rows_out.append([label, f"-{removed_cells[kind]:,}", um2(-to_um2(removed[kind]))])
    rows_out.append(["Scan flops in place of the synthesized flops", "", um2(to_um2(scan_swap))])
    rows_out.append(["Resizing of the synthesized cells that stay", "", um2(to_um2(by_kind["resized"]))])
    bridge = synthesis_total - sum(removed.values()) + scan_swap + by_kind["resized"]
    for kind, label in KINDS:
        for (added_kind, detail), value in sorted(added.items()):
            if added_kind != kind:
                continue
            bridge += value
            text = KIND_LABEL[kind].lower()
            if detail == "release 1.3 change":
                text = "logic of the release 1.3 change"
            elif kind == "logic":
                text = "logic without a synthesized twin"
            elif kind == "scan_flop":
                text = "scan flops without a synthesized twin"
            rows_out.append([f"Added: {text}", f"{added_cells[(added_kind, detail)]:,}", um2(to_um2(value))])
    if bridge != sum(by_kind.values()):
        fail(f"the steps from synthesis add up to {to_um2(bridge):,.3f} um2, not {total:,.3f} um2")
    rows_out.append(["Layout standard cells", f"{placed:,}", f"{total:,.0f}"])
    lines += table(["Step", "Cells", "Area (um2)"], rows_out, "From the synthesized netlist to the layout",
                   ["l", "r", "r"])

    # Ties
    rows_out = []
    for key, value in sorted(tie_groups.items(), key=lambda item: -item[1]):
        rows_out.append([key, ", ".join(sorted(tie_pins[key])), f"{tie_loads[key]:,}", f"{tie_cells[key]:,}",
                         f"{tie_single[key]:,}", um2(to_um2(value))])
    lines += table(["Pins held", "Pin names", "Pins", "Ties", "One pin", "Area (um2)"], rows_out,
                   "Tie cells outside the spare groups, by the pins that they hold", ["l", "l", "r", "r", "r", "r"])
    lines += ["One pin counts the ties that hold a single pin.", ""]

    # Hold buffers
    rows_out = []
    category_area = Counter()
    for (category, _, _), value in hold_groups.items():
        category_area[category] += value
    for key, value in sorted(hold_groups.items(), key=lambda item: (-category_area[item[0][0]], -item[1])):
        rows_out.append([*key, f"{hold_cells[key]:,}", um2(to_um2(value))])
    lines += table(["Path", "Pins delayed", "Path starts at", "Cells", "Area (um2)"], rows_out,
                   "Hold buffers by the path that they delay", ["l", "l", "l", "r", "r"])
    lines += ["A hold buffer that drives logic is counted at the registers, SRAM pins or ports behind that "
              "logic.", ""]

    # Repair buffers
    rows_out = []
    order = {"1 to 8": 0, "9 to 64": 1, "over 64": 2}
    for key, value in sorted(repair_groups.items(), key=lambda item: (order[item[0][0]], -item[1])):
        rows_out.append([*key, f"{len(repair_roots[key]):,}", f"{repair_cells[key]:,}", um2(to_um2(value))])
    lines += table(["Loads of the net", "Net driven by", "Nets", "Cells", "Area (um2)"], rows_out,
                   "Other repair buffers by the net that they split", ["l", "l", "r", "r", "r"])
    lines += ["A net's loads are the pins that its repair and hold buffers reach, diodes left out. The kit's "
              "Liberty sets a fanout limit of 8, so a net with more loads needs at least one buffer for every "
              "seven loads beyond the eighth.", ""]
    rows_out = []
    for (root, source, loads), value in sorted(root_area.items(), key=lambda item: -item[1])[:10]:
        rows_out.append([root, source, f"{loads:,}", um2(to_um2(value))])
    lines += table(["Net or port", "Driven by", "Loads", "Area (um2)"], rows_out,
                   "Ten nets with the most repair buffers", ["l", "l", "r", "r"])

    # Outline
    rows_out = []
    die_area = rect_area(die)
    for key, label in [("ring", "Margin between die and core"), ("macros", f"SRAM macros ({len(macros)})"),
                       ("pin", "Pin-edge keep-outs"), ("side", "Keep-outs beside macros and between a pair"),
                       ("strip", "Strips without rows under the TopMetal1 edge buses"),
                       ("rows", "Placeable area with rows"), ("rest", "Placeable area where rows end short of a macro")]:
        rows_out.append([label, um2(to_um2(outline[key])), share(outline[key], die_area)])
    rows_out.append(["Die", um2(to_um2(die_area)), "100.00"])
    lines += table(["Part of the die", "Area (um2)", "Share (%)"], rows_out,
                   f"Make-up of the outline, {to_um2(die[2] - die[0]) * dbu:.2f} x {to_um2(die[3] - die[1]) * dbu:.2f} um",
                   ["l", "r", "r"])
    lines += [f"The placeable area is the core less the macros and hard keep-outs, {to_um2(placeable):,.0f} um2, "
              "as the floorplan check counts it. The window rows stand over the edge-bus strips, so the strips "
              "cost area only in the two channels between the window pairs. Soft keep-outs, over the channels and "
              "behind the band macros, steer global placement and cover "
              f"{to_um2(channel_area):,.0f} um2 of placeable area. The cells without the spares, {function_area:,.0f} um2, "
              f"fill {100 * function_area / to_um2(placeable):.1f}% of the placeable area, and "
              f"{function_area / args.utilization:,.0f} um2 would hold them at {100 * args.utilization:.0f}%.", ""]
    rows_out = []
    for name, master, place, box in sorted(macros, key=lambda item: (item[3][1], item[3][0])):
        rows_out.append([name, master, f"{to_um2(box[2] - box[0]) * dbu:.2f} x {to_um2(box[3] - box[1]) * dbu:.2f}",
                         f"{place[0] / dbu:.2f}, {place[1] / dbu:.2f}", place[2]])
    lines += table(["Instance", "Macro", "Size (um)", "Lower left (um)", "Orientation"], rows_out,
                   "SRAM macros", ["l", "l", "r", "r", "l"])

    if abs(difference) > args.tolerance or (signoff_cells is not None and placed != signoff_cells):
        fail(f"the parts add up to {total:,.3f} um2 in {placed} cells, sign-off has {signoff_area:,.3f} um2 "
             f"in {signoff_cells} cells")
    with open(args.out + ".tmp", "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    os.replace(args.out + ".tmp", args.out)
    progress(f"PASS  the parts add up to sign-off's cell area within {args.tolerance} um2; wrote {args.out}")


if __name__ == "__main__":
    main()
