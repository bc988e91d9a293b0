#!/usr/bin/env python3
"""Picture of a layout with two lists of cells marked (drew the release 1.3 overrun ECO's picture)"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    """Return the die box in DEF units and each placed component as name -> (master, x, y)."""
    die = None
    components = {}
    units = 1000
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y))
    if die is None:
        sys.exit(f"mark_cells: FAIL, no DIEAREA in {path}")
    return units, die, components


def read_names(path, column):
    """Return the names in one column of a list file, escapes dropped."""
    names = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) > column:
                names.add(words[column].replace("\\", ""))
    return names


def read_sizes(paths):
    """Return each macro's width and height in um from LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--added", required=True, help="the patch's cells_added.txt")
    parser.add_argument("--repaired", action="append", required=True,
                        help="a repair stage's cells.txt (kind name ...), once for each stage")
    parser.add_argument("--svg", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the partition and table macros")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    units, die, components = read_def(args.def_file)
    added = read_names(args.added, 0)
    repaired = {}
    for path in args.repaired:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) > 1:
                    repaired.setdefault(words[1].replace("\\", ""), words[0])

    missing = [name for name in added if name not in components]
    if missing:
        sys.exit(f"mark_cells: FAIL, {len(missing)} added cell(s) not in the layout, such as {missing[0]}")

    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    height = round((y1 - y0) * scale)
    dot = max(0.6, 0.3 * units * scale)

    def point(x, y):
        return (x - x0) * scale, height - (y - y0) * scale

    shapes = []
    counts = {"base": 0, "patch": 0, "repair": 0, "touched": 0}
    for name, (master, x, y) in components.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        px, py = point(x, y)
        if name in added:
            kind, colour = "patch", "#e0202a"
        elif repaired.get(name) == "added":
            kind, colour = "repair", "#f0a000"
        elif name in repaired:
            kind, colour = "touched", "#208020"
        elif master.startswith(("tone_partition", "fakeram")):
            continue
        else:
            kind, colour = "base", "#9a9a9a"
        counts[kind] += 1
        radius = dot if kind == "base" else 3 * dot
        shapes.append((kind != "base", f'<circle cx="{px:.1f}" cy="{py - radius:.1f}" r="{radius:.2f}" fill="{colour}"/>'))

    # Draw the partitions and tables as outlines, base cells under the marked ones
    sizes = read_sizes(args.lef)
    outlines = []
    for name, (master, x, y) in components.items():
        if master.startswith(("tone_partition", "fakeram")):
            if master not in sizes:
                sys.exit(f"mark_cells: FAIL, no LEF gives the size of {master}")
            width, tall = (value * units for value in sizes[master])
            left, top = point(x, y + tall)
            outlines.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{width * scale:.1f}" height="{tall * scale:.1f}" '
                            f'fill="#dde6f5" stroke="#3060c0"/>')
    body = [shape for marked, shape in shapes if not marked] + [shape for marked, shape in shapes if marked]
    with open(args.svg, "w") as stream:
        stream.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height}">\n')
        stream.write(f'<rect width="{args.width}" height="{height}" fill="white" stroke="black"/>\n')
        stream.write("\n".join(outlines + body))
        stream.write("\n</svg>\n")
    print(f"mark_cells: {counts['patch']} cells of the patch in red, {counts['repair']} repair cells in orange, "
          f"{counts['touched']} base cells that the repair moved or resized in green, {counts['base']} other cells "
          f"in grey, written to {args.svg}")


if __name__ == "__main__":
    main()
