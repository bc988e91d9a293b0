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
    """The repair's list: removed NAME MASTER, or resized or moved NAME OLD NEW X Y ORIENT X Y ORIENT."""
    entries = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0] == "added":
                continue
            if words[0] == "removed" and len(words) == 3 or words[0] in ("resized", "moved") and len(words) == 10:
                entries.append(words)
            else:
                sys.exit(f"frozen_except: FAIL, cannot read the repair's line '{line.strip()}' in {path}")
    return entries


def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the base's final DEF, the frozen check's start")
    parser.add_argument("--patch", required=True, help="the patch stage's DEF")
    parser.add_argument("--repair", required=True, help="the repair stage's list of the cells it touched")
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
    touched, in_place = [], []
    for words in repair_lines(args.repair):
        kind, name = words[0], words[1]
        if name not in start:
            continue
        if kind == "removed":
            touched.append((name, f"{words[2]} removed"))
        elif kind == "resized" and words[4:7] == words[7:10]:
            in_place.append((name, f"{words[2]} to {words[3]} in place"))
        else:
            size = f"{words[2]} to {words[3]}, " if kind == "resized" else ""
            touched.append((name, f"{size}from {' '.join(words[4:7])} to {' '.join(words[7:10])}"))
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
