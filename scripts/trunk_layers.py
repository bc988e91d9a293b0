#!/usr/bin/env python3
"""Clock trunk wire by layer."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

# Clock cells of the kit that the tree passes through, by master name: input pin, output pin
CLOCK_CELLS = [
    (re.compile(r"^(BUF|INV|HB|CKINV)"), "A", "Y"),
    (re.compile(r"^ICG"), "CLK", "GCLK"),
]

# Transform of a placed cell's point by DEF orientation, width and height of the cell
ORIENTS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


class ParseError(Exception):
    pass


def tokens_of(text):
    return re.findall(r'"[^"]*"|;|[^\s;]+', re.sub(r"#[^\n]*", "", text))


def open_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def to_dbu(value, dbu):
    return int(round(float(value) * dbu))


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# LEF

class Library:
    def __init__(self, dbu):
        self.dbu = dbu
        self.layers = []
        self.layer_type = {}
        self.width = {}
        self.pitch = {}
        self.area = {}
        self.direction = {}
        self.vias = {}
        self.macros = {}

    def track_pitch(self, layer):
        pitch = self.pitch[layer]
        if len(pitch) == 1:
            return pitch[0]
        return pitch[1] if self.direction[layer] == "HORIZONTAL" else pitch[0]


def statement(tokens, index):
    """Return the tokens up to the next ';' and the index after it."""
    end = index
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        raise ParseError("statement without ';' at token %d" % index)
    return tokens[index:end], end + 1


def skip_block(tokens, index, name):
    while index < len(tokens) - 1:
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index + 2
        index += 1
    raise ParseError("block %s has no END" % name)


def read_rects(tokens, index, dbu, until_end):
    """Read LAYER and RECT statements up to a bare END; return (layer, rect) pairs and the index after END."""
    shapes = []
    layer = None
    while index < len(tokens):
        if tokens[index] == "END":
            return shapes, index + 1 if until_end else index
        words, index = statement(tokens, index)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [to_dbu(value, dbu) for value in words[1:] if value not in ("MASK",)][-4:]
            x1, y1, x2, y2 = numbers
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif words[0] == "POLYGON":
            values = [to_dbu(value, dbu) for value in words[1:]]
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    raise ParseError("shape list has no END")


def read_lef(path, library):
    tokens = tokens_of(open_text(path))
    dbu = library.dbu
    index = 0
    blocks = {"VIARULE", "SITE", "NONDEFAULTRULE"}
    while index < len(tokens):
        word = tokens[index]
        if word == "LAYER":
            name = tokens[index + 1]
            index += 2
            if name not in library.layer_type:
                library.layers.append(name)
                library.layer_type[name] = ""
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                words, index = statement(tokens, index)
                if words[0] == "TYPE":
                    library.layer_type[name] = words[1]
                elif words[0] == "WIDTH" and name not in library.width:
                    library.width[name] = to_dbu(words[1], dbu)
                elif words[0] == "PITCH":
                    library.pitch[name] = [to_dbu(value, dbu) for value in words[1:3]]
                elif words[0] == "AREA":
                    library.area[name] = float(words[1]) * dbu * dbu
                elif words[0] == "DIRECTION":
                    library.direction[name] = words[1]
            index += 2
        elif word == "VIA":
            name = tokens[index + 1]
            index += 2
            if tokens[index].upper() == "DEFAULT":
                index += 1
            shapes, index = read_rects(tokens, index, dbu, until_end=False)
            library.vias[name] = shapes
            index = skip_block(tokens, index, name)
        elif word == "MACRO":
            index = read_macro(tokens, index, library)
        elif word in blocks:
            index = skip_block(tokens, index + 2, tokens[index + 1])
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            index = skip_block(tokens, index + 1, word)
        elif word == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
            break
        else:
            _, index = statement(tokens, index)


def read_macro(tokens, index, library):
    dbu = library.dbu
    name = tokens[index + 1]
    index += 2
    macro = {"size": (0, 0), "origin": (0, 0), "pins": {}}
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        if tokens[index] == "PIN":
            pin = tokens[index + 1]
            index += 2
            entry = {"direction": "INPUT", "shapes": []}
            while not (tokens[index] == "END" and tokens[index + 1] == pin):
                if tokens[index] == "PORT":
                    shapes, index = read_rects(tokens, index + 1, dbu, until_end=True)
                    entry["shapes"].extend(shapes)
                    continue
                words, index = statement(tokens, index)
                if words[0] == "DIRECTION":
                    entry["direction"] = words[1]
            macro["pins"][pin] = entry
            index += 2
        elif tokens[index] == "OBS":
            _, index = read_rects(tokens, index + 1, dbu, until_end=True)
        else:
            words, index = statement(tokens, index)
            if words[0] == "SIZE":
                macro["size"] = (to_dbu(words[1], dbu), to_dbu(words[3], dbu))
            elif words[0] == "ORIGIN":
                macro["origin"] = (to_dbu(words[1], dbu), to_dbu(words[2], dbu))
    library.macros[name] = macro
    return index + 2


# DEF

class Design:
    def __init__(self):
        self.dbu = 1000
        self.components = {}
        self.ports = {}
        self.rule_width = {}
        self.vias = {}
        self.nets = {}
        self.pin_net = {}


def section(text, name):
    start = re.search(r"^\s*%s\s+\d+\s*;" % name, text, re.M)
    if not start:
        return None
    end = text.find("END %s" % name, start.end())
    if end < 0:
        raise ParseError("section %s has no END" % name)
    return text[start.end():end]


def read_def(path):
    text = open_text(path)
    design = Design()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ParseError("no UNITS in %s" % path)
    design.dbu = int(units.group(1))

    # Read the placed cells
    body = section(text, "COMPONENTS")
    if body is None:
        raise ParseError("no COMPONENTS in %s" % path)
    for entry in body.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = None
        for place in ("PLACED", "FIXED", "COVER"):
            if place in words:
                at = words.index(place)
                placed = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        design.components[words[1]] = (words[2], placed)

    # Read the ports with their shapes
    body = section(text, "PINS") or ""
    for entry in body.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        port = {"net": None, "direction": "INPUT", "shapes": [], "placed": None}
        layer_shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                port["net"] = words[index + 1]
            elif word == "DIRECTION":
                port["direction"] = words[index + 1]
            elif word == "LAYER":
                numbers = [int(value) for value in words[index + 2:index + 10] if value.lstrip("-").isdigit()]
                layer_shapes.append((words[index + 1], numbers[:4]))
            elif word in ("PLACED", "FIXED", "COVER"):
                port["placed"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 1
        if port["placed"]:
            x, y, orient = port["placed"]
            for layer, (x1, y1, x2, y2) in layer_shapes:
                corners = [ORIENTS[orient](px, py, 0, 0) for px, py in ((x1, y1), (x2, y2))]
                xs = [x + cx for cx, _ in corners]
                ys = [y + cy for _, cy in corners]
                port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        design.ports[words[1]] = port

    # Read the rule widths and the vias that the DEF defines
    body = section(text, "NONDEFAULTRULES") or ""
    for entry in body.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        design.rule_width[words[1]] = widths
    body = section(text, "VIAS") or ""
    for entry in body.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        design.vias[words[1]] = def_via(words)

    # Read the nets: connections now, routing only when asked
    body = section(text, "NETS")
    if body is None:
        raise ParseError("no NETS in %s" % path)
    for entry in body.split(";"):
        head, plus, rest = entry.partition("+")
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design.nets[name] = {"pins": pins, "text": plus + rest}
        for inst, pin in pins:
            design.pin_net[(inst, pin)] = name
    return design


def def_via(words):
    """Layer shapes of a via from the DEF's VIAS section, fixed or from a rule."""
    shapes = []
    if "RECT" in words and "VIARULE" not in words:
        for index, word in enumerate(words):
            if word == "RECT":
                x1, y1, x2, y2 = (int(words[index + 3]), int(words[index + 4]),
                                  int(words[index + 7]), int(words[index + 8]))
                shapes.append((words[index + 1], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        return shapes

    def values(key, count):
        if key not in words:
            return [0] * count
        at = words.index(key)
        return [int(value) for value in words[at + 1:at + 1 + count]]

    cut_width, cut_height = values("CUTSIZE", 2)
    at = words.index("LAYERS")
    bottom, cut, top = words[at + 1:at + 4]
    space_x, space_y = values("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
    rows, columns = values("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
    origin_x, origin_y = values("ORIGIN", 2)
    offset = values("OFFSET", 4)
    half_width = (columns * cut_width + (columns - 1) * space_x) // 2
    half_height = (rows * cut_height + (rows - 1) * space_y) // 2
    cuts = (-half_width, -half_height, half_width, half_height)
    shapes.append((bottom, (cuts[0] - bottom_x + offset[0], cuts[1] - bottom_y + offset[1],
                            cuts[2] + bottom_x + offset[0], cuts[3] + bottom_y + offset[1])))
    shapes.append((cut, cuts))
    shapes.append((top, (cuts[0] - top_x + offset[2], cuts[1] - top_y + offset[3],
                         cuts[2] + top_x + offset[2], cuts[3] + top_y + offset[3])))
    return [(layer, (box[0] + origin_x, box[1] + origin_y, box[2] + origin_x, box[3] + origin_y))
            for layer, box in shapes]


# Clock tree

def clock_output(master, pin):
    for pattern, input_pin, output_pin in CLOCK_CELLS:
        if pattern.match(master) and pin == input_pin:
            return output_pin
    return None


def pin_direction(design, library, inst, pin):
    if inst == "PIN":
        port = design.ports.get(pin)
        if port is None:
            raise ParseError("net names port %s, which the DEF does not list" % pin)
        return "OUTPUT" if port["direction"] == "INPUT" else "INPUT"
    master = design.components[inst][0]
    if master not in library.macros:
        raise ParseError("cell %s of %s is in no LEF given" % (master, inst))
    entry = library.macros[master]["pins"].get(pin)
    if entry is None:
        raise ParseError("%s has no pin %s in its LEF" % (master, pin))
    return entry["direction"]


def clock_nets(design, library, port):
    """Nets of a clock from its port, each marked trunk (clock cells only) or leaf."""
    if port not in design.ports or not design.ports[port]["net"]:
        raise ParseError("no clock port %s in the DEF" % port)
    kinds = {}
    queue = [design.ports[port]["net"]]
    while queue:
        net = queue.pop(0)
        if net in kinds:
            continue
        if net not in design.nets:
            raise ParseError("clock net %s is not in NETS" % net)
        sinks = [(inst, pin) for inst, pin in design.nets[net]["pins"]
                 if pin_direction(design, library, inst, pin) != "OUTPUT"]
        kind = "trunk" if sinks else "leaf"
        for inst, pin in sinks:
            output = None if inst == "PIN" else clock_output(design.components[inst][0], pin)
            if output is None:
                kind = "leaf"
                continue
            following = design.pin_net.get((inst, output))
            if following:
                queue.append(following)
        kinds[net] = kind
    return kinds


# Routing of one net

def route_elements(design, library, net):
    """Wires, patches and vias of a net's routing: (kind, layer or via layers, rect, length, taper)."""
    text = design.nets[net]["text"]
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    rule = None
    if "NONDEFAULTRULE" in words:
        rule = design.rule_width.get(words[words.index("NONDEFAULTRULE") + 1], {})
    elements = []
    index = 0
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index += 2
        elif words[index] == "NEW":
            index += 1
        else:
            index += 1
            continue
        index = route_statement(design, library, words, index, rule, elements)
    return elements


def via_shapes(design, library, name):
    shapes = design.vias.get(name) or library.vias.get(name)
    if shapes is None:
        raise ParseError("via %s is defined in neither the DEF nor a LEF" % name)
    return shapes


def route_statement(design, library, words, index, rule, elements):
    layer = words[index]
    if layer not in library.layer_type:
        raise ParseError("routing names layer %s, which no LEF defines" % layer)
    index += 1
    taper = False
    while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "SHAPE", "MASK"):
        taper = taper or words[index].startswith("TAPER")
        index += 1 if words[index] == "TAPER" else 2
    point = None
    while index < len(words) and words[index] not in ("NEW", "+"):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and (x, y) != point:
                width = library.width.get(layer, 0)
                if rule and not taper and layer in rule:
                    width = rule[layer]
                half = width // 2
                box = (min(x, point[0]) - half, min(y, point[1]) - half, max(x, point[0]) + half, max(y, point[1]) + half)
                elements.append(("wire", layer, box, abs(x - point[0]) + abs(y - point[1]), taper))
            point = (x, y)
            index = close + 1
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
            box = (point[0] + min(dx1, dx2), point[1] + min(dy1, dy2), point[0] + max(dx1, dx2), point[1] + max(dy1, dy2))
            elements.append(("patch", layer, box, 0, taper))
            index += 7
        elif word == "VIRTUAL":
            point = (int(words[index + 2]), int(words[index + 3]))
            index += 5
        elif word == "MASK":
            index += 2
        else:
            shapes = via_shapes(design, library, word)
            metals = [shape for shape in shapes if library.layer_type.get(shape[0]) == "ROUTING"]
            if point is None or len(metals) != 2:
                raise ParseError("via %s is not placed between two metals" % word)
            placed = [(name, (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]))
                      for name, box in metals]
            elements.append(("via", tuple(name for name, _ in placed), placed, 0, taper))
            other = [name for name, _ in placed if name != layer]
            layer = other[0] if other else layer
            index += 1
            if index < len(words) and words[index] in ORIENTS:
                index += 1
    return index


def pin_shapes(design, library, net):
    """Shapes of every pin on the net, by pin name: [(layer, rect)]."""
    found = {}
    for inst, pin in design.nets[net]["pins"]:
        if inst == "PIN":
            found["PIN " + pin] = design.ports[pin]["shapes"]
            continue
        master, placed = design.components[inst]
        macro = library.macros[master]
        width, height = macro["size"]
        origin_x, origin_y = macro["origin"]
        x, y, orient = placed
        shapes = []
        for layer, (x1, y1, x2, y2) in macro["pins"][pin]["shapes"]:
            corners = [ORIENTS[orient](px + origin_x, py + origin_y, width, height) for px, py in ((x1, y1), (x2, y2))]
            xs = [x + cx for cx, _ in corners]
            ys = [y + cy for _, cy in corners]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        found["%s/%s" % (inst, pin)] = shapes
    return found


def beyond(box, outline):
    """How far a shape reaches out of an outline, in any direction."""
    return max(outline[0] - box[0], box[2] - outline[2], outline[1] - box[1], box[3] - outline[3], 0)


def low_groups(elements, pins, is_low):
    """Join the net's metal below the trunk layers into connected groups, with the pins each touches."""
    items = []
    for element in elements:
        kind, layers, geometry = element[0], element[1], element[2]
        shapes = geometry if kind == "via" else [(layers, geometry)]
        low = [(layer, box) for layer, box in shapes if is_low(layer)]
        if low:
            items.append((element, low, kind == "via" and len(low) < len(shapes)))
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            if any(a_layer == b_layer and touch(a_box, b_box)
                   for a_layer, a_box in items[first][1] for b_layer, b_box in items[second][1]):
                parent[root(first)] = root(second)
    groups = defaultdict(lambda: {"elements": [], "pins": set(), "rises": 0})
    for index, (element, shapes, rises) in enumerate(items):
        group = groups[root(index)]
        group["elements"].append((element, shapes))
        group["rises"] += rises
        for name, pin in pins.items():
            if any(layer == pin_layer and touch(box, pin_box) for layer, box in shapes for pin_layer, pin_box in pin):
                group["pins"].add(name)

    # Measure each piece from the outline of the one pin that its group reaches
    for group in groups.values():
        group["reach"] = []
        outline = None
        if len(group["pins"]) == 1:
            boxes = [box for _, box in pins[next(iter(group["pins"]))]]
            outline = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                       max(box[2] for box in boxes), max(box[3] for box in boxes))
        for element, shapes in group["elements"]:
            group["reach"].append(None if outline is None else max(beyond(box, outline) for _, box in shapes))
    return list(groups.values())


def via_reach(library, metals, lowest):
    """How far a stacked via from a pin on the first metal may reach out of the pin, in database units.

    On each layer below the trunk layers the stack may move along the layer to the nearest track of the next one,
    half that layer's pitch, and each landing may run out to the layer's minimum area at its width.
    """
    reach = {"HORIZONTAL": 0.0, "VERTICAL": 0.0}
    landing = {"HORIZONTAL": 0.0, "VERTICAL": 0.0}
    for index in range(1, lowest):
        layer = metals[index]
        direction = library.direction[layer]
        reach[direction] += library.track_pitch(metals[index + 1]) / 2.0
        if library.area.get(layer):
            landing[direction] = max(landing[direction], library.area[layer] / library.width[layer])
    return max(reach[direction] + landing[direction] for direction in reach)


# Report

def layer_range(text, library):
    metals = [name for name in library.layers if library.layer_type[name] == "ROUTING"]
    low, _, high = text.partition("-")
    high = high or low
    if low not in metals or high not in metals:
        raise ParseError("layers %s are not routing layers of the LEF" % text)
    return metals, metals.index(low), metals.index(high)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--layers", required=True, help="allowed trunk layers, such as M5-M6")
    parser.add_argument("--pin-reach", type=float,
                        help="farthest that the metal of a pin via may reach out of its pin, in um "
                             "(default: from the tracks and minimum areas of the LEF)")
    parser.add_argument("--list", action="store_true", help="list every piece below the allowed layers")
    parser.add_argument("--table-layers", default="M1-M9", help="layers of the table by clock (default: M1-M9)")
    options = parser.parse_args()

    try:
        print("trunk_layers: reading %d LEF file(s)" % len(options.lef))
        library = Library(1000)
        for path in options.lef:
            read_lef(path, library)
        print("trunk_layers: reading %s" % options.def_file)
        design = read_def(options.def_file)
        if design.dbu != library.dbu:
            raise ParseError("the DEF has %d units a micron and the LEF %d" % (design.dbu, library.dbu))
        metals, lowest, highest = layer_range(options.layers, library)
        allowed = metals[lowest:highest + 1]
        _, table_first, table_last = layer_range(options.table_layers, library)

        def is_low(layer):
            return layer in metals and metals.index(layer) < lowest

        trunks = {}
        for port in options.clock:
            kinds = clock_nets(design, library, port)
            found = [net for net, kind in kinds.items() if kind == "trunk"]
            print("trunk_layers: clock %s has %d net(s), %d of them trunk" % (port, len(kinds), len(found)))
            for net in found:
                trunks[net] = port
        if not trunks:
            raise ParseError("no trunk net found for %s" % ", ".join(options.clock))

        # Sort every piece below the trunk layers into pin vias and wire
        if options.pin_reach is None:
            limit = via_reach(library, metals, lowest)
        else:
            limit = options.pin_reach * design.dbu
        wire = defaultdict(int)
        pin_wire = defaultdict(int)
        clock_wire = defaultdict(int)
        clock_pin_wire = defaultdict(int)
        clock_stacks = defaultdict(int)
        pin_pieces = defaultdict(int)
        patches = defaultdict(int)
        vias = defaultdict(int)
        faults = []
        unrouted = []
        stacks = 0
        farthest = 0
        for net in sorted(trunks):
            elements = route_elements(design, library, net)
            if not any(element[0] == "wire" for element in elements):
                unrouted.append(net)
                continue
            for kind, layers, _, length, _ in elements:
                if kind == "wire":
                    wire[layers] += length
                    clock_wire[(trunks[net], layers)] += length
                elif kind == "via":
                    vias["-".join(layers)] += 1
            for group in low_groups(elements, pin_shapes(design, library, net), is_low):
                pin = next(iter(group["pins"])) if len(group["pins"]) == 1 else None
                stack = pin is not None and group["rises"] > 0
                stacks += stack
                clock_stacks[trunks[net]] += stack
                for (element, _), reach in zip(group["elements"], group["reach"]):
                    kind, layer, box, length, _ = element
                    if kind == "via":
                        continue
                    if stack and reach <= limit:
                        farthest = max(farthest, reach)
                        pin_wire[layer] += length
                        clock_pin_wire[(trunks[net], layer)] += length
                        pin_pieces[layer] += kind == "wire"
                        patches[layer] += kind == "patch"
                        if options.list:
                            print("  pin via %s %s %s %s %.3f um, %.3f um out of the pin" % (
                                net, pin, kind, layer, length / design.dbu, reach / design.dbu))
                    else:
                        faults.append((net, layer, kind, length, box, group["pins"], reach))
    except (ParseError, OSError, ValueError, IndexError, KeyError, TypeError) as error:
        print("trunk_layers: FAIL cannot read the layout: %s" % error)
        return 2

    # Print the layers
    um = float(design.dbu)
    span = "%s-%s" % (allowed[0], allowed[-1])
    outside = defaultdict(int)
    for net, layer, kind, length, box, pins, reach in faults:
        outside[layer] += length
    for layer in wire:
        if layer not in allowed and not is_low(layer):
            outside[layer] += wire[layer]
    print()
    print("Clock trunk wire of %s by layer, trunks allowed on %s" % (design_name(options.def_file), span))
    print()
    print("%-6s %12s %12s %12s %8s %8s" % ("layer", "wire_um", "pin_via_um", "outside_um", "pieces", "patches"))
    for layer in metals:
        if wire[layer] or pin_pieces[layer]:
            print("%-6s %12.3f %12.3f %12.3f %8d %8d" % (layer, wire[layer] / um, pin_wire[layer] / um,
                                                         outside[layer] / um, pin_pieces[layer], patches[layer]))
    print()
    print("%-8s %8s" % ("via", "count"))
    for name in sorted(vias, key=lambda key: metals.index(key.split("-")[0])):
        print("%-8s %8d" % (name, vias[name]))
    print()

    # Print each clock's trunk wire on every layer, pin vias apart, as a table for the run records
    clocks = list(dict.fromkeys(options.clock))
    columns = [("Layer", None, None)]
    for port in clocks:
        columns += [("%s wire (um)" % port, port, "wire"), ("%s pin vias (um)" % port, port, "pin")]
    rows = []
    for layer in metals[table_first:table_last + 1]:
        row = [layer]
        for _, port, what in columns[1:]:
            pin = clock_pin_wire[(port, layer)]
            row.append("%.3f" % ((pin if what == "pin" else clock_wire[(port, layer)] - pin) / um))
        rows.append(row)
    row = ["Stacks"]
    for _, port, what in columns[1:]:
        row.append("" if what == "wire" else str(clock_stacks[port]))
    rows.append(row)
    widths = [max(len(columns[index][0]), max(len(row[index]) for row in rows)) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    print("Trunk wire of %s by clock and layer, wire other than pin vias and pin vias apart" % design_name(
        options.def_file))
    print()
    print(rule)
    print("  ".join(name.ljust(width) for (name, _, _), width in zip(columns, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                        for index, (value, width) in enumerate(zip(row, widths))).rstrip())
    print(rule)
    print()

    # Judge the trunks
    print("trunk_layers: %d trunk net(s), %.3f um of wire, %.3f um on %s" % (
        len(trunks), sum(wire.values()) / um, sum(wire[layer] for layer in allowed) / um, span))
    print("trunk_layers: %d pin via stack(s) below %s, %.3f um of wire in them, reaching at most %.3f um out of "
          "their pin (limit %.3f um)" % (stacks, allowed[0], sum(pin_wire.values()) / um, farthest / um,
                                         limit / um))
    status = 0
    if unrouted:
        print("trunk_layers: FAIL %d trunk net(s) have no routed wire: %s" % (len(unrouted), " ".join(unrouted[:10])))
        status = 1
    for net, layer, kind, length, box, pins, reach in faults:
        where = "no pin" if not pins else ", ".join(sorted(pins))
        if reach is not None:
            where = "%.3f um out of %s" % (reach / um, where)
        print("trunk_layers: FAIL %s %s %s of %.3f um at (%.3f %.3f)-(%.3f %.3f), %s" % (
            net, layer, kind, length / um, box[0] / um, box[1] / um, box[2] / um, box[3] / um, where))
        status = 1
    for layer in metals:
        if layer not in allowed and not is_low(layer) and wire[layer]:
            print("trunk_layers: FAIL %.3f um of trunk wire on %s, above %s" % (wire[layer] / um, layer, span))
            status = 1
    total = sum(outside.values())
    print("trunk_layers: %s, %.3f um of trunk wire outside %s other than pin vias" % (
        "PASS" if status == 0 else "FAIL", total / um, span))
    return status


def design_name(path):
    with (gzip.open if path.endswith(".gz") else open)(path, "rt") as stream:
        for line in stream:
            if line.startswith("DESIGN "):
                return line.split()[1]
    return path


if __name__ == "__main__":
    sys.exit(main())
