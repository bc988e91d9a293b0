#!/usr/bin/env python3
"""Signal pin table of the top."""

import argparse
import re
import sys

# Lane of a precoder bus bit, by bits per lane
LANE_WIDTH = {"precoder_i": 12, "precoder_q": 12, "precoder_tone": 12, "precoder_stream": 3, "precoder_lane_valid": 1}

AHB_CONTROL = {"hclk", "hresetn"}
CODED_CONTROL = {"clk", "rst_n"}
TEST_CONTROL = {"scan_en", "test_mode"}
BEAT_SIGNALS = {"precoder_valid", "precoder_ready", "precoder_last", "precoder_radio"}
WEST_LANES = {0, 1, 4, 5}

HEADINGS = ("Interface", "Edge", "Pins", "x (um)", "Layers (pins)")
EDGE_ORDER = ("North", "South", "West", "East")

# Pin shape corners under each DEF orientation
TRANSFORM = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

NUMBER = r"(-?\d+(?:\.\d+)?)"
POINT = r"\(\s*%s\s+%s\s*\)" % (NUMBER, NUMBER)
LAYER_RECT = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)?\s+%s\s+%s" % (POINT, POINT))
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s+%s\s+(\w+)" % POINT)
USE = re.compile(r"\+\s*USE\s+(\w+)")


class PinMapError(Exception):
    pass


def group_of(port):
    """Return the table row of a port, or None where no row takes it."""
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", port)
    if not match:
        return None
    base, bit = match.group(1), match.group(2)
    bit = int(bit) if bit is not None else None

    # Group scan chains by owner
    if base in ("scan_in", "scan_out") and bit is not None:
        if bit < 32:
            first = 8 * (bit // 8)
            return (0, bit // 8), "Scan chains %d to %d (partition %d)" % (first, first + 7, bit // 8)
        if bit < 36:
            return (0, 4), "Scan chains 32 to 35 (top)"
        return None

    # Group the other interfaces by prefix
    if base.startswith("ahb_") or base in AHB_CONTROL:
        return (1, 0), "AHB-Lite, ``hclk``, ``hresetn``"
    if base.startswith("coded_") or base in CODED_CONTROL:
        return (2, 0), "Coded bits, ``clk``, ``rst_n``"
    if base in TEST_CONTROL:
        return (3, 0), "``scan_en``, ``test_mode``"
    if base in BEAT_SIGNALS:
        return (4, 0), "Precoder valid, ready, last and radio"
    if base in LANE_WIDTH and bit is not None:
        if bit // LANE_WIDTH[base] in WEST_LANES:
            return (5, 0), "Precoder lanes 0, 1, 4 and 5"
        return (5, 1), "Precoder lanes 2, 3, 6 and 7"
    return None


def read_pins(path):
    """Return the die, the DEF unit and each signal pin's layer and centre."""
    with open(path) as stream:
        text = stream.read()

    # Find units, die and the pin section
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+%s\s+%s\s*;" % (POINT, POINT), text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not units or not die:
        raise PinMapError("%s has no UNITS or DIEAREA statement" % path)
    if not section or int(section.group(1)) == 0:
        raise PinMapError("%s has no pins" % path)
    scale = float(units.group(1))
    die = tuple(float(value) / scale for value in die.groups())

    # Read each pin statement
    pins = []
    statements = [item.strip() for item in section.group(2).split(";") if item.strip()]
    for statement in statements:
        name = re.match(r"-\s+(\S+)", statement)
        if not name:
            raise PinMapError("unreadable pin statement in %s: %s" % (path, statement[:60]))
        use = USE.search(statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = LAYER_RECT.findall(statement)
        places = PLACEMENT.findall(statement)
        if len(shapes) != 1 or len(places) != 1:
            raise PinMapError("pin %s has %d shapes and %d placements, expected one of each"
                              % (name.group(1), len(shapes), len(places)))
        layer, x1, y1, x2, y2 = shapes[0]
        origin_x, origin_y, orient = places[0]
        if orient not in TRANSFORM:
            raise PinMapError("pin %s has an unknown orientation %s" % (name.group(1), orient))
        offset_x, offset_y = TRANSFORM[orient]((float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2)
        pins.append((name.group(1), layer, (float(origin_x) + offset_x) / scale, (float(origin_y) + offset_y) / scale))
    if not pins:
        raise PinMapError("%s has no signal pins" % path)
    print("pin_map: read %d signal pins of %d from %s" % (len(pins), len(statements), path), file=sys.stderr)
    return die, pins


def edge_of(die, x, y, reach):
    """Name the die edge that a pin centre lies on."""
    left, bottom, right, top = die
    distances = {"North": top - y, "South": y - bottom, "West": x - left, "East": right - x}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= reach else None


def build_rows(die, pins, reach):
    """Gather the pins of each table row."""
    rows = {}
    for name, layer, x, y in pins:
        group = group_of(name)
        if group is None:
            raise PinMapError("port %s belongs to no row of the table" % name)
        edge = edge_of(die, x, y, reach)
        if edge is None:
            raise PinMapError("port %s at (%.3f, %.3f) lies on no edge" % (name, x, y))
        rows.setdefault(group, []).append((edge, layer, x))

    # Order rows by edge, then from west to east
    table = []
    for (key, label), members in rows.items():
        edges = sorted({edge for edge, layer, x in members}, key=EDGE_ORDER.index)
        positions = [x for edge, layer, x in members]
        layers = {}
        for edge, layer, x in members:
            layers[layer] = layers.get(layer, 0) + 1
        low, high = min(positions), max(positions)
        span = "%.1f" % low if "%.1f" % low == "%.1f" % high else "%.1f to %.1f" % (low, high)
        layer_text = ", ".join("%s (%d)" % (layer, layers[layer]) for layer in sorted(layers, key=layer_rank))
        table.append(((EDGE_ORDER.index(edges[0]), low, key),
                      (label, " and ".join(edges), str(len(members)), span, layer_text)))
    return [cells for order, cells in sorted(table)]


def layer_rank(layer):
    number = re.search(r"\d+", layer)
    return (int(number.group(0)) if number else 99, layer)


def format_table(rows, title):
    """Write the rows as a reStructuredText simple table."""
    widths = [max(len(cells[column]) for cells in rows + [HEADINGS]) + 2 for column in range(len(HEADINGS))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    lines = [".. table:: %s" % title, ""]
    lines += ["   " + text for text in [rule, line(HEADINGS), rule] + [line(cells) for cells in rows] + [rule]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("--title", default="Signal pins by interface", help="table title")
    parser.add_argument("--reach", type=float, default=0.2, help="largest distance in um from a pin centre to its edge")
    args = parser.parse_args()

    try:
        die, pins = read_pins(args.def_file)
        rows = build_rows(die, pins, args.reach)
    except (OSError, PinMapError) as error:
        print("pin_map: FAIL, %s" % error, file=sys.stderr)
        return 1
    print("pin_map: %d rows on a die of %.3f x %.3f um" % (len(rows), die[2] - die[0], die[3] - die[1]),
          file=sys.stderr)
    print(format_table(rows, args.title))
    return 0


if __name__ == "__main__":
    sys.exit(main())
