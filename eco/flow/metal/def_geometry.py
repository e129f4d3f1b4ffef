# DEF wiring and LEF shapes for metal-only changes

import re

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


class Technology:
    """Layers, vias and cell pins of the LEF files, in DEF units."""

    def __init__(self, lef_paths, units=1000):
        self.units = units
        self.layers = {}
        self.vias = {}
        self.macros = {}
        for path in lef_paths:
            self._read(path)
        self.routing = [name for name, layer in self.layers.items() if layer["type"] == "ROUTING"]

    def dbu(self, text):
        return round(float(text) * self.units)

    def _read(self, path):
        block = None
        name = None
        via_layer = None
        macro = None
        pin = None
        in_port = False
        in_obs = False
        port_layer = None
        with open(path) as handle:
            for raw in handle:
                words = raw.split("#", 1)[0].replace(";", " ; ").split()
                if not words:
                    continue
                keyword = words[0].upper()

                # Blocks at the top of the file
                if block is None:
                    if keyword == "LAYER" and len(words) > 1:
                        block, name = "layer", words[1]
                        self.layers[name] = {"type": None, "width": None, "direction": None, "area": None,
                                             "index": len(self.layers)}
                    elif keyword == "VIA" and len(words) > 1:
                        block, name, via_layer = "via", words[1], None
                        self.vias[name] = []
                    elif keyword in ("VIARULE", "SITE", "UNITS", "PROPERTYDEFINITIONS", "SPACING",
                                     "NONDEFAULTRULE"):
                        block, name = "skip", words[1] if len(words) > 1 else keyword
                    elif keyword == "MACRO":
                        block, name = "macro", words[1]
                        macro = {"size": (0, 0), "origin": (0, 0), "pins": {}, "directions": {}}
                        self.macros[name] = macro
                    continue

                if keyword == "END" and len(words) > 1 and words[1] == name and not in_port and not in_obs \
                        and pin is None:
                    block = None
                    continue

                if block == "layer":
                    layer = self.layers[name]
                    if keyword == "TYPE":
                        layer["type"] = words[1]
                    elif keyword == "DIRECTION":
                        layer["direction"] = words[1]
                    elif keyword == "WIDTH" and layer["width"] is None and len(words) == 3 and words[2] == ";":
                        layer["width"] = self.dbu(words[1])
                    elif keyword == "AREA" and len(words) == 3 and words[2] == ";":
                        layer["area"] = round(float(words[1]) * self.units * self.units)
                elif block == "via":
                    if keyword == "LAYER":
                        via_layer = words[1]
                    elif keyword == "RECT":
                        box = [self.dbu(value) for value in words[1:5]]
                        self.vias[name].append((via_layer, *box))
                    elif keyword == "POLYGON":
                        raise ValueError(f"{path}: via {name} has a polygon, which is not read")
                elif block == "macro":
                    if in_obs:
                        in_obs = keyword != "END"
                    elif in_port:
                        if keyword == "END":
                            in_port = False
                        elif keyword == "LAYER":
                            port_layer = words[1]
                        elif keyword == "RECT":
                            values = [value for value in words[1:] if value not in (";",)]
                            if values[0] == "MASK":
                                values = values[2:]
                            box = [self.dbu(value) for value in values[:4]]
                            macro["pins"][pin].append((port_layer, *box))
                        elif keyword == "POLYGON":
                            raise ValueError(f"{path}: pin {name}/{pin} has a polygon, which is not read")
                    elif pin is not None:
                        if keyword == "END" and len(words) > 1 and words[1] == pin:
                            pin = None
                        elif keyword == "PORT":
                            in_port = True
                        elif keyword == "DIRECTION":
                            macro["directions"][pin] = words[1]
                    elif keyword == "PIN":
                        pin = words[1]
                        macro["pins"][pin] = []
                    elif keyword == "OBS":
                        in_obs = True
                    elif keyword == "SIZE":
                        macro["size"] = (self.dbu(words[1]), self.dbu(words[3]))
                    elif keyword == "ORIGIN":
                        macro["origin"] = (self.dbu(words[1]), self.dbu(words[2]))

    def layer_index(self, name):
        return self.layers[name]["index"]

    def via_shapes(self, name, x, y, def_vias=None):
        shapes = (def_vias or {}).get(name) or self.vias.get(name)
        if shapes is None:
            raise KeyError(f"via {name} is in neither the LEF nor the DEF")
        return [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in shapes]

    def via_layers(self, name, def_vias=None):
        """Bottom and top routing layer of a via."""
        shapes = (def_vias or {}).get(name) or self.vias[name]
        metals = sorted({layer for layer, *_ in shapes if self.layers[layer]["type"] == "ROUTING"},
                        key=self.layer_index)
        return metals[0], metals[-1]

    def pin_shapes(self, master, pin, x, y, orientation):
        """Shapes of a cell pin placed at (x, y) with a DEF orientation."""
        macro = self.macros[master]
        width, height = macro["size"]
        origin_x, origin_y = macro["origin"]
        shapes = []
        for layer, x1, y1, x2, y2 in macro["pins"][pin]:
            corners = [transform(px + origin_x, py + origin_y, width, height, orientation)
                       for px, py in ((x1, y1), (x2, y2))]
            xs = sorted(point[0] for point in corners)
            ys = sorted(point[1] for point in corners)
            shapes.append((layer, x + xs[0], y + ys[0], x + xs[1], y + ys[1]))
        return shapes


def transform(x, y, width, height, orientation):
    """A point of a cell in the placed cell's frame, whose lower left is the placement point."""
    if orientation == "N":
        return x, y
    if orientation == "S":
        return width - x, height - y
    if orientation == "FN":
        return width - x, y
    if orientation == "FS":
        return x, height - y
    if orientation == "W":
        return height - y, x
    if orientation == "E":
        return y, width - x
    if orientation == "FW":
        return y, x
    if orientation == "FE":
        return height - y, width - x
    raise ValueError(f"unknown orientation {orientation}")


class Element:
    """One wire, via or patch of a net's regular wiring."""

    def __init__(self, kind, layer, key, text, shapes, ends):
        self.kind = kind
        self.layer = layer
        self.key = key
        self.text = text
        self.shapes = shapes
        self.ends = ends

    def __repr__(self):
        return self.text


def point_text(x, y, extension=None):
    return f"( {x} {y} {extension} )" if extension is not None else f"( {x} {y} )"


class WiringReader:
    """Parses the regular wiring of net statements into elements."""

    def __init__(self, technology, def_vias=None, rules=None):
        self.technology = technology
        self.def_vias = def_vias or {}
        self.rules = rules or {}

    def width(self, layer, taper, rule):
        if rule and not taper and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        return self.technology.layers[layer]["width"]

    def wire(self, layer, start, end, taper, rule, mask):
        (x1, y1, e1), (x2, y2, e2) = sorted((start, end), key=lambda point: point[:2])
        width = self.width(layer, taper, rule)
        half = width // 2
        begin = half if e1 is None else e1
        finish = half if e2 is None else e2
        if y1 == y2:
            rect = (x1 - begin, y1 - half, x2 + finish, y1 + width - half)
            ends = [[(layer, x1 - begin, rect[1], min(x1 + half, rect[2]), rect[3])],
                    [(layer, max(x2 - half, rect[0]), rect[1], x2 + finish, rect[3])]]
        elif x1 == x2:
            rect = (x1 - half, y1 - begin, x1 + width - half, y2 + finish)
            ends = [[(layer, rect[0], y1 - begin, rect[2], min(y1 + half, rect[3]))],
                    [(layer, rect[0], max(y2 - half, rect[1]), rect[2], y2 + finish)]]
        else:
            raise ValueError(f"diagonal wire on {layer} from {start} to {end}")
        mask_text = f"MASK {mask} " if mask else ""
        text = f"{layer}{' TAPER' if taper else ''} {point_text(x1, y1, e1)} {mask_text}{point_text(x2, y2, e2)}"
        key = ("wire", layer, x1, y1, x2, y2, e1, e2, width, mask)
        return Element("wire", layer, key, text, [(layer, *rect)], ends)

    def via(self, layer, point, name, orientation, taper, mask):
        x, y = point[0], point[1]
        if orientation not in (None, "N"):
            raise ValueError(f"via {name} at {x} {y} has orientation {orientation}, which is not read")
        shapes = self.technology.via_shapes(name, x, y, self.def_vias)
        bottom, top = self.technology.via_layers(name, self.def_vias)
        ends = [[shape for shape in shapes if shape[0] == bottom], [shape for shape in shapes if shape[0] == top]]
        mask_text = f"MASK {mask} " if mask else ""
        text = f"{bottom}{' TAPER' if taper else ''} {point_text(x, y)} {mask_text}{name}"
        key = ("via", name, x, y, mask)
        return Element("via", bottom, key, text, shapes, ends)

    def patch(self, layer, point, offsets, taper, mask):
        x, y = point[0], point[1]
        dx1, dy1, dx2, dy2 = offsets
        rect = (x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2))
        mask_text = f"MASK {mask} " if mask else ""
        text = f"{layer}{' TAPER' if taper else ''} {point_text(x, y)} {mask_text}RECT ( {dx1} {dy1} {dx2} {dy2} )"
        key = ("patch", layer, *rect, mask)
        return Element("patch", layer, key, text, [(layer, *rect)], [[(layer, *rect)]])

    def parse(self, tokens, rule=None):
        """Elements of the wiring tokens that follow a ROUTED, FIXED or COVER keyword."""
        elements = []
        index = 0
        count = len(tokens)
        while index < count:
            if tokens[index] not in ("NEW",) + WIRING_KEYWORDS:
                raise ValueError(f"unexpected '{tokens[index]}' in wiring")
            index += 1
            layer = tokens[index]
            index += 1
            taper = False
            while index < count and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if tokens[index] == "TAPER":
                    taper = True
                    index += 1
                else:
                    raise ValueError(f"wiring with {tokens[index]} is not read")
            point = None
            mask = None
            while index < count and tokens[index] != "NEW":
                token = tokens[index]
                if token == "MASK":
                    mask = tokens[index + 1]
                    index += 2
                    continue
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    index = close + 1
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else None
                    new_point = (x, y, extension)
                    if point is not None:
                        elements.append(self.wire(layer, point, new_point, taper, rule, mask))
                    point = new_point
                    mask = None
                    continue
                if token == "RECT":
                    close = tokens.index(")", index)
                    offsets = [int(value) for value in tokens[index + 2:close]]
                    index = close + 1
                    elements.append(self.patch(layer, point, offsets, taper, mask))
                    mask = None
                    continue
                if token == "VIRTUAL":
                    close = tokens.index(")", index)
                    values = tokens[index + 2:close]
                    index = close + 1
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    point = (x, y, None)
                    continue
                name = token
                index += 1
                orientation = None
                if index < count and tokens[index] in ORIENTATIONS:
                    orientation = tokens[index]
                    index += 1
                elements.append(self.via(layer, point, name, orientation, taper, mask))
                mask = None
                bottom, top = self.technology.via_layers(name, self.def_vias)
                layer = top if layer == bottom else bottom
        return elements


class NetStatement:
    """A NETS statement split into its head, wiring tokens and the options after the wiring."""

    def __init__(self, text):
        self.text = text
        tokens = text.split()
        self.name = tokens[1]
        self.pins = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            self.pins.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        self.rule = None
        for position, token in enumerate(tokens):
            if token == "NONDEFAULTRULE" and tokens[position - 1] == "+":
                self.rule = tokens[position + 1]
        match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s", text)
        if match:
            self.head = text[:match.start()].rstrip()
            rest = text[match.start() + 1:]
            end = re.search(r"\s\+\s|;\s*$", rest)
            self.wiring_text = rest[:end.start()].rstrip()
            self.wiring = self.wiring_text.split()
            self.tail = rest[end.start():].rstrip().rstrip(";").rstrip()
        else:
            self.head = text.rstrip().rstrip(";").rstrip()
            self.wiring_text = ""
            self.wiring = []
            self.tail = ""

    def with_pins(self, pins):
        """The head with another list of pins."""
        tokens = self.head.split()
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            index += 4
        pin_text = " ".join(f"( {instance} {pin} )" for instance, pin in pins)
        options = " ".join(tokens[index:])
        return f"    - {self.name} {pin_text}{' ' + options if options else ''}"


def net_text(head, elements, tail=""):
    """A NETS statement from its head and its wiring elements, as the router writes them."""
    lines = [head]
    for position, element in enumerate(elements):
        lines.append(f"      {'+ ROUTED' if position == 0 else 'NEW'} {element.text}")
    text = "\n".join(lines).rstrip()
    if tail:
        text += " " + tail.strip()
    return text + " ;\n"


class DefFile:
    """A DEF as text, with its COMPONENTS, PINS, SPECIALNETS and NETS statements by name."""

    def __init__(self, path):
        self.path = path
        self.parts = []
        self.sections = {}
        self.units = 1000
        self.die = None
        self.vias = {}
        self.rules = {}
        current = None
        statement = []
        via_lines = []
        rule_lines = []
        region = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if current is None:
                    match = re.match(r"(\w+) (\d+) ;", stripped)
                    if match and match.group(1) in SECTIONS:
                        current = match.group(1)
                        self.sections[current] = {}
                        self.parts.append(("section", current))
                        continue
                    self.parts.append(("text", line))
                    if stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(stripped.split()[3])
                    elif stripped.startswith("DIEAREA"):
                        self.die = stripped
                    elif re.match(r"(VIAS|NONDEFAULTRULES) \d+ ;", stripped):
                        region = stripped.split()[0]
                    elif stripped.startswith("END ") and stripped[4:] == region:
                        region = None
                    elif region == "VIAS":
                        via_lines.append(stripped)
                    elif region == "NONDEFAULTRULES":
                        rule_lines.append(stripped)
                    continue
                if stripped == f"END {current}":
                    if statement:
                        raise ValueError(f"{path}: unfinished statement at the end of {current}")
                    current = None
                    continue
                statement.append(line)
                if stripped.endswith(";"):
                    name = statement[0].split()[1]
                    if name in self.sections[current]:
                        raise ValueError(f"{path}: {current} names {name} twice")
                    self.sections[current][name] = "".join(statement)
                    statement = []
        self._read_vias(" ".join(via_lines))
        self._read_rules(" ".join(rule_lines))

    def _read_vias(self, text):
        for statement in text.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            if "VIARULE" in words:
                self.vias[name] = generated_via(words)
            else:
                shapes = []
                for position, word in enumerate(words):
                    if word == "RECT":
                        layer = words[position + 1]
                        values = [int(value) for value in words[position + 2:position + 12]
                                  if value.lstrip("-").isdigit()][:4]
                        shapes.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                                       max(values[0], values[2]), max(values[1], values[3])))
                    elif word == "POLYGON":
                        raise ValueError(f"DEF via {name} has a polygon, which is not read")
                self.vias[name] = shapes

    def _read_rules(self, text):
        for statement in text.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            widths = {}
            for position, word in enumerate(words):
                if word == "LAYER" and words[position + 2] == "WIDTH":
                    widths[words[position + 1]] = int(words[position + 3])
            self.rules[words[1]] = widths

    @property
    def nets(self):
        return self.sections["NETS"]

    @property
    def components(self):
        return self.sections["COMPONENTS"]

    def write(self, path):
        with open(path, "w") as handle:
            for kind, value in self.parts:
                if kind == "text":
                    handle.write(value)
                    continue
                entries = self.sections[value]
                handle.write(f"{value} {len(entries)} ;\n")
                handle.write("".join(entries.values()))
                handle.write(f"END {value}\n")


def generated_via(words):
    """Shapes of a DEF via given by a via rule's parameters."""
    def values(keyword, count):
        if keyword not in words:
            return None
        position = words.index(keyword)
        return words[position + 1:position + 1 + count]

    cut_x, cut_y = (int(value) for value in values("CUTSIZE", 2))
    bottom, cut_layer, top = values("LAYERS", 3)
    space_x, space_y = (int(value) for value in values("CUTSPACING", 2))
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in values("ENCLOSURE", 4))
    rows, columns = (int(value) for value in (values("ROWCOL", 2) or (1, 1)))
    origin_x, origin_y = (int(value) for value in (values("ORIGIN", 2) or (0, 0)))
    offsets = [int(value) for value in (values("OFFSET", 4) or (0, 0, 0, 0))]
    span_x = columns * cut_x + (columns - 1) * space_x
    span_y = rows * cut_y + (rows - 1) * space_y
    left = origin_x - span_x // 2
    low = origin_y - span_y // 2
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut_layer, x, y, x + cut_x, y + cut_y))
    shapes.append((bottom, left - bottom_x + offsets[0], low - bottom_y + offsets[1],
                   left + span_x + bottom_x + offsets[0], low + span_y + bottom_y + offsets[1]))
    shapes.append((top, left - top_x + offsets[2], low - top_y + offsets[3],
                   left + span_x + top_x + offsets[2], low + span_y + top_y + offsets[3]))
    return shapes


def component_place(statement):
    """Master, place and orientation of a COMPONENTS statement."""
    words = statement.split()
    match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    if not match:
        return words[2], None
    return words[2], (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))


def port_shapes(statement):
    """Shapes of a PINS statement (one per port), placed."""
    shapes = []
    for port in re.split(r"\+ PORT", statement):
        layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                            r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not layers or not place:
            continue
        x, y, orientation = int(place.group(2)), int(place.group(3)), place.group(4)
        for layer, *values in layers:
            x1, y1, x2, y2 = (int(value) for value in values)
            corners = [rotate(px, py, orientation) for px, py in ((x1, y1), (x2, y2))]
            xs = sorted(point[0] for point in corners)
            ys = sorted(point[1] for point in corners)
            shapes.append((layer, x + xs[0], y + ys[0], x + xs[1], y + ys[1]))
    return shapes


def rotate(x, y, orientation):
    """A point of a port turned about its placement point."""
    table = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}
    return table[orientation]


def touches(first, second):
    """Two shapes on one layer that overlap or share an edge."""
    if first[0] != second[0]:
        return False
    width = min(first[3], second[3]) - max(first[1], second[1])
    height = min(first[4], second[4]) - max(first[2], second[2])
    return width >= 0 and height >= 0 and (width > 0 or height > 0)


def shapes_touch(first, second):
    return any(touches(a, b) for a in first for b in second)


class Design:
    """Pins and wiring elements of a DEF's nets, read on demand."""

    def __init__(self, definition, technology):
        self.definition = definition
        self.technology = technology
        self.reader = WiringReader(technology, definition.vias, definition.rules)
        self._places = {}

    def place(self, instance):
        if instance not in self._places:
            self._places[instance] = component_place(self.definition.components[instance])
        return self._places[instance]

    def pin_shapes(self, instance, pin):
        """Routing-layer shapes of an instance pin, or of a port for instance PIN."""
        if instance == "PIN":
            shapes = port_shapes(self.definition.sections["PINS"][pin])
        else:
            master, place = self.place(instance)
            if place is None:
                return []
            shapes = self.technology.pin_shapes(master, pin, place[1], place[2], place[3])
        return [shape for shape in shapes if shape[0] in self.technology.layers
                and self.technology.layers[shape[0]]["type"] == "ROUTING"]

    def statement(self, name):
        return NetStatement(self.definition.nets[name])

    def elements(self, name):
        statement = self.statement(name)
        elements = []
        for piece in re.split(r"\n[ \t]*(?=NEW\s)", statement.wiring_text) if statement.wiring else []:
            found = self.reader.parse(piece.split(), statement.rule)

            # Keep the router's own text where a line holds one element
            if len(found) == 1:
                found[0].text = piece.strip("\n").split(None, 1)[1]
            elements += found
        return elements


def connected_pairs(nodes):
    """Pairs of nodes (lists of shapes) that touch."""
    boxes = [(min(s[1] for s in shapes), min(s[2] for s in shapes), max(s[3] for s in shapes),
              max(s[4] for s in shapes)) if shapes else None for shapes in nodes]
    order = sorted((index for index in range(len(nodes)) if boxes[index]), key=lambda index: boxes[index][0])
    active = []
    pairs = []
    for index in order:
        box = boxes[index]
        active = [other for other in active if boxes[other][2] >= box[0]]
        for other in active:
            other_box = boxes[other]
            if other_box[1] <= box[3] and other_box[3] >= box[1] and shapes_touch(nodes[index], nodes[other]):
                pairs.append((index, other))
        active.append(index)
    return pairs


def connected_groups(nodes):
    """Groups of nodes (lists of shapes) that touch one another, as lists of node indices."""
    parent = list(range(len(nodes)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first, second in connected_pairs(nodes):
        parent[find(first)] = find(second)
    groups = {}
    for index in range(len(nodes)):
        groups.setdefault(find(index), []).append(index)
    return list(groups.values())


def union_area(shapes):
    """Area covered by a few shapes of one layer."""
    xs = sorted({value for shape in shapes for value in (shape[1], shape[3])})
    ys = sorted({value for shape in shapes for value in (shape[2], shape[4])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for low, high in zip(ys, ys[1:]):
            if any(s[1] <= left and right <= s[3] and s[2] <= low and high <= s[4] for s in shapes):
                area += (right - left) * (high - low)
    return area


def covered(shape, shapes):
    """True when the shapes of its layer cover the shape whole."""
    layer, x1, y1, x2, y2 = shape
    others = [other for other in shapes if other[0] == layer]
    xs = sorted({x1, x2} | {value for other in others for value in (other[1], other[3]) if x1 < value < x2})
    ys = sorted({y1, y2} | {value for other in others for value in (other[2], other[4]) if y1 < value < y2})
    for left, right in zip(xs, xs[1:]):
        for low, high in zip(ys, ys[1:]):
            if not any(o[1] <= left and right <= o[3] and o[2] <= low and high <= o[4] for o in others):
                return False
    return True


def lifted(shapes, technology):
    """Pin shapes together with their outline on the routing layer just above, where a wire over a pin takes
    its access."""
    routing = technology.routing
    above = [(routing[routing.index(shape[0]) + 1], *shape[1:]) for shape in shapes
             if shape[0] in routing and routing.index(shape[0]) + 1 < len(routing)]
    return list(shapes) + above


def overlaps(first, second):
    """Two shapes of one layer that share area."""
    return first[0] == second[0] and min(first[3], second[3]) > max(first[1], second[1]) and \
        min(first[4], second[4]) > max(first[2], second[2])


def on_pins(element, pin_shapes, technology, covering=True):
    """True when a wire, via or patch touches one of the pin shapes, or with covering set, covers one on the
    layer just above."""
    shapes = conducting(element.shapes, technology)
    if shapes_touch(shapes, pin_shapes):
        return True
    if not covering:
        return False
    over = lifted(pin_shapes, technology)[len(pin_shapes):]
    return any(overlaps(shape, pin) for shape in shapes for pin in over)


def conducting(shapes, technology):
    """The routing-layer shapes of a list; cuts join a via's layers within one element."""
    return [shape for shape in shapes if technology.layers[shape[0]]["type"] == "ROUTING"]
