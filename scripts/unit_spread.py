#!/usr/bin/env python3
"""How far a unit's flops stand from its logic in a placed or routed DEF."""

import argparse
import re
import statistics
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
FLOP = re.compile(r"^(SDF|DFF)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--unit", required=True, help="instance name part that marks the unit's cells")
    parser.add_argument("--units", type=int, default=1000, help="DEF database units per micron")
    args = parser.parse_args()

    flops, logic = [], []
    with open(args.layout) as stream:
        for line in stream:
            match = COMPONENT.match(line)
            if not match or args.unit not in match.group(1).replace("\\", ""):
                continue
            point = (int(match.group(3)) / args.units, int(match.group(4)) / args.units)
            (flops if FLOP.match(match.group(2)) else logic).append(point)
    if not flops or not logic:
        print(f"unit_spread: FAIL, {args.layout} has {len(flops)} flops and {len(logic)} other cells of {args.unit}")
        return 1
    centre = (statistics.median(x for x, _ in logic), statistics.median(y for _, y in logic))
    distances = sorted(abs(x - centre[0]) + abs(y - centre[1]) for x, y in flops)
    cells = flops + logic
    print(f"unit_spread: {args.unit} in {args.layout}: {len(flops)} flops, {len(logic)} other cells in a box of "
          f"{max(x for x, _ in cells) - min(x for x, _ in cells):.1f} x "
          f"{max(y for _, y in cells) - min(y for _, y in cells):.1f} um; flops from the other cells' median "
          f"(x plus y distance) {statistics.median(distances):.1f} um in the median, {distances[-1]:.1f} um at most")
    return 0


if __name__ == "__main__":
    sys.exit(main())
