#!/usr/bin/env python3
"""Net changes between two DEF files of the top."""

import argparse
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        sys.exit(f"net_changes: FAIL, no {name} section")
    return [statement.strip() for statement in re.split(r";\s*\n", match[1]) if statement.strip().startswith("-")]


def read_def(path):
    print(f"net_changes: reading {path}", flush=True)
    with open(path) as stream:
        text = stream.read()
    cells = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        cells[unescape(words[1])] = (words[2], place.groups() if place else None)
    nets = {}
    for statement in section(text, "NETS"):
        head, _, tail = statement.partition(" + ")
        name = unescape(head.split()[1])
        pins = frozenset((unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        routing = re.sub(r"\s+", " ", tail[tail.find("ROUTED"):]) if "ROUTED" in tail else ""
        nets[name] = (pins, routing)
    return cells, nets


def pin_places(pins, cells):
    """Each pin with its cell's master and place, so that a moved or resized cell counts as a change."""
    return frozenset((inst, pin, cells.get(inst)) for inst, pin in pins)


def changed_pins(before, after):
    old_cells, old_nets = before
    new_cells, new_nets = after
    return sorted(name for name, (pins, _) in new_nets.items()
                  if name not in old_nets or pin_places(pins, new_cells) != pin_places(old_nets[name][0], old_cells))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=["pins", "wires"], help="nets whose pins changed, or nets whose wires changed")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells-out", help="for pins, a file for the cells that are new, moved or resized")
    parser.add_argument("--held", help="for wires, a file of nets whose wires must equal the base's")
    args = parser.parse_args()
    before, after = read_def(args.before), read_def(args.after)
    moved_pins = set(changed_pins(before, after))

    # List the nets whose pins changed, which the router must route again
    if args.what == "pins":
        with open(args.out, "w") as stream:
            stream.writelines(f"{name}\n" for name in sorted(moved_pins))
        print(f"net_changes: {len(moved_pins)} net(s) with new, removed, moved or resized pins, listed in {args.out}")
        if args.cells_out:
            old_cells, new_cells = before[0], after[0]
            cells = sorted(name for name, cell in new_cells.items() if old_cells.get(name) != cell)
            with open(args.cells_out, "w") as stream:
                stream.writelines(f"{name}\n" for name in cells)
            print(f"net_changes: {len(cells)} new, moved or resized cell(s), listed in {args.cells_out}")
        return

    # List the nets whose wires differ, each with whether its pins changed
    old_nets, new_nets = before[1], after[1]
    rerouted = sorted(name for name in old_nets.keys() | new_nets.keys()
                      if old_nets.get(name, (None, ""))[1] != new_nets.get(name, (None, ""))[1])
    kept_pins = [name for name in rerouted if name in new_nets and name in old_nets and name not in moved_pins]
    with open(args.out, "w") as stream:
        stream.write("net\tpins\n")
        for name in rerouted:
            kind = "removed" if name not in new_nets else "added" if name not in old_nets else \
                "changed" if name in moved_pins else "unchanged"
            stream.write(f"{name}\t{kind}\n")
    print(f"net_changes: {len(rerouted)} net(s) with other wires, {len(kept_pins)} of them with unchanged pins, "
          f"listed in {args.out}")

    # Fail on a held net whose wires moved
    if args.held:
        with open(args.held) as stream:
            held = [line.strip() for line in stream if line.strip()]
        moved = sorted(set(held) & set(rerouted))
        print(f"net_changes: {len(held) - len(moved)} of {len(held)} held net(s) keep the base's wires")
        if moved:
            sys.exit(f"net_changes: FAIL, held nets with other wires: {', '.join(moved[:10])}")


if __name__ == "__main__":
    main()
