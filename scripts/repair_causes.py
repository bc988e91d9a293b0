#!/usr/bin/env python3
"""Repair buffers by the net they split."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from cell_inventory import InventoryError, read_def, read_lef

REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|split|wire|fanout)\d+$")


def group_of(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def driver_name(cell, master, pin):
    # Name a synthesized driver by its register or its module, since gate names carry no meaning
    base = re.sub(r"\$_\w+_$", "", cell)
    if base != cell or re.match(r"^(DFF|SDF|ICG)", master):
        return base
    if "/" in pin or master.startswith("tone_partition") or master.startswith("fakeram"):
        return "%s/%s" % (cell, pin)
    return cell


def analyse(cells, nets, library):
    # Index each net's driver and loads
    driver = {}
    loads = defaultdict(list)
    for cell, pins in nets.items():
        master = cells[cell]
        for pin, net in pins.items():
            direction = library[master]["pins"].get(re.sub(r"\[\d+\]$", "", pin), "INPUT")
            if direction == "OUTPUT":
                driver[net] = (cell, pin)
            else:
                loads[net].append((cell, pin))

    # Walk each repair buffer back to the first driver that is not one
    roots = {}

    def root_of(net):
        seen = []
        while net in driver and REPAIR.match(driver[net][0]):
            seen.append(net)
            buffer = driver[net][0]
            source = [value for pin, value in nets[buffer].items() if pin == "A"]
            if not source:
                break
            net = source[0]
        for passed in seen:
            roots[passed] = net
        return net

    trees = defaultdict(lambda: {"buffers": 0, "sinks": Counter(), "kinds": Counter()})
    for cell, master in cells.items():
        if not REPAIR.match(cell):
            continue
        output = [value for pin, value in nets[cell].items() if pin == "Y"]
        if not output:
            continue
        root = roots.get(output[0]) or root_of(output[0])
        trees[root]["buffers"] += 1
        trees[root]["kinds"][REPAIR.match(cell).group(1)] += 1

    # Count the end loads of each tree by kind
    def end_loads(net, tally, depth=0):
        for cell, pin in loads.get(net, []):
            if REPAIR.match(cell):
                output = [value for name, value in nets[cell].items() if name == "Y"]
                if output and depth < 64:
                    end_loads(output[0], tally, depth + 1)
                continue
            master = cells[cell]
            if master.startswith("tone_partition"):
                tally["partition pin"] += 1
            elif master.startswith("fakeram"):
                tally["table pin"] += 1
            elif re.match(r"^(DFF|SDF)", master):
                tally["flop %s" % re.sub(r"\[\d+\]$", "", pin)] += 1
            elif master.startswith("ICG"):
                tally["clock gate %s" % pin] += 1
            else:
                tally["logic"] += 1

    for root, tree in trees.items():
        end_loads(root, tree["sinks"])
        tree["driver"] = driver.get(root, ("port", root))
    return trees


def violating_nets(path, layout, cells, nets, library):
    # Take the worst slew on each net from the report of the limits that a placement breaks
    pin_net = {"%s/%s" % (cell, pin): net for cell, pins in nets.items() for pin, net in pins.items()}
    section = None
    worst = defaultdict(float)
    with open(path) as stream:
        for line in stream:
            if line.startswith("max "):
                section = line.strip()
            match = re.match(r"^(\S+)\s+[\d.]+\s+([\d.]+)\s+-?[\d.]+ \(VIOLATED\)", line)
            if match and section == "max slew" and match.group(1).replace("\\", "") in pin_net:
                net = pin_net[match.group(1).replace("\\", "")]
                worst[net] = max(worst[net], float(match.group(2)))

    # Measure each net's loads and the box of its cells
    with open(layout) as stream:
        text = stream.read()
    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        places[name.replace("\\", "")] = (int(x) / 1000.0, int(y) / 1000.0)
    members = defaultdict(list)
    drivers = {}
    for cell, pins in nets.items():
        for pin, net in pins.items():
            members[net].append(cell)
            if library[cells[cell]]["pins"].get(re.sub(r"\[\d+\]$", "", pin)) == "OUTPUT":
                drivers[net] = cell
    rows = []
    for net, slew in worst.items():
        points = [places[cell] for cell in members[net] if cell in places]
        span = 0.0
        if points:
            span = max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)
        master = cells.get(drivers.get(net), "input port")
        rows.append((net, len(members[net]) - (net in drivers), span, re.sub(r"_ASAP7.*$", "", master), slew))
    return rows


def print_bands(rows):
    def band(value, edges):
        for low, high in edges:
            if value <= high:
                return "%g-%s" % (low, high if high < 1e9 else "up")
        return "other"

    print("repair_causes: %d nets break the slew limit" % len(rows))
    for title, column, edges in (("loads", 1, [(1, 1), (2, 2), (3, 4), (5, 8), (9, 16), (17, 64), (65, 1e9)]),
                                 ("wire box um", 2, [(0, 10), (10, 20), (20, 40), (40, 80), (80, 160), (160, 1e9)])):
        counts = Counter(band(row[column], edges) for row in rows)
        labels = ["%g-%s" % (low, high if high < 1e9 else "up") for low, high in edges]
        print("%-12s %s" % (title, ", ".join("%s: %d" % (label, counts[label]) for label in labels)))
    print("%-12s %s" % ("drivers", ", ".join("%s %d" % pair for pair in Counter(row[3] for row in rows).most_common(8))))
    short = [row for row in rows if row[1] <= 4 and row[2] <= 20]
    print("repair_causes: %d of them have at most 4 loads within 20 um (%s)" % (
        len(short), ", ".join("%s %d" % pair for pair in Counter(row[3] for row in short).most_common(5))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="DEF of a placed or routed level")
    parser.add_argument("--rows", type=int, default=40)
    parser.add_argument("--violators", help="limit violators of the same placement, before its repair")
    args = parser.parse_args()

    library = {}
    try:
        for path in args.lef:
            read_lef(path, library)
        print("repair_causes: reading %s" % args.layout, flush=True)
        cells, nets, _ = read_def(args.layout, library)
    except InventoryError as error:
        print("repair_causes: FAIL, %s" % error)
        return 1
    if args.violators:
        print_bands(violating_nets(args.violators, args.layout, cells, nets, library))
        return 0
    trees = analyse(cells, nets, library)
    total = sum(tree["buffers"] for tree in trees.values())
    print("repair_causes: %d repair buffers on %d nets" % (total, len(trees)))

    # Group the split nets by the RTL structure that drives them
    groups = defaultdict(lambda: {"nets": 0, "buffers": 0, "sinks": 0, "kinds": Counter()})
    for root, tree in trees.items():
        cell, pin = tree["driver"]
        name = root if cell == "port" else driver_name(cell, cells[cell], pin)
        if cell != "port" and not re.search(r"[A-Za-z]{3}", name.split(".")[-1]):
            name = root
        group = groups[group_of(name)]
        group["nets"] += 1
        group["buffers"] += tree["buffers"]
        group["sinks"] += sum(tree["sinks"].values())
        group["kinds"].update(tree["sinks"])

    print()
    print("%-72s %6s %8s %9s  %s" % ("driver (RTL name)", "nets", "buffers", "fan-out", "loads"))
    ranked = sorted(groups.items(), key=lambda item: -item[1]["buffers"])
    for name, group in ranked[:args.rows]:
        kinds = ", ".join("%s %d" % pair for pair in group["kinds"].most_common(3))
        print("%-72s %6d %8d %9.1f  %s" % (name[:72], group["nets"], group["buffers"],
                                             group["sinks"] / group["nets"], kinds))

    # Buffers by the unit that drives the split net
    units = Counter()
    for root, tree in trees.items():
        cell = tree["driver"][0]
        parts = (root if cell == "port" else cell).split(".")
        unit = "ports" if cell == "port" else "level glue" if len(parts) == 1 else \
            ".".join(group_of(part) for part in parts[:2 if parts[0] == "u_stream_parser" and len(parts) > 2 else 1])
        units[unit] += tree["buffers"]
    print()
    print("%-48s %8s" % ("unit", "buffers"))
    for unit, count in units.most_common():
        print("%-48s %8d" % (unit, count))

    # Buffers by cause and by the repair that put them in
    # Scan enable and partition port nets are told by their loads, the rest by the unit that drives the split net.
    causes = defaultdict(Counter)
    driver = {}
    for owner, pins in nets.items():
        for pin_name, net in pins.items():
            if library[cells[owner]]["pins"].get(re.sub(r"\[\d+\]$", "", pin_name), "INPUT") == "OUTPUT":
                driver[net] = (owner, pin_name)

    # A glue cell of the level is traced back through one-input cells (the synthesis's inverters and buffers) to the
    # unit that it serves, or to a port
    def origin(cell, depth=0):
        if "." in cell or depth > 8:
            return cell
        inputs = [net for pin, net in nets.get(cell, {}).items() if
                  library[cells[cell]]["pins"].get(re.sub(r"\[\d+\]$", "", pin), "INPUT") == "INPUT"]
        if len(inputs) != 1:
            return cell
        if inputs[0] not in driver:
            return "port"
        return origin(driver[inputs[0]][0], depth + 1)
    for root, tree in trees.items():
        cell, pin = tree["driver"]
        sinks = tree["sinks"]
        load_count = sum(sinks.values()) or 1
        enables = sinks["flop SE"] + sinks["clock gate SE"]
        if enables * 2 > load_count:
            cause = "scan enable"
        elif (cell != "port" and cells[cell].startswith("tone_partition")) or sinks["partition pin"] * 2 > load_count:
            cause = "partition port nets"
        else:
            source = "port" if cell == "port" else origin(cell)
            parts = source.split(".")
            if source == "port":
                cause = "top ports"
            elif len(parts) == 1:
                cause = "level glue"
            elif parts[0] == "u_reset_control":
                cause = "reset fan-out"
            elif parts[0] == "u_stream_parser" and len(parts) > 2 and parts[1].startswith("g_packer"):
                cause = "u_stream_parser packers"
            else:
                cause = re.sub(r"^overrun_", "", parts[0])
        causes[cause].update(tree["kinds"])
    kinds = sorted({kind for counts in causes.values() for kind in counts})
    print()
    print("%-28s %s %8s" % ("cause", " ".join("%10s" % kind for kind in kinds), "total"))
    for cause, counts in sorted(causes.items(), key=lambda item: -sum(item[1].values())):
        print("%-28s %s %8d" % (cause, " ".join("%10d" % counts[kind] for kind in kinds), sum(counts.values())))

    # Buffers by fan-out of the net they split
    print()
    bands = [(1, 4), (5, 16), (17, 64), (65, 256), (257, 1 << 30)]
    print("%-16s %6s %8s" % ("end loads", "nets", "buffers"))
    for low, high in bands:
        chosen = [tree for tree in trees.values() if low <= sum(tree["sinks"].values()) <= high]
        print("%-16s %6d %8d" % ("%d-%s" % (low, high if high < 1 << 30 else "up"), len(chosen),
                                 sum(tree["buffers"] for tree in chosen)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
