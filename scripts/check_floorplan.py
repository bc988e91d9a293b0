#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level."""

import argparse
import gzip
import os
import re
import subprocess
import sys

# Targets of the specification, by level
TARGETS = {
    "tone_partition": {
        "utilization": 0.52,
        "utilization_tolerance": 0.015,
        "signal_layers": ("M1", "M6"),
        "supply_top": "M6",
        "macros": {"fakeram_256x64": 8},
        "scan_chains": 8,
        "channel_um": 12.0,
        "slvt_share": 0.25,
    },
    "tone_mapper": {
        "signal_layers": ("M1", "M7"),
        "supply_top": "M9",
        "macros": {"tone_partition": 4, "fakeram7_256x32": 3, "fakeram7_64x28": 1},
        "scan_chains": 4,
        "keepout_um": 20.0,
        "lane_reach_um": 14.0,
        "max_channel_um": 12.0,
        "slvt_share": 0.25,
    },
}

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_settings(setup, level):
    """Evaluate the level's setup file in tclsh and return its variables."""
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    script = """
namespace eval flow { variable platform $::env(FLOW_HOME)/platforms/asap7 }
proc flow::setting {name {default ""}} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
set ::env(FLOW_LIB_DIR) @ROOT@/build/kit/lib
source {@SETUP@}
foreach name [info vars] {
  if {[array exists $name] || [string match tcl_* $name] || $name in {env argv argv0 argc auto_path errorInfo errorCode}} continue
  puts "$name\t[string map {"\n" " "} [set $name]]"
}
""".replace("@ROOT@", root).replace("@SETUP@", setup)
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env)
    if result.returncode != 0:
        raise SystemExit(f"check_floorplan: cannot read {setup}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.strip()
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            macro = None
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


class Design:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_layers = set()
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._blockages(self._section(text, "BLOCKAGES"))
        self._nets(self._section(text, "NETS"))
        for layer in re.findall(r"\+ (?:ROUTED|NEW|FIXED|SHIELD) (M\d|Pad)\b", self._section(text, "SPECIALNETS")):
            self.special_layers.add(layer)
        for layer in re.findall(r"\n\s*NEW (M\d|Pad)\b", self._section(text, "SPECIALNETS")):
            self.special_layers.add(layer)

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    def _components(self, body):
        pattern = re.compile(r"- (\S+) (\S+)(.*?);", re.S)
        for name, master, rest in pattern.findall(body):
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            if place:
                status, x, y, orient = place.groups()
                location = (int(x) / self.units, int(y) / self.units, DEF_ORIENT[orient])
            else:
                status, location = "UNPLACED", None
            self.components[name.replace("\\", "")] = {"master": master, "status": status, "at": location}

    def _pins(self, body):
        for chunk in body.split("\n    - ")[1:]:
            name = chunk.split()[0].replace("\\", "")
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", chunk)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", chunk)
            special = "+ SPECIAL" in chunk
            if layer and place:
                self.pins[name] = {
                    "layer": layer.group(1),
                    "at": (int(place.group(1)) / self.units, int(place.group(2)) / self.units),
                    "special": special,
                }

    def _blockages(self, body):
        for kind, rest in re.findall(r"- (PLACEMENT|LAYER \S+)(.*?);", body, re.S):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
            if rect:
                box = [int(value) / self.units for value in rect.groups()]
                self.blockages.append((kind, "SOFT" in rest, box))

    def _nets(self, body):
        for chunk in body.split("\n    - ")[1:]:
            # Keep the connections, ahead of the first property, so routed points are not read as pins
            head = re.split(r"\s\+ ", chunk.split(";")[0], maxsplit=1)[0]
            name = head.split()[0].replace("\\", "")
            connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            self.nets[name] = connections


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def core_box(design, margin):
    x1, y1, x2, y2 = design.die
    return (x1 + margin, y1 + margin, x2 - margin, y2 - margin)


def footprint(component, sizes):
    x, y, orient = component["at"]
    width, height = sizes[component["master"]]
    if orient in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(report, design, sizes, settings, targets, routed):
    target = targets.get("utilization")
    macro_masters = set(targets["macros"])
    core = core_box(design, float(settings["core_margin"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    skipped = ("FILLER", "DECAP")
    for component in design.components.values():
        master = component["master"]
        if master not in sizes:
            raise SystemExit(f"check_floorplan: no LEF size for {master}")
        width, height = sizes[master]
        if master in macro_masters:
            macros += width * height
        elif not master.startswith(skipped):
            cells += width * height
    plan = cells / (core_area - macros)
    signoff = (cells + macros) / core_area
    detail = (f"cells and taps {cells:.1f} um2, macros {macros:.1f} um2, core {core_area:.1f} um2, "
              f"plan definition {100 * plan:.1f}%, with macros {100 * signoff:.1f}%")
    if target is None:
        report.check("utilization", True, detail)
        return
    configured = float(settings["target_utilization"])
    report.check("utilization setting", abs(configured - target) < 1e-9,
                 f"flow sizes the outline for {100 * configured:.1f}%, target {100 * target:.1f}%")
    # Hold the routed layout to the target, and an earlier stage only to its ceiling, since the tree and hold
    # repair still add cells after placement
    tolerance = targets["utilization_tolerance"]
    if routed:
        passed = abs(plan - target) <= tolerance + 1e-9
        bound = f"target {100 * target:.1f}% within {100 * tolerance:.1f} points"
    else:
        passed = plan <= target + tolerance + 1e-9
        bound = f"before routing at most {100 * (target + tolerance):.1f}%"
    report.check("utilization", passed, f"{detail}, {bound}")


def check_threshold(report, design, targets):
    macro_masters = set(targets["macros"])
    skipped = ("FILLER", "DECAP", "TAPCELL")
    cells = [component["master"] for component in design.components.values()
             if component["master"] not in macro_masters and not component["master"].startswith(skipped)]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    limit = targets["slvt_share"]
    report.check("SLVT share", bool(cells) and share <= limit,
                 f"{slvt} of {len(cells)} cells SLVT ({100 * share:.1f}%), at most {100 * limit:.0f}%")


def check_layers(report, design, settings, targets):
    low, high = targets["signal_layers"]
    configured = settings["signal_layers"]
    report.check("signal layers setting", configured == f"{low}-{high}", f"flow uses {configured}, target {low}-{high}")
    signal_pins = {name: pin for name, pin in design.pins.items() if not pin["special"]}
    high_pins = [name for name, pin in signal_pins.items() if layer_index(pin["layer"]) > layer_index(high)]
    report.check("pin layers", not high_pins, f"{len(signal_pins)} signal pins, {len(high_pins)} above {high}")
    top_supply = max(design.special_layers, key=layer_index) if design.special_layers else "none"
    report.check("supply layers", top_supply == targets["supply_top"],
                 f"power grid tops out on {top_supply}, target {targets['supply_top']}")


def check_scan(report, design, targets, settings):
    loads = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                loads.setdefault(net, []).append((inst, pin))
    scan_flops = {name for name, component in design.components.items() if component["master"].startswith("SDF")}
    asynchronous = set(settings["asynchronous_ports"].split())
    domains = {}
    words = settings["scan_domains"].replace("{", " { ").replace("}", " } ").split()
    clock = None
    for word in words:
        if word.isdigit():
            domains[int(word)] = clock
        elif word not in "{}":
            clock = word
    chains = sorted(domains)
    seen = set()
    complete = 0
    lengths = []
    mixed = []
    bad_ends = []
    for chain in chains:
        members = []
        net = next((net for net, connections in design.nets.items()
                    if ("PIN", f"scan_in[{chain}]") in connections), None)
        length = 0
        ended = False
        while net is not None and length <= len(scan_flops):
            flops, gates = reach(design, loads, net)
            if flops:
                members.append(flops[0])
                seen.add(flops[0])
                length += 1
                net = pin_net(design, flops[0], "QN")
                continue
            for gate in gates:
                out_flops, _ = reach(design, loads, pin_net(design, gate, "Y"), ports=True)
                if f"scan_out[{chain}]" in out_flops:
                    ended = True
                    others = [source_of(design, pin_net(design, gate, pin)) for pin in ("A", "B")]
                    if ("PIN", "scan_en") not in others:
                        bad_ends.append(f"{chain}: scan_out not gated by scan_en")
            break
        if members:
            kind, source = source_of(design, pin_net(design, members[-1], "D"))
            first_stage = (kind == "PIN" and source in asynchronous) or (
                kind == "inst" and source in scan_flops and clock_root(design, source) != domains[chain])
            if first_stage:
                bad_ends.append(f"{chain}: ends on a synchronizer's first stage")
        if ended and length > 0:
            complete += 1
        roots = {clock_root(design, flop) for flop in members}
        if roots != {domains[chain]}:
            mixed.append(f"{chain}: {' '.join(sorted(str(root) for root in roots))}")
        lengths.append(length)
    expected = targets["scan_chains"]
    report.check("scan chains", complete == expected and len(chains) == expected,
                 f"{complete} complete of {expected}, lengths {lengths}")
    report.check("scan chain ends", not bad_ends,
                 "every tail is gated by scan_en and samples its own domain" if not bad_ends else "; ".join(bad_ends))
    report.check("scan domains", not mixed,
                 "every chain in its own clock domain" if not mixed else "chains with other clocks: " + "; ".join(mixed))
    loose = scan_flops - seen
    report.check("scan coverage", not loose, f"{len(seen)} of {len(scan_flops)} scan flops on a chain")


_PIN_NETS = {}


def clock_root(design, flop):
    """Clock port of a register, through buffers, inverters and clock gates."""
    net = pin_net(design, flop, "CLK")
    for _ in range(64):
        if net is None:
            return None
        connections = design.nets.get(net, [])
        ports = [pin for inst, pin in connections if inst == "PIN"]
        if ports:
            return ports[0]
        drivers = [(inst, pin) for inst, pin in connections if inst != "PIN" and pin in ("Y", "GCLK")]
        if not drivers:
            return None
        inst, pin = drivers[0]
        net = pin_net(design, inst, "CLK" if pin == "GCLK" else "A")
    return None


def source_of(design, net):
    """Port or instance that drives a net, looking back through buffers and inverters."""
    visited = set()
    while net not in visited:
        if net is None:
            return (None, None)
        visited.add(net)
        connections = design.nets.get(net, [])
        ports = [pin for inst, pin in connections if inst == "PIN"]
        if ports:
            return ("PIN", ports[0])
        drivers = [inst for inst, pin in connections if inst != "PIN" and pin in ("Y", "QN", "Q")]
        if not drivers:
            return (None, None)
        master = design.components[drivers[0]]["master"]
        if not master.startswith(("BUF", "INV", "HB")):
            return ("inst", drivers[0])
        net = pin_net(design, drivers[0], "A")
    return (None, None)


def reach(design, loads, net, ports=False):
    """Scan inputs and AND gates (or ports) that a net reaches through buffers and inverters."""
    found, gates, queue, visited = [], [], [net], set()
    while queue:
        current = queue.pop()
        if current is None or current in visited:
            continue
        visited.add(current)
        if ports:
            found += [pin for inst, pin in design.nets.get(current, []) if inst == "PIN"]
        for inst, pin in loads.get(current, []):
            master = design.components[inst]["master"]
            if pin == "SI" and not ports:
                found.append(inst)
            elif pin == "A" and master.startswith(("BUF", "INV", "HB")):
                queue.append(pin_net(design, inst, "Y"))
            elif master.startswith("AND"):
                gates.append(inst)
    return found, gates


def pin_net(design, inst, pin):
    if not _PIN_NETS:
        for net, connections in design.nets.items():
            for connection in connections:
                _PIN_NETS[connection] = net
    return _PIN_NETS.get((inst, pin))


def check_partition(report, design, sizes, settings, targets):
    margin = float(settings["core_margin"])
    core = core_box(design, margin)
    macros = sorted((c for c in design.components.values() if c["master"] == "fakeram_256x64"),
                    key=lambda c: (c["at"][1], c["at"][0]))
    report.check("macro count", len(macros) == targets["macros"]["fakeram_256x64"], f"{len(macros)} bank macros")
    rows = [macros[:4], macros[4:]]
    channel = targets["channel_um"]
    for label, row in zip(("south", "north"), rows):
        orients = [c["at"][2] for c in row]
        boxes = [footprint(c, sizes) for c in row]
        gaps = [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)]
        good_gaps = len(gaps) == 3 and abs(gaps[0] - channel) < 0.1 and gaps[1] < 0.1 and abs(gaps[2] - channel) < 0.1
        report.check(f"{label} bank row", orients == ["MY", "R0", "MY", "R0"] and good_gaps,
                     f"orientations {' '.join(orients)}, gaps {' '.join(f'{gap:.2f}' for gap in gaps)} um")
        edge = core[1] if label == "south" else core[3]
        touching = all(abs((box[1] if label == "south" else box[3]) - edge) < 0.1 for box in boxes)
        report.check(f"{label} bank edge", touching, f"row stands on the {label} core edge")
        report.check(f"{label} bank status", all(c["status"] in ("FIXED", "FIRM") for c in row), "macros fixed")
    band = (footprint(rows[0][0], sizes)[3], footprint(rows[1][0], sizes)[1])
    signal_pins = {name: pin for name, pin in design.pins.items() if not pin["special"]}
    west = [name for name, pin in signal_pins.items() if abs(pin["at"][0] - design.die[0]) < 0.5]
    inside = [name for name in west if band[0] < signal_pins[name]["at"][1] < band[1]]
    report.check("pin side", len(inside) == len(signal_pins),
                 f"{len(inside)} of {len(signal_pins)} ports on the west edge between {band[0]:.2f} and {band[1]:.2f} um")


def check_top(report, design, sizes, settings, targets):
    x1, y1, x2, y2 = design.die
    centre = (x1 + x2) / 2
    side = targets["keepout_um"]
    keepout = (centre - side / 2, y1, centre + side / 2, y1 + side)
    placement = [box for kind, soft, box in design.blockages if kind == "PLACEMENT" and not soft]
    routing = {kind.split()[1] for kind, soft, box in design.blockages
               if kind.startswith("LAYER") and all(abs(a - b) < 0.05 for a, b in zip(box, keepout))}
    has_placement = any(all(abs(a - b) < 0.05 for a, b in zip(box, keepout)) for box in placement)
    wanted = {f"M{index}" for index in range(1, 8)}
    report.check("keep-out", has_placement and wanted <= routing,
                 f"{side:.0f} x {side:.0f} um at the south centre, placement {'blocked' if has_placement else 'open'}, "
                 f"routing blocked on {' '.join(sorted(routing)) or 'no layer'}")
    intruders = [name for name, c in design.components.items()
                 if c["at"] and c["master"] in sizes and overlaps(footprint(c, sizes), keepout)]
    report.check("keep-out clear", not intruders, f"{len(intruders)} instance(s) inside the keep-out")

    partitions = [c for c in design.components.values() if c["master"] == "tone_partition"]
    report.check("partition count", len(partitions) == 4, f"{len(partitions)} partitions")
    wrong = [c["at"][2] for c in partitions if (c["at"][0] < centre) != (c["at"][2] == "MY")]
    report.check("partition orientation", not wrong and len(partitions) == 4, "west pair MY, east pair R0")
    boxes = sorted(footprint(c, sizes) for c in partitions)
    if len(boxes) == 4:
        west = sorted(boxes[:2], key=lambda box: box[1])
        east = sorted(boxes[2:], key=lambda box: box[1])
        vertical = [pair[1][1] - pair[0][3] for pair in (west, east)]
        spine = [east[i][0] - west[i][2] for i in range(2)]
        report.check("partition channels", all(gap <= targets["max_channel_um"] for gap in vertical),
                     f"north to south {' '.join(f'{gap:.2f}' for gap in vertical)} um, spine {' '.join(f'{gap:.2f}' for gap in spine)} um")
    for master, count in targets["macros"].items():
        if master == "tone_partition":
            continue
        found = [c for c in design.components.values() if c["master"] == master]
        fixed = all(c["status"] in ("FIXED", "FIRM") and c["at"][2] in ("R0", "MY") for c in found)
        report.check(f"{master} macros", len(found) == count and fixed, f"{len(found)} placed, fixed, R0 or MY")

    signal_pins = {name: pin for name, pin in design.pins.items() if not pin["special"]}
    north = [n for n in signal_pins if n.startswith(("coded_", "ahb_"))]
    north_bad = [n for n in north if abs(signal_pins[n]["at"][1] - y2) > 0.5]
    report.check("north ports", north and not north_bad, f"{len(north) - len(north_bad)} of {len(north)} coded_ and ahb_ ports on the north edge")
    reach = targets["lane_reach_um"]
    lane_bad = []
    lanes = 0
    widths = {"precoder_i": 12, "precoder_q": 12, "precoder_tone": 12, "precoder_stream": 3, "precoder_lane_valid": 1}
    for name, pin in signal_pins.items():
        if not name.startswith("precoder_"):
            continue
        x, y = pin["at"]
        south = abs(y - y1) < 0.5
        near = keepout[0] - reach - 0.5 <= x <= keepout[2] + reach + 0.5
        match = re.match(r"(precoder_\w+)\[(\d+)\]", name)
        if match and match.group(1) in widths:
            lanes += 1
            lane = int(match.group(2)) // widths[match.group(1)]
            side_ok = (x < keepout[0]) if lane % 4 in (0, 1) else (x > keepout[2])
        else:
            side_ok = True
        if not (south and near and side_ok):
            lane_bad.append(name)
    report.check("precoder ports", not lane_bad,
                 f"{lanes} lane pins on the south edge within {reach:.0f} um of the keep-out, lanes 0 1 4 5 west and 2 3 6 7 east, {len(lane_bad)} misplaced")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--setup", help="flow settings of the level (default flow/LEVEL/setup.tcl)")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as the partition's abstract")
    parser.add_argument("--routed", action="store_true", help="the layout is routed, so utilization must meet its target")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    setup = args.setup or os.path.join(root, "flow", args.level, "setup.tcl")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    targets = TARGETS[args.level]
    print(f"check_floorplan: {args.level} from {args.def_path}")

    settings = read_settings(setup, args.level)
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
    lefs += [os.path.join(platform, f"{name}.lef") for name in targets["macros"] if name != "tone_partition"]
    lefs += args.lef
    sizes = lef_sizes(lefs)
    design = Design(args.def_path)
    report = Report()

    check_utilization(report, design, sizes, settings, targets, args.routed)
    check_layers(report, design, settings, targets)
    check_threshold(report, design, targets)
    if args.level == "tone_partition":
        check_partition(report, design, sizes, settings, targets)
    else:
        check_top(report, design, sizes, settings, targets)
    check_scan(report, design, targets, settings)

    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
