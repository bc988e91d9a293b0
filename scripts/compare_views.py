#!/usr/bin/env python3
"""Compare two releases' timing views and abstracts of one level."""

import argparse
import re
import sys
from collections import defaultdict


def read_arcs(path):
    """Return {(pin, related pin, timing type, sense): largest table value in ps} of a Liberty view."""
    with open(path) as stream:
        text = stream.read()
    arcs = {}
    pins = list(re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text))
    if not pins:
        raise ValueError(f"{path}: no pin groups")
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        body = text[match.end():end]
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            depth, position = 1, timing.end()
            while depth and position < len(body):
                depth += {"{": 1, "}": -1}.get(body[position], 0)
                position += 1
            group = body[timing.end():position]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', group)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", group)
            sense = re.search(r"timing_sense\s*:\s*\"?(\w+)", group)
            values = [float(value) for table in re.findall(r'values\s*\(([^)]*)\)', group)
                      for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", table)]
            if not values:
                continue
            key = (match.group(1), related.group(1).strip() if related else "",
                   kind.group(1) if kind else "combinational", sense.group(1) if sense else "")
            arcs[key] = max(arcs.get(key, float("-inf")), max(values))
    return arcs


def read_pins(path):
    """Return {pin: sorted rectangles} of a LEF abstract."""
    pins = defaultdict(list)
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["PIN"]:
                name = words[1]
            elif words[:1] == ["END"] and name and words[1:2] == [name]:
                name = None
            elif name and words[:1] == ["RECT"]:
                pins[name].append(tuple(words[1:5]))
    return {pin: sorted(boxes) for pin, boxes in pins.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs=2, action="append", metavar=("LIB", "LIB"), default=[],
                        help="a view of the earlier and of the later release, for one corner")
    parser.add_argument("--lef", nargs=2, metavar=("LEF", "LEF"), help="abstract of the earlier and the later release")
    parser.add_argument("--threshold", type=float, default=1.0, help="change in ps that counts")
    parser.add_argument("--pin-tolerance", type=float, default=0.0, help="edge shift of a pin's shape in um that counts")
    parser.add_argument("--rows", type=int, default=40)
    args = parser.parse_args()

    status = 0
    if args.lef:
        old, new = read_pins(args.lef[0]), read_pins(args.lef[1])
        changed = sorted(pin for pin in set(old) | set(new) if old.get(pin) != new.get(pin))
        shifts = {}
        for pin in changed:
            if pin in old and pin in new and len(old[pin]) == len(new[pin]):
                shifts[pin] = max(abs(float(a) - float(b)) for first, second in zip(old[pin], new[pin])
                                  for a, b in zip(first, second))
        moved = [pin for pin in changed if shifts.get(pin, float("inf")) > args.pin_tolerance]
        print(f"compare_views: {len(old)} and {len(new)} pins; {len(moved)} added, removed or moved by more than "
              f"{args.pin_tolerance:g} um" + (": " + ", ".join(moved[:args.rows]) if moved else ""))
        if len(changed) > len(moved):
            print(f"compare_views: {len(changed) - len(moved)} pins whose shapes differ by at most "
                  f"{max(shifts[pin] for pin in changed if pin not in moved):g} um")
    for before, after in args.before:
        try:
            old, new = read_arcs(before), read_arcs(after)
        except (OSError, ValueError) as error:
            print(f"compare_views: FAIL, {error}")
            status = 1
            continue
        only = set(old) ^ set(new)
        changed = sorted(((new[key] - old[key], key) for key in set(old) & set(new)
                          if abs(new[key] - old[key]) > args.threshold), key=lambda item: -abs(item[0]))
        print(f"compare_views: {after}: {len(new)} arcs, {len(changed)} changed by more than "
              f"{args.threshold:g} ps, {len(only)} in one view only")
        for delta, (pin, related, kind, sense) in changed[:args.rows]:
            print(f"  {pin:28s} {related:12s} {kind:22s} {sense:16s} {old[(pin, related, kind, sense)]:9.2f} "
                  f"-> {new[(pin, related, kind, sense)]:9.2f} ({delta:+.2f})")
        by_pin = defaultdict(list)
        for delta, (pin, related, kind, sense) in changed:
            by_pin[(re.sub(r"\[\d+\]$", "", pin), kind)].append(delta)
        for (pin, kind), deltas in sorted(by_pin.items()):
            print(f"  group {pin:24s} {kind:22s} {len(deltas):4d} arcs {min(deltas):+8.2f} to {max(deltas):+8.2f} ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
