#!/usr/bin/env python3
"""Cell inventory of a level."""

import argparse
import re
import subprocess
import sys
from collections import Counter, defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")

# Cells that the layout flow adds, by instance name, with the masters that each may use
# Every cell of a layout must match exactly one of these or carry the name of a synthesized cell.
ADDED = [
    ("scan stitching", re.compile(r"^scan_out_gate_\d+$"), re.compile(r"^AND2")),
    ("port buffers", re.compile(r"^(input|output)\d+$"), BUFFER),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|max_length|max_cap|split|wire|fanout)\d+$"), BUFFER),
    ("restructured logic", re.compile(r"^remap\d+$"), re.compile(r"^(?!DFF|SDF|ICG|TAP|FILLER|DECAP)")),
    ("hold buffers", re.compile(r"^hold\d+$"), BUFFER),
    ("clock tree", re.compile(r"^(clkbuf_|clkload\d|bank_clock_|bank_feed_|sram_clock_|sram_feed_)"), BUFFER),
    ("taps", re.compile(r"^(TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)"), re.compile(r"^TAPCELL")),
    ("fill and decap", re.compile(r"^FILLER_"), re.compile(r"^(FILLER|DECAP)")),
    # A tie copy is named after the load it was copied for, so it is matched last and by its master
    ("tie copies", re.compile(r"^\S+_\d+$"), re.compile(r"^TIE(LO|HI)")),
]

KIND_ORDER = ["synthesized", "removed by repair", "scan swap", "resizing and threshold swap",
              "scan stitching", "port buffers", "repair buffers", "restructured logic", "tie copies",
              "hold buffers", "clock tree", "taps"]


class InventoryError(Exception):
    pass


# Library

def read_lef(path, library):
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    words = re.findall(r"[^\s;]+|;", text)
    index = 0
    while index < len(words):
        if words[index] == "PROPERTYDEFINITIONS":
            index = words.index("PROPERTYDEFINITIONS", index + 1) + 1
            continue
        if words[index] != "MACRO":
            index += 1
            continue
        name = words[index + 1]
        cell = {"class": "", "area": None, "pins": {}}
        index += 2
        while index < len(words) and not (words[index] == "END" and words[index + 1] == name):
            word = words[index]
            if word == "CLASS":
                cell["class"] = words[index + 1]
            elif word == "SIZE":
                cell["area"] = float(words[index + 1]) * float(words[index + 3])
            elif word == "PIN":
                pin = words[index + 1]
                index += 2
                while not (words[index] == "END" and words[index + 1] == pin):
                    if words[index] == "DIRECTION":
                        cell["pins"][pin] = words[index + 1]
                    index += 1
            index += 1
        if cell["area"] is None:
            raise InventoryError("%s: macro %s has no SIZE" % (path, name))
        library[name] = cell
        index += 2


def master_of(library, master, where):
    if master not in library:
        raise InventoryError("%s: cell %s is in no LEF given" % (where, master))
    return library[master]


def is_output(library, master, pin):
    if pin not in library[master]["pins"]:
        raise InventoryError("cell %s has no pin %s in its LEF" % (master, pin))
    return library[master]["pins"][pin] == "OUTPUT"


# Netlists

def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def read_verilog(path, library):
    with open(path) as stream:
        text = stream.read()
    module = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise InventoryError("%s: no module found" % path)
    body = module.group(3)
    outputs = set()
    for high, low, names in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    outputs.add("%s[%d]" % (name.strip(), bit))
            else:
                outputs.add(name.strip())
    cells = {}
    nets = {}
    statement = re.compile(r"^  ([A-Za-z]\w*)\s+(\\\S+\s|[^\s(]+)\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in statement.findall(body):
        if master in ("wire", "input", "output", "assign"):
            continue
        name = plain(name)
        master_of(library, master, path)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^\s)]*)\s*\)", pins):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net[1:-1].split(",")]
                for offset, bit in enumerate(bits):
                    connections["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
            elif net.strip():
                connections[pin] = plain(net)
        cells[name] = master
        nets[name] = connections
    if not cells:
        raise InventoryError("%s: no cell instances found" % path)

    # Hold the parse to every line that opens an instance
    opened = len(re.findall(r"^\s*[A-Za-z]\w*\s+(?:\\\S+|[^\s(]+)\s*\(\s*$", body, re.M))
    if opened != len(cells):
        raise InventoryError("%s: %d instance(s) open, %d were read" % (path, opened, len(cells)))
    return cells, nets, outputs


def read_def(path, library):
    with open(path) as stream:
        text = stream.read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise InventoryError("%s: no COMPONENTS section" % path)
    cells = {}
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M):
        master_of(library, master, path)
        cells[plain(name)] = master
    stated = int(re.search(r"^COMPONENTS (\d+)", text, re.M).group(1))
    if stated != len(cells):
        raise InventoryError("%s: COMPONENTS states %d cells, %d were read" % (path, stated, len(cells)))
    connections = defaultdict(dict)
    outputs = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise InventoryError("%s: no NETS section" % path)
    for net, pins in re.findall(r"^\s*- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", section.group(1), re.M):
        net = plain(net)
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins):
            if owner == "PIN":
                outputs.add(net)
            else:
                connections[plain(owner)][plain(pin)] = net
    return cells, connections, outputs


# Groups

def unit_of(name, expand):
    parts = name.split(".")
    if len(parts) == 1:
        return "level glue"
    if parts[0] in expand:
        if len(parts) == 2:
            return "%s (own)" % parts[0]
        # Count clock gate wrappers with the logic around them
        if parts[1].endswith("_gate"):
            return "%s (own)" % parts[0]
        return "%s.%s" % (parts[0], re.sub(r"\[\d+\]", "[*]", parts[1]))
    return parts[0]


def scan_twin(master):
    match = re.match(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$", master)
    return "SDFHx%s_ASAP7_75t_%s" % match.groups() if match else None


def added_kind(name, master):
    for kind, pattern, masters in ADDED:
        if pattern.match(name):
            if not masters.match(master):
                raise InventoryError("cell %s is named as %s but is a %s" % (name, kind, master))
            return kind
    return None


def family_of(name):
    return re.sub(r"[\d_]+$", "", re.match(r"^[A-Za-z_]+", name).group(0)) or name


def growth(library, synthesized, layout, where):
    """Put every cell of the layout into one kind, against the synthesized cells."""
    kinds = defaultdict(lambda: [0, 0.0])
    families = defaultdict(lambda: [0, 0.0])
    apart = defaultdict(lambda: [0, 0.0])
    unknown = []
    for name, master in layout.items():
        area = library[master]["area"]
        if library[master]["class"] == "BLOCK":
            apart["macros"][0] += 1
            apart["macros"][1] += area
            continue
        if name in synthesized:
            before = synthesized[name]
            before_area = library[before]["area"]
            twin = scan_twin(before)
            if twin and master.startswith("SDF"):
                swap = library[twin]["area"] - before_area
                kinds["scan swap"][1] += swap
                kinds["resizing and threshold swap"][1] += area - before_area - swap
            elif SEQUENTIAL.match(before) and before.startswith("DFF"):
                raise InventoryError("%s: flop %s (%s) was not swapped to a scan flop" % (where, name, master))
            else:
                kinds["resizing and threshold swap"][1] += area - before_area
            continue
        kind = added_kind(name, master)
        if kind is None:
            unknown.append("%s (%s)" % (name, master))
            continue
        target = apart if kind == "fill and decap" else kinds
        target[kind][0] += 1
        target[kind][1] += area
        if kind == "repair buffers":
            families[family_of(name)][0] += 1
            families[family_of(name)][1] += area
    if unknown:
        raise InventoryError("%s: %d cell(s) fit no kind: %s%s" % (
            where, len(unknown), ", ".join(unknown[:10]), " ..." if len(unknown) > 10 else ""))
    for name, master in synthesized.items():
        if library[master]["class"] == "BLOCK":
            continue
        kinds["synthesized"][0] += 1
        kinds["synthesized"][1] += library[master]["area"]
        if name not in layout:
            kinds["removed by repair"][0] -= 1
            kinds["removed by repair"][1] -= library[master]["area"]

    # Hold the kinds to the layout's own totals
    counted = sum(count for count, area in kinds.values())
    placed = [master for master in layout.values() if library[master]["class"] != "BLOCK"]
    standard = sum(1 for master in placed if not re.match(r"^(FILLER|DECAP)", master))
    if counted != standard:
        raise InventoryError("%s: the kinds hold %d cells, the layout %d" % (where, counted, standard))
    area_sum = sum(area for count, area in kinds.values())
    area_layout = sum(library[master]["area"] for master in placed if not re.match(r"^(FILLER|DECAP)", master))
    if abs(area_sum - area_layout) > 0.01:
        raise InventoryError("%s: the kinds hold %.3f um2, the layout %.3f um2" % (where, area_sum, area_layout))
    return kinds, families, apart


# Cells that serve no function

def unused_cells(library, cells, connections, port_nets):
    """Cells that reach no output port or macro, flops with a tied data pin, and flops that share data and clock."""
    drivers = {}
    inputs = defaultdict(list)
    sinks = set(net for net in port_nets)
    for name, pins in connections.items():
        master = cells.get(name)
        if master is None:
            continue
        for pin, net in pins.items():
            if is_output(library, master, pin):
                drivers[net] = name
            else:
                inputs[name].append(net)
                if library[master]["class"] == "BLOCK":
                    sinks.add(net)

    # Walk back from the ports and macro inputs
    live = set()
    pending = [drivers[net] for net in sinks if net in drivers]
    while pending:
        name = pending.pop()
        if name in live:
            continue
        live.add(name)
        pending.extend(drivers[net] for net in inputs[name] if net in drivers)

    findings = []
    for name, master in sorted(cells.items()):
        cell = library[master]
        if name not in live and cell["class"] != "BLOCK" and "OUTPUT" in cell["pins"].values():
            findings.append(("reaches no port or macro", [name]))
    flops = defaultdict(list)
    for name, master in sorted(cells.items()):
        if not re.match(r"^(DFF|SDF)", master):
            continue
        pins = connections.get(name, {})
        data = pins.get("D")
        source = drivers.get(data)
        if data is None or (source and cells[source].startswith("TIE")):
            findings.append(("data pin tied", [name]))
        elif name in live:
            flops[(data, pins.get("CLK"))].append(name)
    for names in flops.values():
        if len(names) > 1:
            findings.append(("shares data and clock", names))
    return findings


def group_of(name, master):
    if re.match(r"^(DFF|SDF)", master):
        return re.sub(r"\$_.*$", "", re.sub(r"\[\d+\]", "[*]", name))
    return "%s, %s" % (unit_of(name, set()), re.sub(r"_ASAP7.*$", "", master))


def summarize(label, findings, cells):
    """Count the cells of each finding that could go, by register or unit."""
    rows = Counter()
    for finding, names in findings:
        spare = names[1:] if finding == "shares data and clock" else names
        for name in spare:
            rows[(label, finding, group_of(name, cells[name]))] += 1
        for name in names:
            print("cell_inventory: %s: %s: %s (%s)" % (label, finding, name, cells[name]))
    return [list(key) + [count(number)] for key, number in sorted(rows.items())]


# Reports

def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [".. table:: %s" % title, "", rule]
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def count(value):
    return "{:,}".format(value)


def area(value):
    return "{:,.1f}".format(value)


def signed(value, text):
    return ("+" if value > 0 else "") + text(value) if value else "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the level")
    parser.add_argument("--layout", action="append", default=[], metavar="STAGE=DEF",
                        help="a placed or routed DEF of the level, the last one is the reference")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--expand", action="append", default=[], help="unit to list by its own sub-units")
    parser.add_argument("--out", help="reStructuredText report")
    options = parser.parse_args()

    try:
        if not options.layout:
            raise InventoryError("no --layout given")
        library = {}
        for path in options.lef:
            read_lef(path, library)
        print("cell_inventory: read %d cell(s) from %d LEF file(s)" % (len(library), len(options.lef)))

        # Units of the synthesized netlist
        print("cell_inventory: reading %s" % options.netlist)
        synthesized, synth_pins, synth_ports = read_verilog(options.netlist, library)
        units = defaultdict(lambda: [0, 0, 0.0])
        macros = [name for name, master in synthesized.items() if library[master]["class"] == "BLOCK"]
        for name, master in synthesized.items():
            if name in macros:
                continue
            unit = units[unit_of(name, set(options.expand))]
            unit[0] += 1
            unit[1] += bool(re.match(r"^(DFF|SDF)", master))
            unit[2] += library[master]["area"]
        synth_cells = sum(unit[0] for unit in units.values())
        synth_area = sum(unit[2] for unit in units.values())
        print("cell_inventory: %s synthesized, %d cells, %.1f um2, %d macro(s)" % (
            options.level, synth_cells, synth_area, len(macros)))

        # Kinds of each layout
        stages = []
        for item in options.layout:
            stage, _, path = item.partition("=")
            if not path:
                raise InventoryError("--layout %s is not STAGE=DEF" % item)
            print("cell_inventory: reading %s" % path)
            layout, layout_pins, layout_ports = read_def(path, library)
            kinds, families, apart = growth(library, synthesized, layout, path)
            total = sum(number for number, size in kinds.values()) - kinds["taps"][0]
            print("cell_inventory: %s %s, %d cells, %d taps, %d fill and decap, growth %.3f in cells" % (
                options.level, stage, total, kinds["taps"][0], apart["fill and decap"][0], total / synth_cells))
            stages.append((stage, path, kinds, families, apart, layout, layout_pins, layout_ports))

        # Unused cells of the synthesized netlist and of the last layout
        print("cell_inventory: looking for cells that serve no function")
        findings = summarize("synthesis", unused_cells(library, synthesized, synth_pins, synth_ports), synthesized)
        last = stages[-1]
        findings += summarize(last[0], unused_cells(library, last[5], last[6], last[7]), last[5])
    except (InventoryError, OSError) as error:
        print("cell_inventory: FAIL %s" % error)
        return 1

    # Report
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    lines = ["Cell inventory of %s" % options.level, "", "Written by scripts/cell_inventory.py at commit %s from %s%s." % (
        commit or "unknown", options.netlist, "".join(" and %s" % stage[1] for stage in stages)), ""]
    rows = []
    for name in sorted(units, key=lambda unit: -units[unit][0]):
        unit = units[name]
        rows.append([name, count(unit[0]), count(unit[1]), area(unit[2]), "%.1f%%" % (100.0 * unit[0] / synth_cells)])
    rows.append(["total", count(synth_cells), count(sum(unit[1] for unit in units.values())), area(synth_area), "100%"])
    lines.append(table("Synthesized cells of %s by RTL unit" % options.level,
                       ["Unit", "Cells", "Flops", "Area (um2)", "Share"], rows))

    header = ["Kind"]
    for stage in stages:
        header += ["Cells, %s" % stage[0], "Area, %s" % stage[0]]
    rows = []
    for kind in KIND_ORDER:
        row = [kind]
        for stage in stages:
            number, size = stage[2][kind]
            row += [signed(number, count) if kind != "synthesized" else count(number),
                    signed(size, area) if kind != "synthesized" else area(size)]
        rows.append(row)
        if kind == "repair buffers":
            for family in sorted({family for stage in stages for family in stage[3]}):
                row = ["  of which %s" % family]
                for stage in stages:
                    number, size = stage[3][family]
                    row += [count(number), area(size)]
                rows.append(row)
    for label in ("total", "total without taps", "growth without taps"):
        row = [label]
        for stage in stages:
            number = sum(value[0] for value in stage[2].values())
            size = sum(value[1] for value in stage[2].values())
            if label != "total":
                number -= stage[2]["taps"][0]
                size -= stage[2]["taps"][1]
            if label.startswith("growth"):
                row += ["%.3f" % (number / synth_cells), "%.3f" % (size / synth_area)]
            else:
                row += [count(number), area(size)]
        rows.append(row)
    for kind in ("fill and decap", "macros"):
        row = ["%s (apart)" % kind]
        for stage in stages:
            row += [count(stage[4][kind][0]), area(stage[4][kind][1])]
        rows.append(row)
    lines.append("")
    lines.append(table("Cells of %s from synthesis to layout by kind" % options.level, header, rows))

    lines.append("")
    if findings:
        lines.append(table("Cells of %s that serve no function" % options.level,
                           ["Netlist", "Finding", "Register or unit, cell", "Cells"], findings))
    else:
        lines.append("No cell of %s drives nothing, has a tied data pin or shares data and clock with another flop." %
                     options.level)
    report = "\n".join(lines) + "\n"
    print(report)
    if options.out:
        with open(options.out, "w") as stream:
            stream.write(report)
        print("cell_inventory: wrote %s" % options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
