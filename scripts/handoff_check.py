#!/usr/bin/env python3
# Hand-off read-back checks

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION_SCRIPT = os.path.join(ROOT, "scripts", "handoff_check.tcl")
CORNERS = ("SS_eol", "FF_eol")

# Worst slack of a port through the views against the routed layout, in ps.
# A view holds each arc as a table over input slew and output load, met here between its index points (the port
# driver's slew, the 5 fF load), and keeps one arc for both edges where the layout times each. Both levels showed up to
# 1.38 ps from that. An input whose first cell stands tens of um from its pin gives the view its whole wire as a lumped
# pin load, which the port driver sees as slower than the layout's wire (2.54 ps at 10 fF). A view of the wrong corner
# or mode, or a lost arc, moves a port by tens of ps or leaves it untimed.
BOUNDARY_TOLERANCE = 2.0

# Worst slack read back through the hand-off constraints, in ps: the constraints are written with three decimals.
SDC_TOLERANCE = 0.01


class CheckError(Exception):
    pass


def say(message):
    print(f"handoff_check: {message}", flush=True)


def read_lines(path):
    if not os.path.isfile(path):
        raise CheckError(f"no report {path}")
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


# Session runs

def run_session(args, role, design, mode, corner, work, liberty, netlists, sdc, spef=None, reference=None):
    os.makedirs(work, exist_ok=True)
    done = os.path.join(work, "done")
    if os.path.exists(done):
        os.remove(done)
    env = dict(os.environ, CHECK_ROLE=role, CHECK_DESIGN=design, CHECK_MODE=mode, CHECK_CORNER=corner,
               CHECK_OUT=work, CHECK_NETLIST=" ".join(netlists), CHECK_SDC=sdc)
    for name, files in (("CHECK_LIBERTY", liberty), ("CHECK_SPEF", spef)):
        if isinstance(files, dict):
            env.update({f"{name}_{key}": " ".join(paths) if isinstance(paths, list) else paths
                        for key, paths in files.items()})
        elif files:
            env[name] = " ".join(files) if isinstance(files, list) else files
    if reference:
        env["CHECK_REFERENCE"] = reference
    log = os.path.join(work, "session.log")
    command = [args.timer, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), SESSION_SCRIPT]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0 or not os.path.isfile(done):
        with open(log, errors="replace") as handle:
            errors = [line.strip() for line in handle if "rror" in line]
        cause = f": {errors[-1]}" if errors else ""
        raise CheckError(f"the {role} session of {design} in {mode} at {corner} stopped, see {log}{cause}")
    return read_slack(os.path.join(work, "slack.txt"))


def read_slack(path, ports_only=False):
    report = {"ports": {}, "reference": {}}
    for fields in read_lines(path):
        if fields[0] == "port" and len(fields) == 7 and fields[3] == "setup" and fields[5] == "hold":
            report["ports"][fields[1]] = {"direction": fields[2], "setup": value(fields[4]), "hold": value(fields[6])}
        elif fields[0] == "worst" and len(fields) == 5:
            report["worst"] = (float(fields[2]), float(fields[4]))
        elif fields[0] == "corner" and len(fields) == 6:
            report.setdefault("corners", {})[fields[1]] = (float(fields[3]), float(fields[5]))
        elif fields[0] == "ports" and len(fields) == 5:
            report["timed"] = (int(fields[2]), int(fields[4]))
        elif fields[0] == "reference" and len(fields) == 4:
            report["reference"][fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "unannotated" and len(fields) == 2:
            report["unannotated"] = int(fields[1])
        else:
            raise CheckError(f"cannot read the line '{' '.join(fields)}' of {path}")
    for key in () if ports_only else ("worst", "timed"):
        if key not in report:
            raise CheckError(f"{path} has no {key} line")
    return report


def value(text):
    return None if text == "none" else float(text)


def liberty_of(args, corner):
    for entry in args.liberty:
        name, _, files = entry.partition("=")
        if name == corner:
            paths = files.split()
            for path in paths:
                if not os.path.isfile(path):
                    raise CheckError(f"cannot read the Liberty file {path}")
            return paths
    raise CheckError(f"no --liberty {corner}=FILES given")


def handoff_file(args, name):
    path = os.path.join(args.handoff, name)
    if not os.path.isfile(path):
        raise CheckError(f"the hand-off has no {name}")
    return path


# Boundary netlist that holds the level as one macro

def write_boundary_netlist(netlist, design, path):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + re.escape(design) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"cannot find the module {design} in {netlist}")
    ports = [name.strip() for name in match.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*;", match.group(2), re.M)
    declared = {name for _, _, name in declarations}
    if not ports or set(ports) != declared:
        raise CheckError(f"the ports of {design} in {netlist} do not match their declarations")
    lines = [f"module {design}_boundary ({', '.join(ports)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines.append(f"  {design} u_level (\n    {connections});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(ports)


# Port groups by bus or prefix

def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def unbounded_ports(sdc):
    with open(sdc) as handle:
        text = handle.read().replace("\\\n", " ")
    ports = set()
    for command in re.findall(r"^set_max_delay [^\n]*", text, re.M):
        if "-ignore_clock_latency" in command and "-from" in command:
            sources = command.split("-from", 1)[1].split(" -to ", 1)[0]
            ports.update(re.findall(r"get_ports \{([^}]+)\}", sources))
    return ports


def compare_boundary(label, layout, views, unbounded):
    failures = []
    groups = {}
    worst = (0.0, "")
    for port in sorted(set(layout["ports"]) | set(views["ports"])):
        if port not in layout["ports"] or port not in views["ports"]:
            failures.append(f"{port} is a port of only one of the layout and the view")
            continue
        for check in ("setup", "hold"):
            routed = layout["ports"][port][check]
            viewed = views["ports"][port][check]
            entry = groups.setdefault((group_of(port), check), {"routed": None, "viewed": None, "difference": 0.0})
            if routed is None and viewed is None:
                continue
            if port in unbounded and routed is not None and viewed is not None:
                say(f"  {port} {check}: {routed:.1f} ps in the layout, {viewed:.1f} ps through the view, not compared: "
                    f"its bound ignores clock latency, while a view counts from its clock pin")
                continue
            if viewed is None:
                failures.append(f"{port} {check}: {routed:.3f} ps in the layout, untimed through the view")
                continue
            if routed is None:
                entry["viewed"] = viewed if entry["viewed"] is None else min(entry["viewed"], viewed)
                entry["only_view"] = True
                continue
            difference = viewed - routed
            entry["routed"] = routed if entry["routed"] is None else min(entry["routed"], routed)
            entry["viewed"] = viewed if entry["viewed"] is None else min(entry["viewed"], viewed)
            if abs(difference) > abs(entry["difference"]):
                entry["difference"] = difference
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {check}")
            if abs(difference) > BOUNDARY_TOLERANCE:
                failures.append(f"{port} {check}: {routed:.3f} ps in the layout, {viewed:.3f} ps through the view")
    say(f"{label}: worst slack by port group, layout and view (ps)")
    for (group, check), entry in sorted(groups.items()):
        if entry["routed"] is None and entry["viewed"] is None:
            continue
        routed = "untimed" if entry["routed"] is None else f"{entry['routed']:.1f}"
        viewed = "untimed" if entry["viewed"] is None else f"{entry['viewed']:.1f}"
        note = ", timed only through the view, which is pessimistic" if entry.get("only_view") else ""
        say(f"  {group:24s} {check:5s} {routed:>9s} {viewed:>9s}  difference {entry['difference']:+.3f}{note}")
    return failures, worst


# Checks

def boundary(args):
    level = args.level
    netlist = handoff_file(args, f"{level}.v")
    boundary_netlist = os.path.join(args.work, f"{level}_boundary.v")
    os.makedirs(args.work, exist_ok=True)
    count = write_boundary_netlist(netlist, level, boundary_netlist)
    say(f"wrote {boundary_netlist} with {count} ports around one {level}")
    say(f"tolerance {BOUNDARY_TOLERANCE} ps a port: the view's tables are met between their index points and keep one "
        f"arc for both edges, which moved no port by more than 1 ps on a good view, while a wrong corner or a lost arc "
        f"moves one by tens of ps")
    say("the layout is timed without the reconvergence credit that its output delays take against a register inside "
        "the level, because a register outside shares none of that clock path")
    swaps = dict(entry.split("=") for entry in args.view_corner)
    failures = []
    worst = (0.0, "")
    for mode in args.modes:
        for corner in CORNERS:
            label = f"{level} {mode} {corner}"
            layout_dir = os.path.join(args.work, f"layout_{mode}_{corner}")
            layout = run_session(args, "layout", level, mode, corner, layout_dir, liberty_of(args, corner),
                                 [netlist], os.path.abspath(args.constraints),
                                 spef=handoff_file(args, f"{level}_{corner}.spef"))
            if layout.get("unannotated", 0):
                failures.append(f"{label}: {layout['unannotated']} driver(s) without parasitics")
            view_corner = swaps.get(corner, corner)
            view_name = f"{level}_{view_corner}.lib" if mode == "func" or not args.mode_views \
                else f"{level}_{mode}_{view_corner}.lib"
            if view_corner != corner:
                say(f"{label}: reading the {view_corner} view in place of the {corner} one")
            views_sdc = handoff_file(args, f"{level}_{mode}.sdc")
            views = run_session(args, "views", f"{level}_boundary", mode, corner,
                                os.path.join(args.work, f"views_{mode}_{corner}"),
                                liberty_of(args, corner) + [handoff_file(args, view_name)], [boundary_netlist],
                                views_sdc,
                                reference=os.path.join(layout_dir, "slack.txt"))
            plain = read_slack(os.path.join(layout_dir, "slack_without_credit.txt"), ports_only=True)
            credit = max((layout["ports"][port][check] - plain["ports"][port][check]
                          for port in layout["ports"] for check in ("setup", "hold")
                          if port in plain["ports"] and layout["ports"][port][check] is not None
                          and plain["ports"][port][check] is not None), default=0.0)
            say(f"{label}: {view_name} against the routed layout with {args.constraints}, whose reconvergence credit "
                f"at the ports (at most {credit:.1f} ps) is left out")
            found, port_worst = compare_boundary(label, plain, views, unbounded_ports(views_sdc))
            failures += [f"{label}: {failure}" for failure in found]
            if abs(port_worst[0]) >= abs(worst[0]):
                worst = (port_worst[0], f"{label} {port_worst[1]}")
    return failures, f"worst difference {worst[0]:+.3f} ps ({worst[1]}), tolerance {BOUNDARY_TOLERANCE} ps"


def constraints(args):
    level = args.level
    netlist = handoff_file(args, f"{level}.v")
    failures = []
    worst = 0.0
    for mode in args.modes:
        sdc = args.sdc_file or handoff_file(args, f"{level}_{mode}.sdc")
        recorded = {}
        for fields in read_lines(os.path.join(args.recorded, f"slack_{mode}.txt")):
            if len(fields) == 5 and fields[0] == "ports":
                recorded["ports"] = (int(fields[2]), int(fields[4]))
            elif len(fields) == 5 and fields[1] == "setup" and fields[3] == "hold":
                recorded[fields[0]] = (float(fields[2]), float(fields[4]))
            else:
                raise CheckError(f"cannot read the line '{' '.join(fields)}' of the recorded slack of {mode}")
        for corner in CORNERS:
            if corner not in recorded or "ports" not in recorded:
                raise CheckError(f"the stage recorded no slack or port count of {mode} at {corner}")
        session = run_session(args, "sdc", level, mode, " ".join(CORNERS), os.path.join(args.work, f"sdc_{mode}"),
                              {corner: liberty_of(args, corner) for corner in CORNERS}, [netlist],
                              os.path.abspath(sdc),
                              spef={corner: handoff_file(args, f"{level}_{corner}.spef") for corner in CORNERS})
        for corner in CORNERS:
            label = f"{level} {mode} {corner}"
            if corner not in session.get("corners", {}):
                raise CheckError(f"the constraints session of {mode} gave no slack at {corner}")
            for index, check in enumerate(("setup", "hold")):
                stage = recorded[corner][index]
                read_back = session["corners"][corner][index]
                worst = max(worst, abs(read_back - stage))
                state = "ok" if abs(read_back - stage) <= SDC_TOLERANCE else "DIFFERS"
                say(f"{label}: worst {check} slack {read_back:.3f} ps read back, {stage:.3f} ps recorded, {state}")
                if state != "ok":
                    failures.append(f"{label}: worst {check} slack {read_back:.3f} ps, the stage recorded {stage:.3f} ps")
        if session["timed"] != recorded["ports"]:
            failures.append(f"{level} {mode}: {session['timed'][0]} ports reach a setup and {session['timed'][1]} a "
                            f"hold check, the stage recorded {recorded['ports'][0]} and {recorded['ports'][1]}")
        say(f"{level} {mode}: {session['timed'][0]} ports timed for setup and {session['timed'][1]} for hold, "
            f"{recorded['ports'][0]} and {recorded['ports'][1]} recorded")
    return failures, f"worst difference {worst:.3f} ps, tolerance {SDC_TOLERANCE} ps"


# Self-tests on bad inputs

def selftest(args):
    work = args.work
    outcomes = []

    # The slow view in place of the fast one
    args.view_corner = ["FF_eol=SS_eol"]
    args.modes = ["func"]
    args.work = os.path.join(work, "boundary_swapped")
    failures, _ = boundary(args)
    outcomes.append(("boundary check on the SS_eol view passed as FF_eol", failures))

    # A constraints file without one port's maximum input delay
    sdc = handoff_file(args, f"{args.level}_func.sdc")
    broken = os.path.join(work, f"{args.level}_func_dropped.sdc")
    os.makedirs(work, exist_ok=True)
    dropped = None
    with open(sdc) as source, open(broken, "w") as target:
        for line in source:
            if dropped is None and line.startswith("set_input_delay") and " -max " in line:
                dropped = line.strip()
                continue
            target.write(line)
    if dropped is None:
        raise CheckError(f"{sdc} has no set_input_delay -max to drop")
    say(f"dropped from the func constraints: {dropped[:120]}")
    args.sdc_file = broken
    args.work = os.path.join(work, "sdc_dropped")
    failures, _ = constraints(args)
    outcomes.append(("constraints check on an SDC without one set_input_delay", failures))

    # An abstract with one signal pin moved off the outline
    if args.layout_def:
        lef_path = handoff_file(args, f"{args.level}.lef")
        moved = os.path.join(work, "moved_pin")
        os.makedirs(moved, exist_ok=True)
        with open(lef_path) as handle:
            text = handle.read()
        text, count = re.subn(r"(PIN clk\b.*?RECT\s+)0 (\S+) (\S+)",
                              lambda match: f"{match.group(1)}1.0 {match.group(2)} {float(match.group(3)) + 1.0:.3f}",
                              text, count=1, flags=re.S)
        if count != 1:
            raise CheckError(f"{lef_path} has no clk pin shape on the west edge to move")
        with open(os.path.join(moved, f"{args.level}.lef"), "w") as handle:
            handle.write(text)
        say("moved the clk pin of the abstract 1 um into the level")
        original = args.handoff
        args.handoff = moved
        failures = check_abstract(args, read_def(args.layout_def))
        args.handoff = original
        outcomes.append(("contents check on an abstract with a pin off the outline", failures))

    missed = []
    for name, failures in outcomes:
        if failures:
            say(f"{name}: failed as it must, first of {len(failures)}: {failures[0]}")
        else:
            say(f"{name}: PASSED, so the check cannot see this fault")
            missed.append(name)
    return missed, f"{len(outcomes) - len(missed)} of {len(outcomes)} bad inputs caught"


def verify_contents(args):
    path = handoff_file(args, "contents.sha256")
    listed = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)\n?", line)
            if not match:
                raise CheckError(f"cannot read the line '{line.strip()}' of {path}")
            listed[match.group(2)] = match.group(1)
    present = {name for name in os.listdir(args.handoff) if name != "contents.sha256"}
    failures = [f"{name} is not in contents.sha256" for name in sorted(present - set(listed))]
    failures += [f"{name} is listed but missing" for name in sorted(set(listed) - present)]
    for name in sorted(present & set(listed)):
        digest = hashlib.sha256()
        with open(os.path.join(args.handoff, name), "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != listed[name]:
            failures.append(f"{name} does not match its checksum")
    say(f"{args.handoff}: {len(present)} files, {len(listed)} checksums")
    return failures


# Abstract and layout read-back

def read_def(path):
    die = None
    pins = {}
    keepouts = []
    components = 0
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "DIEAREA":
                die = tuple(int(fields[index]) for index in (2, 3, 6, 7))
            elif fields[0] in ("PINS", "COMPONENTS", "BLOCKAGES") and section is None:
                section = fields[0]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                section = None
            elif section == "COMPONENTS" and fields[0] == "-":
                components += 1
            elif section == "PINS":
                if fields[0] == "-":
                    pin = fields[1]
                    pins[pin] = set()
                elif "LAYER" in fields:
                    pins[pin].add(fields[fields.index("LAYER") + 1])
            elif section == "BLOCKAGES" and fields[:2] == ["-", "LAYER"] and "RECT" in fields:
                at = fields.index("RECT")
                keepouts.append((fields[2], tuple(int(fields[at + offset]) for offset in (2, 3, 6, 7))))
    if die is None or not pins or not components:
        raise CheckError(f"cannot read the die, pins or components of {path}")
    return {"die": die, "pins": pins, "keepouts": keepouts, "components": components}


def read_lef(path, design):
    pins = {}
    obstructions = {}
    size = None
    target = None
    layer = None
    with open(path) as handle:
        for line in handle:
            fields = line.replace(";", " ").split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                target = pins.setdefault(fields[1], {"use": None, "shapes": []})
            elif fields[0] == "USE" and isinstance(target, dict):
                target["use"] = fields[1]
            elif fields[0] == "OBS":
                target = obstructions
            elif fields[0] == "END" and len(fields) > 1 and fields[1] in pins:
                target = None
            elif fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT":
                box = (layer,) + tuple(float(value) for value in fields[1:5])
                if isinstance(target, dict) and "shapes" in target:
                    target["shapes"].append(box)
                elif target is obstructions:
                    obstructions.setdefault(layer, []).append(box[1:])
                else:
                    raise CheckError(f"{path}: a rectangle outside any pin or obstruction")
    if size is None or not pins:
        raise CheckError(f"cannot read the size or pins of {design} in {path}")
    return {"size": size, "pins": pins, "obstructions": obstructions}


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def check_abstract(args, layout):
    failures = []
    lef = read_lef(handoff_file(args, f"{args.level}.lef"), args.level)
    die = tuple(value / 1000.0 for value in layout["die"])
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(lef["size"][0] - width) > 0.001 or abs(lef["size"][1] - height) > 0.001:
        failures.append(f"the abstract is {lef['size'][0]} x {lef['size'][1]} um, the layout {width} x {height} um")

    # Signal pins on the outline, on the layer of the layout's pin
    signals = 0
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        layers = {shape[0] for shape in pin["shapes"]}
        if name not in layout["pins"]:
            failures.append(f"pin {name} is not a pin of the layout")
        elif layers != layout["pins"][name]:
            failures.append(f"pin {name} lies on {sorted(layers)}, in the layout on {sorted(layout['pins'][name])}")
        for _, x1, y1, x2, y2 in pin["shapes"]:
            if not (min(x1, y1) < 0.001 or x2 > width - 0.001 or y2 > height - 0.001):
                failures.append(f"pin {name} has a shape off the outline at {x1} {y1}")
    missing = {name for name in layout["pins"] if name not in ("VDD", "VSS")} - set(lef["pins"])
    failures += [f"pin {name} of the layout is missing from the abstract" for name in sorted(missing)]

    # Supply pins on the layer where the grid is joined from outside
    for net in ("VDD", "VSS"):
        pin = lef["pins"].get(net)
        if pin is None or not pin["shapes"]:
            failures.append(f"no {net} pin in the abstract")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != set(args.supply_layers):
            failures.append(f"{net} pins lie on {sorted(layers)}, expected {args.supply_layers}")
        say(f"{net}: {len(pin['shapes'])} pin shapes on {', '.join(sorted(layers))}")

    # Bump feed points on a pin of their own net
    if args.bumps:
        with open(args.bumps) as handle:
            text = handle.read()
        for net, body in re.findall(r"sources\.(\w+)\s*=\s*\[(.*?)\n\]", text, re.S):
            points = [(layer, float(x), float(y)) for layer, x, y in
                      re.findall(r'\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]', body)]
            shapes = lef["pins"].get(net, {"shapes": []})["shapes"]
            outside = [point for point in points if not any(
                layer == point[0] and x1 <= point[1] <= x2 and y1 <= point[2] <= y2
                for layer, x1, y1, x2, y2 in shapes)]
            failures += [f"the {net} bump point {point} lies on no {net} pin" for point in outside]
            say(f"{net}: {len(points) - len(outside)} of {len(points)} bump feed points on its pins")
            if not points:
                failures.append(f"no {net} bump points in {args.bumps}")

    # Obstructions on every layer the level uses, and none over the keep-out
    obstructed = set(lef["obstructions"])
    for layer in args.obstructed_layers:
        if layer not in obstructed:
            failures.append(f"no obstruction on {layer}")
    for layer, box in layout["keepouts"]:
        keepout = tuple(value / 1000.0 for value in box)
        for obstruction in lef["obstructions"].get(layer, []):
            if overlaps(obstruction, keepout):
                failures.append(f"the obstruction {obstruction} on {layer} covers the keep-out {keepout}")
        say(f"keep-out {keepout} free on {layer}")
    say(f"abstract: {width:.3f} x {height:.3f} um, {signals} signal pins, obstructions on {', '.join(sorted(obstructed))}")
    return failures


def check_layout(args, layout):
    try:
        import klayout.db as db
    except ImportError:
        raise CheckError("this Python has no klayout module")
    failures = []
    gds = db.Layout()
    gds.read(handoff_file(args, f"{args.level}.gds"))
    top = gds.cell(args.level)
    if top is None:
        raise CheckError(f"the GDS has no cell {args.level}")
    instances = sum(1 for instance in top.each_inst() if not gds.cell(instance.cell_index).name.startswith("VIA"))
    if instances != layout["components"]:
        failures.append(f"the GDS places {instances} cell instances in {args.level}, the layout has "
                        f"{layout['components']} components")
    say(f"GDS: {instances} cell instances in {args.level}, the layout has {layout['components']} components")
    empty = sorted(cell.name for cell in gds.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
    unexpected = [name for name in empty if not re.fullmatch(args.black_boxes, name)]
    say(f"GDS: black boxes without drawn layout: {', '.join(empty) or 'none'}")
    failures += [f"{name} has no layout in the GDS" for name in unexpected]
    for name, count in (entry.split("=") for entry in args.expect_cell):
        cell = gds.cell(name)
        placed = 0 if cell is None else sum(1 for _ in cell.each_parent_inst())
        if placed != int(count):
            failures.append(f"the GDS places {placed} copies of {name}, expected {count}")
        say(f"GDS: {placed} copies of {name}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views of a level back in fresh timing sessions")
    parser.add_argument("check", choices=["contents", "boundary", "constraints", "selftest"])
    parser.add_argument("--timer", help="the timing executable")
    parser.add_argument("--layout-def", help="the routed DEF of the level")
    parser.add_argument("--supply-layers", nargs="+", default=[])
    parser.add_argument("--obstructed-layers", nargs="+", default=[])
    parser.add_argument("--bumps", help="the bump feed points that the layout stage wrote")
    parser.add_argument("--black-boxes", default="", help="pattern of the cells that may have no layout")
    parser.add_argument("--expect-cell", action="append", default=[], help="CELL=COUNT placed in the GDS")
    parser.add_argument("--level", required=True)
    parser.add_argument("--handoff", required=True, help="the level's hand-off folder")
    parser.add_argument("--constraints", help="the level's committed constraints")
    parser.add_argument("--recorded", help="the folder of the stage that wrote the hand-off constraints")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER='FILES' of cells and macros")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--mode-views", action="store_true", help="each mode has a timing view of its own")
    parser.add_argument("--view-corner", action="append", default=[], help=argparse.SUPPRESS)
    parser.add_argument("--sdc-file", help=argparse.SUPPRESS)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)

    name = {"contents": "CONTENTS", "boundary": "BOUNDARY", "constraints": "SDC", "selftest": "SELFTEST"}[args.check]
    try:
        if args.check != "contents" and not args.timer:
            raise CheckError("--timer is needed")
        if args.check == "contents":
            if not args.layout_def:
                raise CheckError("--layout-def is needed")
            failures = verify_contents(args)
            layout = read_def(args.layout_def)
            failures += check_abstract(args, layout)
            failures += check_layout(args, layout)
            summary = f"{len(os.listdir(args.handoff)) - 1} files and their checksums, abstract and layout read back"
        elif args.check == "boundary":
            if not args.constraints:
                raise CheckError("--constraints is needed")
            failures = verify_contents(args)
            found, summary = boundary(args)
            failures += found
        elif args.check == "constraints":
            if not args.recorded:
                raise CheckError("--recorded is needed")
            failures, summary = constraints(args)
        else:
            if not (args.constraints and args.recorded):
                raise CheckError("--constraints and --recorded are needed")
            failures, summary = selftest(args)
    except (CheckError, OSError, subprocess.TimeoutExpired, ValueError) as error:
        print(f"HANDOFF {name} FAIL {args.level}: {error}")
        return 1
    for failure in failures[:40]:
        say(f"FAIL {failure}")
    if len(failures) > 40:
        say(f"... and {len(failures) - 40} more")
    verdict = "FAIL" if failures else "PASS"
    print(f"HANDOFF {name} {verdict} {args.level}: {summary}" + (f", {len(failures)} fault(s)" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
