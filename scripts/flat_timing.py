#!/usr/bin/env python3
# Flat timing and clock tree across the hierarchy

import argparse
import json
import os
import re
import sys

# Limits of the specification through the hierarchy, in ps
INSERTION_LIMIT = 600.0
SKEW_LIMIT = 100.0
PARTITION_PIN_LIMIT = 250.0

ARRIVAL = re.compile(r"\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)")


class SessionError(Exception):
    pass


def say(message):
    print(f"flat_timing: {message}", flush=True)


def level_of(name):
    match = re.match(r"(u_partition\d+)/", name)
    return match.group(1) if match else "top"


def group_name(group):
    return "max_delay" if group == "path delay" else group


def read_session(folder):
    done = os.path.join(folder, "done")
    if not os.path.isfile(done):
        log = os.path.join(folder, "session.log")
        cause = ""
        if os.path.isfile(log):
            with open(log, errors="replace") as handle:
                errors = [line.strip() for line in handle if "Error" in line or "ERROR" in line]
            if errors:
                cause = f" ({errors[-1]})"
        say(f"{folder}: the session did not finish, see {log}")
        raise SessionError(f"no finished session{cause}")
    with open(done) as handle:
        fields = handle.read().split()
    return dict(zip(fields[::2], fields[1::2]))


def read_checks(path):
    if not os.path.isfile(path):
        raise SessionError(f"no report {path}")
    with open(path) as handle:
        text = handle.read().strip()
    if not text:
        return []
    try:
        return json.loads(text).get("checks", [])
    except json.JSONDecodeError as error:
        raise SessionError(f"cannot read {path}: {error}")


def read_lines(path):
    if not os.path.isfile(path):
        raise SessionError(f"no report {path}")
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


# Name the sessions of a failure once, where several failed alike
def merge(failures):
    sessions = {}
    for failure in failures:
        session, _, cause = failure.partition(": ")
        if not cause or " " in session:
            session, cause = "", failure
        sessions.setdefault(cause, []).append(session)
    return [f"{' '.join(names)}: {cause}" if any(names) else cause for cause, names in sessions.items()]


def picoseconds(seconds):
    return seconds * 1e12


# Timing

def judge_timing(folder, failures):
    info = read_session(folder)
    label = f"{info['mode']} {info['corner']}"
    say(f"{label} from {folder} ({info['seconds']} s in the session)")

    # Count drivers without parasitics only where they drive something
    loaded = {}
    rows = read_lines(os.path.join(folder, "annotation.txt"))
    for row in rows:
        if row[0] == "unannotated" and int(row[3]) > 0:
            loaded.setdefault(level_of(row[1]), []).append(row[1])
    drivers = sum(1 for row in rows if row[0] == "unannotated")
    if loaded:
        detail = ", ".join(f"{level} {len(names)} (such as {names[0]})" for level, names in sorted(loaded.items()))
        say(f"  parasitics: FAIL, drivers of loaded nets without parasitics: {detail}")
        failures.append(f"{label} nets without parasitics in {', '.join(sorted(loaded))}")
    else:
        say(f"  parasitics: every loaded net annotated ({drivers} drivers of unloaded nets without)")

    # Count unconstrained endpoints, less inputs that nothing reads and endpoints that an exception alone times
    rows = [row for row in read_lines(os.path.join(folder, "unconstrained.txt")) if row[0] == "unconstrained"]
    unread = [row[1] for row in rows if row[5] == "1"]
    bounded = [row[1] for row in rows if row[5] == "0" and row[3] != "none"]
    loose = [row[1] for row in rows if row[5] == "0" and row[3] == "none"]
    say(f"  unconstrained endpoints: {len(loose)} ({len(unread)} inputs read by nothing, "
        f"{len(bounded)} timed by an exception alone)")
    for name in loose[:10]:
        say(f"    {name}")
    if loose:
        failures.append(f"{label} {len(loose)} unconstrained endpoint(s) such as {loose[0]}")

    # Sum the worst slack, total negative slack and failing endpoints of each path group
    say(f"  {'group':<10} {'setup WNS':>10} {'setup TNS':>11} {'failing':>8} {'hold WNS':>10} {'hold TNS':>11} {'failing':>8}")
    table = {}
    for check in ("setup", "hold"):
        for path in read_checks(os.path.join(folder, f"{check}_worst.json")):
            entry = table.setdefault(group_name(path["path_group"]), {})
            entry[check] = {"worst": picoseconds(path["slack"]), "path": path, "tns": 0.0, "failing": 0}
        for path in read_checks(os.path.join(folder, f"{check}_failing.json")):
            entry = table.setdefault(group_name(path["path_group"]), {}).setdefault(
                check, {"worst": picoseconds(path["slack"]), "path": path, "tns": 0.0, "failing": 0})
            if path["slack"] < 0:
                entry["tns"] += picoseconds(path["slack"])
                entry["failing"] += 1
    worst = {}
    for group in sorted(table):
        cells = []
        for check in ("setup", "hold"):
            entry = table[group].get(check)
            if entry is None:
                cells += ["-", "-", "-"]
                continue
            cells += [f"{entry['worst']:.1f}", f"{entry['tns']:.1f}", str(entry["failing"])]
            if check not in worst or entry["worst"] < worst[check][0]:
                worst[check] = (entry["worst"], group)
            if entry["worst"] < 0:
                path = entry["path"]
                failures.append(f"{label} {check} {group} {entry['worst']:.1f} ps, TNS {entry['tns']:.1f} ps "
                                f"over {entry['failing']} endpoint(s), worst {path['startpoint']} to {path['endpoint']}")
        say(f"  {group:<10} {cells[0]:>10} {cells[1]:>11} {cells[2]:>8} {cells[3]:>10} {cells[4]:>11} {cells[5]:>8}")
    if "setup" not in worst or "hold" not in worst:
        raise SessionError(f"{folder} reports no setup or no hold path")

    # Print the worst paths into and out of each partition
    boundary = {}
    folder_boundary = os.path.join(folder, "boundary")
    names = sorted(os.listdir(folder_boundary)) if os.path.isdir(folder_boundary) else []
    for name in names:
        partition, direction, check, _ = name.split(".")
        paths = read_checks(os.path.join(folder_boundary, name))
        if paths:
            boundary[(partition, direction, check)] = min(picoseconds(path["slack"]) for path in paths)
    partitions = sorted({key[0] for key in boundary})
    if len(partitions) != 4:
        raise SessionError(f"{folder} has boundary paths of {len(partitions)} partitions, not 4")
    say(f"  {'boundary':<13} {'in setup':>9} {'in hold':>9} {'out setup':>10} {'out hold':>9}")
    for partition in partitions:
        cells = [boundary.get((partition, direction, check)) for direction in ("in", "out") for check in ("setup", "hold")]
        text = ["-" if value is None else f"{value:.1f}" for value in cells]
        say(f"  {partition:<13} {text[0]:>9} {text[1]:>9} {text[2]:>10} {text[3]:>9}")
    return label, worst, min(boundary.values())


def timing(folders):
    failures = []
    summaries = []
    for folder in folders:
        try:
            label, worst, boundary = judge_timing(folder, failures)
            summaries.append(f"{label} setup {worst['setup'][0]:.1f} ({worst['setup'][1]}) "
                             f"hold {worst['hold'][0]:.1f} ({worst['hold'][1]}) boundary {boundary:.1f}")
        except SessionError as error:
            say(f"{folder}: FAIL, {error}")
            failures.append(f"{os.path.basename(folder)}: {error}")
    if failures:
        print("FLAT TIMING FAIL: " + "; ".join(merge(failures)))
        return 1
    print("FLAT TIMING PASS (ps): " + "; ".join(summaries))
    return 0


# Clock tree

def judge_clocks(folder, failures):
    info = read_session(folder)
    label = f"{info['mode']} {info['corner']}"
    path = os.path.join(folder, "arrivals.txt")
    if not os.path.isfile(path):
        raise SessionError(f"no report {path}")

    # Take the arrival of the rising edge at each pin, early and late
    sinks = {}
    partition_pins = {}
    missing = []
    with open(path) as handle:
        for line in handle:
            kind, pin, cell, rest = line.split(" ", 3)
            found = ARRIVAL.findall(rest)
            if not found:
                missing.append(pin)
                continue
            for clock, early, late in found:
                record = (pin, cell, float(early), float(late))
                if kind == "partition_pin":
                    partition_pins.setdefault(clock, []).append(record)
                else:
                    sinks.setdefault(clock, []).append(record)
    if missing:
        failures.append(f"{label} {len(missing)} clock pin(s) without a rising clock edge, such as {missing[0]}")
        say(f"{label}: {len(missing)} clock pin(s) without a rising clock edge, such as {missing[0]}")

    # Judge global skew: the latest late arrival less the earliest late arrival over every sink of the clock at one
    # corner, both levels included. The 5% OCV between two registers is a margin of the setup and hold checks, so
    # the spread from the earliest early arrival is shown beside it but not judged.
    figures = []
    for clock in sorted(sinks):
        records = sinks[clock]
        latest = max(records, key=lambda record: record[3])
        earliest = min(records, key=lambda record: record[3])
        insertion = latest[3]
        skew = latest[3] - earliest[3]
        with_ocv = latest[3] - min(record[2] for record in records)
        macros = sum(1 for record in records if record[1].startswith("fakeram"))
        say(f"{label} {clock}: {len(records)} sinks ({macros} SRAM), insertion {earliest[3]:.1f} to "
            f"{insertion:.1f} ps, global skew {skew:.1f} ps (latest late less earliest early {with_ocv:.1f} ps)")
        say(f"  earliest {earliest[0]}, latest {latest[0]}")
        by_level = {}
        for record in records:
            by_level.setdefault(level_of(record[0]), []).append(record)
        for level in sorted(by_level):
            group = by_level[level]
            late = [record[3] for record in group]
            say(f"  {level:<13} {len(group):>6} sinks, early {min(r[2] for r in group):7.1f} ps, "
                f"late {min(late):7.1f} to {max(late):7.1f} ps, skew {max(late) - min(late):5.1f} ps")
        pins = partition_pins.get(clock, [])

        # Refuse a skew that leaves out the registers of a partition that the clock reaches
        counts = {level_of(pin): len(by_level.get(level_of(pin), [])) for pin, _, _, _ in pins}
        empty = sorted(level for level, count in counts.items() if count == 0)
        if empty:
            failures.append(f"{label} {clock} reaches the clock pin of {', '.join(empty)} but none of its sinks, "
                            f"so the skew is not global")
        elif len(set(counts.values())) > 1:
            failures.append(f"{label} {clock} sinks differ between the partition copies: "
                            + ", ".join(f"{level} {count}" for level, count in sorted(counts.items())))
        for pin, _, early, late in pins:
            say(f"  {pin:<17} {early:7.1f} to {late:7.1f} ps")
        if insertion > INSERTION_LIMIT:
            failures.append(f"{label} {clock} insertion {insertion:.1f} ps over {INSERTION_LIMIT:.0f} at {latest[0]}")
        if skew > SKEW_LIMIT:
            failures.append(f"{label} {clock} skew {skew:.1f} ps over {SKEW_LIMIT:.0f} "
                            f"({earliest[0]} early, {latest[0]} late)")
        late_pin = max((record for record in pins), key=lambda record: record[3], default=None)
        if late_pin and late_pin[3] > PARTITION_PIN_LIMIT:
            failures.append(f"{label} {clock} partition pin {late_pin[0]} at {late_pin[3]:.1f} ps over "
                            f"{PARTITION_PIN_LIMIT:.0f}")
        text = f"{label} {clock} insertion {insertion:.1f} global skew {skew:.1f}"
        if late_pin:
            text += f" partition pins {max(record[3] for record in pins):.1f}"
        figures.append(text)
    if "clk" not in partition_pins or len(partition_pins["clk"]) != 4:
        raise SessionError(f"{path} gives the clock arrival of {len(partition_pins.get('clk', []))} partition pins, not 4")
    return figures


def clocks(folders):
    failures = []
    figures = []
    for folder in folders:
        try:
            figures += judge_clocks(folder, failures)
        except SessionError as error:
            say(f"{folder}: FAIL, {error}")
            failures.append(f"{os.path.basename(folder)}: {error}")
    if failures:
        print("CLOCK TREE FAIL: " + "; ".join(merge(failures)))
        return 1
    print("CLOCK TREE PASS (ps): " + "; ".join(figures))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing sessions of the hierarchy.")
    parser.add_argument("what", choices=("timing", "clocks"))
    parser.add_argument("sessions", nargs="+", help="output folders of the flat timing sessions")
    args = parser.parse_args()
    if args.what == "timing":
        return timing(args.sessions)
    return clocks(args.sessions)


if __name__ == "__main__":
    sys.exit(main())
