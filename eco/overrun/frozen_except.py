#!/usr/bin/env python3
"""Except list of the overrun ECO's frozen check."""

import argparse
import re
import sys

# Cells with no signal pin, which the frozen check does not compare
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Cells that take a clock, and so belong to the clock tree that the check compares
CLOCKED = re.compile(r"^(SDF|DFF|ICG)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def components(path):
    """{instance: (master, x, y, orientation)} of a DEF, cells without signal pins left out."""
    print(f"frozen_except: reading {path}", flush=True)
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
    if not section:
        sys.exit(f"frozen_except: FAIL, {path} has no COMPONENTS section")
    cells = {}
    for statement in re.split(r";\s*\n", section[1]):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or PHYSICAL.match(words[2]):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", statement)
        cells[unescape(words[1])] = (words[2], *place.groups()) if place else (words[2],)
    return cells


def repair_lines(path):
    """A repair's list: removed NAME MASTER, or resized or moved NAME OLD NEW X Y ORIENT X Y ORIENT.
    The database escapes the brackets of bus names, which the frozen check does not."""
    entries = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0] == "added":
                continue
            if words[0] == "removed" and len(words) == 3 or words[0] in ("resized", "moved") and len(words) == 10:
                entries.append([words[0], unescape(words[1])] + words[2:])
            else:
                sys.exit(f"frozen_except: FAIL, cannot read the repair's line '{line.strip()}' in {path}")
    return entries


def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the base's final DEF, the frozen check's start")
    parser.add_argument("--patch", required=True, help="the patch stage's DEF")
    parser.add_argument("--repair", required=True, nargs="+",
                        help="the lists of the cells that the repairs touched, in the order of the repairs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start, patch = components(args.start), components(args.patch)

    # Cells the patch swept and flops it added
    groups = []
    removed = sorted(start.keys() - patch.keys())
    groups.append(("Base cells that the patch removed, since the changed logic no longer reads them",
                   [(name, f"{start[name][0]}") for name in removed]))
    added = sorted(name for name in patch.keys() - start.keys() if CLOCKED.match(patch[name][0]))
    groups.append(("Flops that the patch added, clocked from a leaf of the clk tree",
                   [(name, patch[name][0]) for name in added]))

    # Base cells that the repair moved or removed
    # A cell resized on its own site is no change to the placement, and the repair stage fails where it touches a clock
    # cell, so an entry for such a cell would match nothing. It is only noted.
    # A cell that several repairs touched is judged from its first master and place to its last.
    first, last = {}, {}
    for path in args.repair:
        for words in repair_lines(path):
            if words[1] in start:
                first.setdefault(words[1], words)
                last[words[1]] = words
    touched, in_place = [], []
    for name in sorted(first):
        was, now = first[name], last[name]
        if now[0] == "removed":
            touched.append((name, f"{start[name][0]} removed"))
            continue
        master, place = now[3], now[7:10]
        old_place = was[4:7] if was[0] != "removed" else place
        resized = master != start[name][0]
        if place == old_place and resized:
            in_place.append((name, f"{start[name][0]} to {master} in place"))
        elif place != old_place:
            size = f"{start[name][0]} to {master}, " if resized else ""
            touched.append((name, f"{size}from {' '.join(old_place)} to {' '.join(place)}"))
    groups.append(("Base cells that the timing repair resized and moved, moved or removed", touched))

    with open(args.out, "w") as stream:
        stream.write("# Except list of the overrun ECO's frozen check, written by eco/overrun/frozen_except.py\n")
        stream.write("[frozen]\nexcept = [\n")
        for title, entries in groups:
            stream.write(f"  # {title}\n")
            for name, words in entries:
                stream.write(f"  {quoted(name)},  # {words}\n")
        stream.write("]\n")
        if in_place:
            stream.write("# Base cells that the timing repair resized on their own sites, which keep their places\n")
            for name, words in in_place:
                stream.write(f"#   {name}: {words}\n")
    counts = ", ".join(f"{len(entries)} {title.split(',')[0].lower()}" for title, entries in groups)
    print(f"frozen_except: {counts}; {len(in_place)} resized in place and not listed; wrote {args.out}")


if __name__ == "__main__":
    main()
