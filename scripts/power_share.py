#!/usr/bin/env python3
"""Power by kind of cell."""

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

from cell_inventory import InventoryError, plain, read_def, table
from macro_energy import LibertyError, read_clock_energy

REPAIR_PREFIXES = ("rebuffer", "load_slew", "max_length", "max_cap", "split", "wire", "fanout",
                   "hold", "input", "output", "remap")
REPAIR = re.compile(r"^(%s)\d+$" % "|".join(REPAIR_PREFIXES))

# Rows of the clock tree after the clock gates, by the names that the tree builder and the clock scripts give
CLOCK_ROWS = (
    ("leaf buffers", re.compile(r"^clkbuf_leaf_")),
    ("tree buffers", re.compile(r"^clkbuf_")),
    ("bank clock buffers", re.compile(r"^bank_(clock|feed)_")),
    ("SRAM clock buffers", re.compile(r"^sram_(clock|feed)_")),
    ("other cells on clock nets", re.compile(r"")),
)

REGISTER_ROWS = (
    ("scan flip-flops", re.compile(r"^SDF")),
    ("flip-flops", re.compile(r"^DFF")),
    ("latches", re.compile(r"^(DHL|DLL)")),
    ("other registers", re.compile(r"")),
)

KINDS = ("repair buffers", "clock tree", "registers", "macros", "other logic", "taps, fill and decap")

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# Half of the last digit that the table prints
TOLERANCE_MW = 0.0005


class ShareError(Exception):
    pass


def say(message):
    print("power_share: %s" % message, flush=True)


# Library

def read_lef(path, library):
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    text = re.sub(r"^\s*PROPERTYDEFINITIONS\b.*?^\s*END PROPERTYDEFINITIONS", "", text, flags=re.S | re.M)
    stated = len(re.findall(r"^\s*MACRO\s", text, re.M))
    found = 0
    for macro in re.finditer(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
        body = macro.group(2)
        kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
        cell = {"class": kind.group(1).split() if kind else [], "pins": {}, "clocks": set()}
        for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
            direction = re.search(r"\bDIRECTION (\w+)", pin.group(2))
            cell["pins"][pin.group(1)] = direction.group(1) if direction else "INPUT"
            if re.search(r"\bUSE CLOCK\b", pin.group(2)):
                cell["clocks"].add(pin.group(1))
        library[macro.group(1)] = cell
        found += 1
    if found != stated:
        raise ShareError("%s: %d MACRO statements, %d read" % (path, stated, found))
    return found


def direction_of(library, master, pin):
    pins = library[master]["pins"]
    if pin in pins:
        return pins[pin]
    bus = re.sub(r"\[\d+\]$", "", pin)
    if bus in pins:
        return pins[bus]
    raise ShareError("cell %s has no pin %s in the LEF files given" % (master, pin))


# Clock tree
#
# A clock sink is a pin that the LEF marks USE CLOCK (flip-flops, latches, clock gates) or, since the macros' LEF
# files mark none, a macro pin named with --macro-clock-pin. Every net on such a pin is a clock net. The walk goes
# back from each clock net to the cell that drives it, which is then a clock tree cell, and on to that cell's
# inputs: through a clock gate only its clock pin, so that the enable logic stays out, and through any other cell
# every input. It ends at ports. A cell with a clock pin that drives a clock net is a clock gate, and one that
# drives none is a register.

def trace_clocks(cells, connections, ports, library, macro_clock_pins):
    driver = {}
    sinks = set()
    sink_pins = 0
    for cell, pins in connections.items():
        master = cells[cell]
        block = library[master]["class"][:1] == ["BLOCK"]
        for pin, net in pins.items():
            if direction_of(library, master, pin) == "OUTPUT":
                if net in driver:
                    raise ShareError("net %s has two drivers, %s and %s" % (net, driver[net][0], cell))
                driver[net] = (cell, pin)
            elif pin in library[master]["clocks"] or (block and pin in macro_clock_pins):
                sinks.add(net)
                sink_pins += 1
    if not sinks:
        raise ShareError("no register, clock gate or macro clock pin is connected")

    clock_nets = set()
    tree = set()
    roots = set()
    logic = set()
    pending = list(sinks)
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        if net not in driver:
            if net not in ports:
                raise ShareError("clock net %s has no driver and no port" % net)
            roots.add(net)
            continue
        cell = driver[net][0]
        master = cells[cell]
        if library[master]["class"][:1] == ["BLOCK"]:
            raise ShareError("clock net %s is driven by macro %s" % (net, cell))
        tree.add(cell)
        inputs = [pin for pin in connections[cell] if direction_of(library, master, pin) != "OUTPUT"]
        if library[master]["clocks"]:
            inputs = [pin for pin in inputs if pin in library[master]["clocks"]]
        elif len(inputs) > 1:
            logic.add(cell)
        pending.extend(connections[cell][pin] for pin in inputs)
    return clock_nets, tree, roots, logic, sink_pins


def marked_clock_nets(path):
    """Nets that the DEF itself marks USE CLOCK, to compare with the walk."""
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        return set()
    return {plain(name) for name in re.findall(r"^\s*- (\S+)[^;]*?\+ USE CLOCK", section.group(1), re.S | re.M)}


# Power file and configuration

def read_power(path, components=None):
    powers = {}
    with open(path, newline="") as stream:
        text = stream.read()
    if not text.endswith("\n"):
        raise ShareError("%s ends inside a line, so it was cut short" % path)
    lines = text.split("\n")[:-1]
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        raise ShareError("%s: the header is not %s" % (path, " ".join(COLUMNS)))
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ShareError("%s line %d: %d fields, not %d" % (path, number, len(fields), len(COLUMNS)))
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise ShareError("%s line %d: a power is not a number: %s" % (path, number, line))
        # Liberty's internal power tables may hold negative entries, so only the other parts and the total must not be
        if min(switching, leakage, total) < 0:
            raise ShareError("%s line %d: a power is negative" % (path, number))
        if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
            raise ShareError("%s line %d: the total is not the sum of its parts" % (path, number))
        name = plain(fields[0])
        if name in powers:
            raise ShareError("%s line %d: instance %s is listed twice" % (path, number, name))
        powers[name] = (fields[1], total * 1000.0)
        if components is not None:
            components[name] = {"internal": internal * 1000.0, "switching": switching * 1000.0, "leakage": leakage * 1000.0}
    if not powers:
        raise ShareError("%s lists no instance" % path)
    return powers


def read_configuration(path, seen=()):
    """Power added to each macro instance: power.macro_mw, else a hardened block's own report."""
    if path in seen:
        raise ShareError("%s includes itself" % path)
    with open(path, "rb") as stream:
        settings = tomllib.load(stream)
    added = {}
    reports = {}
    included = settings.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        more, more_reports = read_configuration(other, seen + (path,))
        added.update(more)
        reports.update(more_reports)
    added.update(settings.get("power", {}).get("macro_mw", {}))
    for macro in settings.get("macro", []):
        if "report" in macro:
            reports[macro["name"]] = macro["report"]
    return added, reports


def report_power(path):
    with open(path) as stream:
        report = json.load(stream)
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)):
        raise ShareError("%s has no power_mw figure" % path)
    return float(value)


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggles per second and duty of each pin and port, as the power run annotated them."""
    rates = {}
    ended = 0
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            line = line.rstrip("\n")
            if not line.startswith("set \"::so::activity("):
                ended = ended or number
                continue
            found = ACTIVITY.match(line)
            if not found:
                raise ShareError("%s line %d: cannot read %r" % (path, number, line[:120]))
            if ended:
                raise ShareError("%s line %d: an activity follows the code that applies them (line %d)" % (
                    path, number, ended))
            try:
                rates[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                raise ShareError("%s line %d: the toggle rate or duty is not a number" % (path, number))
    if not rates:
        raise ShareError("%s holds no activity" % path)
    return rates


def clock_pin_power(powers, components, energy, rates, clock_pins):
    """Power of each macro's clock pin: the Liberty's energy per edge times the edges of the run's activity."""
    found = {}
    for name, (master, value) in powers.items():
        if master not in energy:
            continue
        plain_name = name.replace("/", ".")
        keys = ["%s.%s" % (plain_name, pin) for pin in sorted(clock_pins) if "%s.%s" % (plain_name, pin) in rates]
        if len(keys) != 1:
            raise ShareError("the activity has %d clock pin(s) of macro %s (%s)" % (len(keys), name, master))
        edge_pj = (energy[master]["rise_pj"] + energy[master]["fall_pj"]) / 2.0
        value_mw = edge_pj * rates[keys[0]][0] * 1e-9
        if value_mw > components[name]["internal"] * (1.0 + 1e-6) + 1e-9:
            raise ShareError("the clock pin of %s would draw %.4f mW, more than the %.4f mW of internal power "
                             "that the run gives the macro" % (name, value_mw, components[name]["internal"]))
        found[name] = (value_mw, rates[keys[0]][0] / 2.0)
    return found


# Kinds

def row_of(rows, text):
    return next(label for label, pattern in rows if pattern.match(text))


def kind_of(name, master, cell, tree):
    if cell["class"][:1] == ["BLOCK"]:
        return "macros", "%s, Liberty" % master
    if name in tree:
        return "clock tree", "clock gates" if cell["clocks"] else row_of(CLOCK_ROWS, name)
    if cell["clocks"]:
        return "registers", row_of(REGISTER_ROWS, master)
    if cell["class"][:2] == ["CORE", "WELLTAP"]:
        return "taps, fill and decap", "taps"
    if cell["class"][:2] == ["CORE", "SPACER"]:
        return "taps, fill and decap", "decap" if master.startswith("DECAP") else "fill"
    found = REPAIR.match(name)
    if found:
        return "repair buffers", found.group(1)
    if name.startswith("scan_out_gate_"):
        return "other logic", "scan stitching"
    if cell["class"][:2] in (["CORE", "TIELOW"], ["CORE", "TIEHIGH"]):
        return "other logic", "tie cells"
    return "other logic", "synthesized cells"


def fixed_rows(kind):
    if kind == "repair buffers":
        return list(REPAIR_PREFIXES)
    if kind == "clock tree":
        return ["clock gates"] + [label for label, pattern in CLOCK_ROWS]
    if kind == "registers":
        return [label for label, pattern in REGISTER_ROWS]
    if kind == "other logic":
        return ["synthesized cells", "scan stitching", "tie cells"]
    if kind == "taps, fill and decap":
        return ["taps", "fill", "decap"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="output folder of the level's sign-off run")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF that the run signed off")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--macro-clock-pin", action="append", default=[], metavar="PIN",
                        help="clock pin of the macros (default clk)")
    parser.add_argument("--macro-liberty", action="append", default=[], metavar="LIB",
                        help="Liberty of the SRAM macros, to give their clock pin power apart as an estimate")
    parser.add_argument("--activity", help="activity of the power run (default RUN/activity/activity.tcl)")
    parser.add_argument("--period-ns", type=float, help="clock period, to give the macros' clocked share of cycles")
    parser.add_argument("--out", help="text file for the table and the summary line")
    options = parser.parse_args()
    macro_clock_pins = set(options.macro_clock_pin or ["clk"])

    try:
        if options.out and os.path.exists(options.out):
            os.remove(options.out)

        # Read the library and the layout
        library = {}
        for path in options.lef:
            read_lef(path, library)
        say("read %d cell(s) from %d LEF file(s)" % (len(library), len(options.lef)))
        say("reading %s" % options.layout)
        cells, connections, ports = read_def(options.layout, library)
        say("%s has %d instances" % (options.level, len(cells)))

        # Find the clock tree
        clock_nets, tree, roots, logic, sinks = trace_clocks(cells, connections, ports, library, macro_clock_pins)
        say("%d clock pins, %d clock nets from %s, %d clock tree cells" % (
            sinks, len(clock_nets), ", ".join(sorted(roots)) or "no port", len(tree)))
        if logic:
            say("note: every input of %d logic cell(s) on clock nets was followed: %s" % (
                len(logic), ", ".join("%s (%s)" % (name, cells[name]) for name in sorted(logic)[:10])))
        marked = marked_clock_nets(options.layout)
        say("the DEF marks %d nets USE CLOCK, %d of them found by the walk, and the walk found %d unmarked" % (
            len(marked), len(marked & clock_nets), len(clock_nets - marked)))

        # Read the power of each instance
        power_path = os.path.join(options.run, "power", "instances.tsv")
        say("reading %s" % power_path)
        components = {}
        powers = read_power(power_path, components)
        report_path = os.path.join(options.run, "report.json")
        reported = report_power(report_path)
        say("%d instances, %.3f mW in the power file, %.3f mW in %s" % (
            len(powers), sum(value for master, value in powers.values()), reported, report_path))

        # Hold the power file to the layout
        missing = [name for name in powers if name not in cells]
        if missing:
            raise ShareError("%d instance(s) of the power file are not in the DEF: %s" % (
                len(missing), ", ".join(sorted(missing)[:10])))
        changed = [name for name, (master, value) in powers.items() if cells[name] != master]
        if changed:
            raise ShareError("%d instance(s) have another cell in the DEF, first %s (%s, DEF %s)" % (
                len(changed), changed[0], powers[changed[0]][0], cells[changed[0]]))
        unlisted = [name for name in cells if name not in powers]
        physical = [name for name in unlisted
                    if library[cells[name]]["class"][:2] in (["CORE", "WELLTAP"], ["CORE", "SPACER"])]
        if len(unlisted) > len(physical):
            absent = sorted(set(unlisted) - set(physical))
            raise ShareError("%d instance(s) of the DEF have no line in the power file: %s" % (
                len(absent), ", ".join(absent[:10])))
        if physical:
            say("note: %d tap, fill or decap instance(s) have no line in the power file" % len(physical))

        # Estimate each SRAM macro's clock pin power from its Liberty and the run's activity
        # The run gives a macro's internal power whole, so the clock pin's part of it is computed here.
        energy = {}
        clock_pins = {}
        for path in options.macro_liberty:
            found = read_clock_energy(path)
            energy.update(found)
            say("read the clock pin energy of %s from %s" % (", ".join(sorted(found)), path))
        if energy:
            activity_path = options.activity or os.path.join(options.run, "activity", "activity.tcl")
            say("reading %s" % activity_path)
            clock_pins = clock_pin_power(powers, components, energy, read_activity(activity_path), macro_clock_pins)

        # Sort every instance into one kind
        rows = defaultdict(lambda: [0, 0.0])
        kinds = defaultdict(lambda: [0, 0.0])
        repair_on_clock = 0
        for name, (master, value) in powers.items():
            kind, row = kind_of(name, master, library[master], tree)
            if name in clock_pins:
                pin_mw = clock_pins[name][0]
                rows[("macros", "%s, Liberty clock pin (estimate)" % master)][0] += 1
                rows[("macros", "%s, Liberty clock pin (estimate)" % master)][1] += pin_mw
                leakage_mw = components[name]["leakage"]
                rows[("macros", "%s, Liberty other pins and outputs" % master)][1] += value - pin_mw - leakage_mw
                rows[("macros", "%s, Liberty leakage" % master)][1] += leakage_mw
                kinds[kind][0] += 1
                kinds[kind][1] += value
                continue
            repair_on_clock += kind == "clock tree" and bool(REPAIR.match(name))
            rows[(kind, row)][0] += 1
            rows[(kind, row)][1] += value
            kinds[kind][0] += 1
            kinds[kind][1] += value
        if repair_on_clock:
            say("note: %d cell(s) named as repair buffers drive clock nets and count as clock tree" % repair_on_clock)

        # Add what the configuration gives each macro on top of its Liberty power
        added, reports = read_configuration(options.config)
        if energy:
            unsplit = sorted({master for name, (master, value) in powers.items()
                              if library[master]["class"][:1] == ["BLOCK"] and master not in energy
                              and master not in reports})
            if unsplit:
                raise ShareError("no Liberty given for %s, so its clock pin cannot be given apart" % (
                    ", ".join(unsplit)))
        macros = defaultdict(int)
        for name, (master, value) in powers.items():
            if library[master]["class"][:1] == ["BLOCK"]:
                macros[master] += 1
        additions = []
        blocks = []
        block_names = {master for master in macros if master in reports and master not in added}
        for master, count in sorted(macros.items()):
            if master in added:
                additions.append((master, count, float(added[master]), "power.macro_mw"))
            elif master in reports:
                blocks.append((master, count, reports[master]))
            else:
                say("note: %s has only its Liberty power" % master)

        # A top's run counts each hardened block by its own run's power_mw once that run has passed, and by its
        # Liberty alone beside a partial run, so the block's power is added only where the report's total holds it.
        file_total = sum(value for master, value in powers.values())
        base = file_total + sum(count * each for master, count, each, source in additions)
        if blocks and abs(base - reported) > TOLERANCE_MW:
            additions += [(master, count, report_power(path), "own run") for master, count, path in blocks]
        elif blocks:
            say("note: the report counts %s by Liberty alone, without the power of its own run" % (
                ", ".join(master for master, count, path in blocks)))
        added_total = 0.0
        for master, count, each, source in additions:
            label = "%s, %s (%.3f mW each)" % (master, source, each)
            rows[("macros", label)] = [0, each * count]
            kinds["macros"][1] += each * count
            added_total += each * count
            say("added %.3f mW to each of %d %s from %s" % (each, count, master, source))

        # Hold the sums to the file and the report
        kind_total = sum(value for count, value in kinds.values())
        row_total = sum(value for count, value in rows.values())
        if abs(row_total - kind_total) > 1e-9 or abs(kind_total - file_total - added_total) > 1e-9:
            raise ShareError("the rows hold %.6f mW, the kinds %.6f mW, the file and additions %.6f mW" % (
                row_total, kind_total, file_total + added_total))
        if sum(count for count, value in kinds.values()) != len(powers):
            raise ShareError("the kinds hold %d instances, the power file %d" % (
                sum(count for count, value in kinds.values()), len(powers)))
        if kind_total <= 0:
            raise ShareError("the power file and the additions give no power")
        if abs(kind_total - reported) > TOLERANCE_MW:
            raise ShareError("the table adds up to %.4f mW and the report gives power_mw %.4f mW" % (
                kind_total, reported))
    except (ShareError, InventoryError, LibertyError, OSError, ValueError) as error:
        say("FAIL %s" % error)
        return 1

    # Table
    lines = []
    for kind in KINDS:
        count, value = kinds[kind]
        lines.append([kind, "{:,}".format(count), "%.3f" % value, "%.2f%%" % (100.0 * value / kind_total)])
        labels = fixed_rows(kind)
        labels += sorted(row for (owner, row) in rows if owner == kind and row not in labels)
        for label in labels:
            count, value = rows[(kind, label)]
            lines.append(["   %s" % label, "{:,}".format(count) if count else "", "%.3f" % value,
                          "%.2f%%" % (100.0 * value / kind_total)])
    lines.append(["total", "{:,}".format(len(powers)), "%.3f" % kind_total, "100%"])
    text = table("Power of %s by kind of cell" % options.level, ["Kind", "Cells", "Power (mW)", "Share"], lines)

    # Summary, also against the standard cells alone
    cell_power = kind_total - kinds["macros"][1]
    parts = []
    for kind in ("repair buffers", "clock tree"):
        value = kinds[kind][1]
        parts.append("%s %.3f mW (%.2f%%, %.2f%% of standard cells)" % (
            kind, value, 100.0 * value / kind_total, 100.0 * value / cell_power if cell_power else 0.0))
    if clock_pins:
        pin_total = sum(value for value, cycles in clock_pins.values())
        text_share = ""
        if options.period_ns:
            share = sum(cycles for value, cycles in clock_pins.values()) * options.period_ns * 1e-9 / len(clock_pins)
            text_share = ", clocked on %.1f%% of cycles" % (100.0 * share)
        parts.append("SRAM clock pins %.3f mW (estimate, %d macros%s)" % (pin_total, len(clock_pins), text_share))
    hardened = [label for (kind, label) in rows if kind == "macros" and label.split(",")[0] in block_names]
    if hardened:
        own = kind_total - sum(rows[("macros", label)][1] for label in hardened)
        parts.insert(0, "%.3f mW without the hardened blocks" % own)
    summary = "POWER SHARE %s: %.3f mW in all, %.3f mW in standard cells; %s" % (
        options.level, kind_total, cell_power, "; ".join(parts))
    print()
    print(text)
    print(summary)
    if options.out:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
            with open(options.out, "w") as stream:
                stream.write(text + "\n" + summary + "\n")
        except OSError as error:
            say("FAIL %s" % error)
            return 1
        say("wrote %s" % options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
