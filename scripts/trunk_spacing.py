#!/usr/bin/env python3
"""Clock trunk spacing on the trunk layers."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trunk_layers as layout  # noqa: E402

BUCKET = 2000


def rule_spacings(text, rule):
    """Spacing of each layer in a non-default rule of the DEF, in database units."""
    body = layout.section(text, "NONDEFAULTRULES") or ""
    for entry in body.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or words[1] != rule:
            continue
        spacings = {}
        for index, word in enumerate(words):
            if word == "LAYER" and "SPACING" in words[index:index + 6]:
                at = words.index("SPACING", index)
                spacings[words[index + 1]] = int(words[at + 1])
        return spacings
    return None


def net_rules(design):
    rules = {}
    for name, net in design.nets.items():
        found = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", net["text"])
        if found:
            rules[name] = found.group(1)
    return rules


def macro_obstructions(paths, dbu):
    """Obstruction shapes of every macro in the LEF files: {macro: [(layer, rect)]}."""
    found = {}
    for path in paths:
        tokens = layout.tokens_of(layout.open_text(path))
        index = 0
        macro = None
        while index < len(tokens):
            word = tokens[index]
            if word == "MACRO":
                macro = tokens[index + 1]
                index += 2
            elif word == "OBS" and macro is not None:
                shapes, index = layout.read_rects(tokens, index + 1, dbu, until_end=True)
                found.setdefault(macro, []).extend(shapes)
            else:
                index += 1
    return found


def placed_shapes(design, library, inst, shapes):
    master, placed = design.components[inst]
    macro = library.macros[master]
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    x, y, orient = placed
    result = []
    for layer, (x1, y1, x2, y2) in shapes:
        corners = [layout.ORIENTS[orient](px + origin_x, py + origin_y, width, height) for px, py in ((x1, y1), (x2, y2))]
        xs = [x + cx for cx, _ in corners]
        ys = [y + cy for _, cy in corners]
        result.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return result


def special_shapes(design, library, text, layers):
    """Shapes of the special nets on the given layers: [(net, layer, rect)]."""
    body = layout.section(text, "SPECIALNETS") or ""
    shapes = []
    for entry in body.split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        index = 2
        layer = None
        width = 0
        point = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                index += 2 if word == "SHIELD" else 1
                layer = words[index]
                width = int(words[index + 1])
                point = None
                index += 2
            elif word == "RECT" and index + 9 < len(words) and words[index + 2] == "(":
                layer = words[index + 1]
                x1, y1, x2, y2 = (int(value) for value in (words[index + 3], words[index + 4], words[index + 7],
                                                             words[index + 8]))
                if layer in layers:
                    shapes.append((net, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                index += 10
            elif word == "(" and layer is not None:
                close = words.index(")", index)
                values = words[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and (x, y) != point and layer in layers:
                    half = width // 2
                    if x == point[0]:
                        box = (x - half, min(y, point[1]), x + half, max(y, point[1]))
                    else:
                        box = (min(x, point[0]), y - half, max(x, point[0]), y + half)
                    shapes.append((net, layer, box))
                point = (x, y)
                index = close + 1
            elif point is not None and (word in design.vias or word in library.vias):
                repeat = (1, 1, 0, 0)
                if index + 6 < len(words) and words[index + 1] == "DO":
                    repeat = (int(words[index + 2]), int(words[index + 4]), int(words[index + 6]),
                              int(words[index + 7]))
                    index += 7
                for column in range(repeat[0]):
                    for row in range(repeat[1]):
                        at_x = point[0] + column * repeat[2]
                        at_y = point[1] + row * repeat[3]
                        for via_layer, box in layout.via_shapes(design, library, word):
                            if via_layer in layers:
                                shapes.append((net, via_layer, (at_x + box[0], at_y + box[1], at_x + box[2],
                                                                at_y + box[3])))
                index += 1
            else:
                index += 1
    return shapes


def blockage_shapes(text, layers):
    body = layout.section(text, "BLOCKAGES") or ""
    shapes = []
    for entry in body.split(";"):
        found = re.search(r"LAYER\s+(\S+).*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if found and found.group(1) in layers:
            x1, y1, x2, y2 = (int(value) for value in found.groups()[1:])
            shapes.append(("blockage", found.group(1), (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    return shapes


def net_shapes(design, library, net, layers):
    """Routed shapes of a net on the given layers: [(layer, rect, what, length)], what naming wire, patch, via or
    taper."""
    shapes = []
    for kind, layer_names, geometry, length, taper in layout.route_elements(design, library, net):
        if kind == "via":
            for layer, box in geometry:
                if layer in layers:
                    shapes.append((layer, box, "via", 0))
        elif layer_names in layers:
            shapes.append((layer_names, geometry, "taper" if taper else kind, length))
    return shapes


def gap(a, b):
    """Edge to edge distance of two rectangles, 0 where they touch or overlap."""
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def buckets_of(box, margin):
    for bx in range((box[0] - margin) // BUCKET, (box[2] + margin) // BUCKET + 1):
        for by in range((box[1] - margin) // BUCKET, (box[3] + margin) // BUCKET + 1):
            yield bx, by


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--layers", required=True, help="trunk layers, such as M5-M6")
    parser.add_argument("--rule", default="clock_trunk", help="non-default rule of the trunks (default: clock_trunk)")
    parser.add_argument("--show", type=int, default=20, help="places to list in full (default: 20)")
    options = parser.parse_args()

    um = 1000.0
    try:
        print("trunk_spacing: reading %d LEF file(s)" % len(options.lef))
        library = layout.Library(1000)
        for path in options.lef:
            layout.read_lef(path, library)
        obstructions = macro_obstructions(options.lef, library.dbu)
        own_spacing = layer_spacings(options.lef, library.dbu)
        print("trunk_spacing: reading %s" % options.def_file)
        text = layout.open_text(options.def_file)
        design = layout.read_def(options.def_file)
        if design.dbu != library.dbu:
            raise layout.ParseError("the DEF has %d units a micron and the LEF %d" % (design.dbu, library.dbu))
        um = float(design.dbu)
        metals, lowest, highest = layout.layer_range(options.layers, library)
        layers = metals[lowest:highest + 1]
        spacing = rule_spacings(text, options.rule)
        if spacing is None:
            raise layout.ParseError("the DEF defines no rule %s" % options.rule)
        missing = [layer for layer in layers if layer not in spacing]
        if missing:
            raise layout.ParseError("rule %s gives no spacing on %s" % (options.rule, ", ".join(missing)))

        # Find the trunks and the rule that each carries
        trunks = {}
        for port in options.clock:
            for net, kind in layout.clock_nets(design, library, port).items():
                if kind == "trunk":
                    trunks[net] = port
        if not trunks:
            raise layout.ParseError("no trunk net found for %s" % ", ".join(options.clock))
        rules = net_rules(design)
        print("trunk_spacing: %d trunk net(s) of %s, rule %s with spacing %s" % (
            len(trunks), ", ".join(options.clock), options.rule,
            ", ".join("%s %.3f um" % (layer, spacing[layer] / um) for layer in layers)))

        # Collect every shape on the trunk layers with its owner
        index = defaultdict(list)
        shapes = []

        def add(owner, kind, layer, box):
            shapes.append((owner, kind, layer, box))
            for key in buckets_of(box, 0):
                index[(layer,) + key].append(len(shapes) - 1)

        trunk_shapes = []
        for net in design.nets:
            if net not in trunks and not re.search(r"\b(%s)\b" % "|".join(layers), design.nets[net]["text"]):
                continue
            for layer, box, what, length in net_shapes(design, library, net, layers):
                add(net, "trunk" if net in trunks else "signal", layer, box)
                if net in trunks:
                    trunk_shapes.append((net, layer, box, what, length, len(shapes) - 1))
        for net, layer, box in special_shapes(design, library, text, layers):
            add(net, "supply", layer, box)
        for owner, layer, box in blockage_shapes(text, layers):
            add(owner, "blockage", layer, box)
        for name, (master, placed) in design.components.items():
            if placed is None or master not in library.macros:
                continue
            found = [(layer, box) for layer, box in obstructions.get(master, []) if layer in layers]
            for pin, entry in library.macros[master]["pins"].items():
                found += [(layer, box) for layer, box in entry["shapes"] if layer in layers]
            for layer, box in placed_shapes(design, library, name, found):
                add(name, "macro", layer, box)
        for port, entry in design.ports.items():
            for layer, box in entry["shapes"]:
                if layer in layers:
                    add(entry["net"] or port, "port", layer, box)
    except (layout.ParseError, OSError, ValueError, IndexError, KeyError, TypeError) as error:
        print("trunk_spacing: FAIL cannot read the layout: %s" % error)
        return 2

    # Measure each trunk shape against every shape of another owner near it
    # A place is one trunk shape and the nearest shape of one other owner. Between two trunks it is counted from the
    # trunk whose name sorts first.
    unruled = sorted(net for net in trunks if rules.get(net) != options.rule)
    nearest = {}
    least = {}
    checked = defaultdict(int)
    length = defaultdict(int)
    for net, layer, box, what, wire, own in trunk_shapes:
        checked[layer] += 1
        length[layer] += wire
        need = own_spacing[layer] if what == "taper" else spacing[layer]
        near = set()
        for key in buckets_of(box, spacing[layer]):
            near.update(index.get((layer,) + key, ()))
        for other in near:
            owner, kind, _, other_box = shapes[other]
            if owner == net:
                continue
            distance = gap(box, other_box)
            if layer not in least or distance < least[layer]:
                least[layer] = distance
            if distance >= need:
                continue
            if kind == "trunk" and owner < net:
                continue
            key = (own, owner)
            if key not in nearest or distance < nearest[key][7]:
                nearest[key] = (net, layer, box, what, owner, kind, other_box, distance, need)
    places = sorted(nearest.values(), key=lambda place: (place[1], place[7], place[0], place[2]))

    # Print the layers and the places below the rule
    print()
    print("%-6s %12s %8s %10s %8s %s" % ("layer", "wire_um", "shapes", "least_um", "below", "rule_um"))
    below = defaultdict(int)
    for place in places:
        below[place[1]] += 1
    for layer in layers:
        print("%-6s %12.3f %8d %10.3f %8d %.3f" % (layer, length[layer] / um, checked[layer],
                                                   least.get(layer, float("nan")) / um, below[layer],
                                                   spacing[layer] / um))
    print()
    causes = defaultdict(int)
    for net, layer, box, what, owner, kind, other_box, distance, need in places:
        causes[cause_of(what, kind, distance)] += 1
    for cause, count in sorted(causes.items(), key=lambda item: -item[1]):
        print("trunk_spacing: %d place(s): %s" % (count, cause))
    for net, layer, box, what, owner, kind, other_box, distance, need in places[:options.show]:
        print("trunk_spacing: FAIL %s %s %s at (%.3f %.3f)-(%.3f %.3f) is %.3f um from %s %s, rule %.3f um: %s" % (
            net, layer, what, box[0] / um, box[1] / um, box[2] / um, box[3] / um, distance / um, kind, owner,
            need / um, cause_of(what, kind, distance)))
    if len(places) > options.show:
        print("trunk_spacing: and %d more place(s) below the rule" % (len(places) - options.show))
    for net in unruled[:10]:
        print("trunk_spacing: FAIL trunk net %s carries no rule %s" % (net, options.rule))
    status = 1 if places or unruled else 0
    print("trunk_spacing: %s, %d place(s) below the rule on %s, %d trunk net(s) without it" % (
        "PASS" if status == 0 else "FAIL", len(places), "-".join((layers[0], layers[-1])), len(unruled)))
    return status


def layer_spacings(paths, dbu):
    """First SPACING statement of each routing layer in the LEF files, in database units."""
    found = {}
    for path in paths:
        text = layout.open_text(path)
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            if re.search(r"\bTYPE\s+ROUTING\b", match.group(2)):
                spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", match.group(2), re.M)
                if spacing and match.group(1) not in found:
                    found[match.group(1)] = layout.to_dbu(spacing.group(1), dbu)
    return found


def cause_of(what, kind, distance):
    if distance == 0:
        return "%s of the trunk touches a %s shape" % (what, kind)
    if what == "taper":
        return "tapered wire at a pin below the layer's own spacing"
    if kind == "trunk":
        return "%s of the trunk beside another trunk, routed apart and held at the layer's own spacing" % what
    return "%s of the trunk beside a %s shape at less than the rule's spacing" % (what, kind)


if __name__ == "__main__":
    sys.exit(main())
