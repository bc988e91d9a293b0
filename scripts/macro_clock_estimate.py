#!/usr/bin/env python3
"""Power with each macro clocked only on its enabled cycles, from the workload's enable counts."""

import argparse
import csv
import os
import sys

from cell_inventory import table
from macro_energy import LibertyError, read_clock_energy

COLUMNS = ("level", "macro", "instance", "cycles", "reads", "writes", "enabled", "idle_share")


class EstimateError(Exception):
    pass


def say(message):
    print("macro_clock_estimate: %s" % message, flush=True)


def pairs(values, option, convert):
    found = {}
    for value in values:
        name, separator, figure = value.partition("=")
        if not separator or not name:
            raise EstimateError("%s %s is not NAME=VALUE" % (option, value))
        try:
            found[name] = convert(figure)
        except ValueError:
            raise EstimateError("%s %s: %s is not a number" % (option, value, figure))
    return found


def read_counts(path):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or tuple(rows[0]) != COLUMNS:
        raise EstimateError("%s: the header is not %s" % (path, ",".join(COLUMNS)))
    counts = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            raise EstimateError("%s line %d: %d fields, not %d" % (path, number, len(row), len(COLUMNS)))
        try:
            cycles, reads, writes, enabled = (int(field) for field in row[3:7])
        except ValueError:
            raise EstimateError("%s line %d: a count is not a whole number" % (path, number))
        if cycles <= 0 or enabled <= 0 or enabled != reads + writes or enabled > cycles:
            raise EstimateError("%s line %d: counts that do not add up: %s" % (path, number, ",".join(row)))
        counts.append({"level": row[0], "macro": row[1], "instance": row[2], "cycles": cycles,
                       "enabled": enabled})
    if not counts:
        raise EstimateError("%s lists no macro" % path)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--enables", required=True, help="CSV of the enable counts")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of a macro, for its clock pin")
    parser.add_argument("--period-ns", type=float, required=True, help="clock period of the workload")
    parser.add_argument("--power", action="append", default=[], metavar="LEVEL=MW",
                        help="the level's figure before gating (its own cells)")
    parser.add_argument("--instance", action="append", default=[], metavar="LEVEL=NAME",
                        help="the instance whose activity the level's figure has")
    parser.add_argument("--copies", action="append", default=[], metavar="LEVEL=N",
                        help="copies of the level in the block")
    parser.add_argument("--margin", action="append", default=[], metavar="LEVEL=MW",
                        help="allowance of the level for the gates and their buffers")
    parser.add_argument("--out", help="text file for the tables and the summary line")
    options = parser.parse_args()

    try:
        if options.out and os.path.exists(options.out):
            os.remove(options.out)
        power = pairs(options.power, "--power", float)
        instances = pairs(options.instance, "--instance", str)
        copies = pairs(options.copies, "--copies", int)
        margins = pairs(options.margin, "--margin", float)
        if not power:
            raise EstimateError("no --power figure given")
        if set(margins) != set(power):
            raise EstimateError("--margin is given for %s and --power for %s" % (
                ", ".join(sorted(margins)), ", ".join(sorted(power))))
        if options.period_ns <= 0:
            raise EstimateError("the period must be positive")

        # Read the clock pin energy of each macro
        energy = {}
        for path in options.liberty:
            energy.update(read_clock_energy(path))
            say("read %s" % path)
        counts = read_counts(options.enables)
        say("read %d macros from %s" % (len(counts), options.enables))
        missing = sorted({row["macro"] for row in counts} - set(energy))
        if missing:
            raise EstimateError("no Liberty given for %s" % ", ".join(missing))

        # Sum the clock pin power of the idle cycles, by level and instance
        # A counted macro belongs to the level's figure when the level names no instance, or its name starts with it.
        savings = {}
        for row in counts:
            cell = energy[row["macro"]]
            per_cycle_mw = (cell["rise_pj"] + cell["fall_pj"]) / options.period_ns
            idle = 1.0 - row["enabled"] / row["cycles"]
            owner = row["instance"].split(".")[0] if row["level"] in instances else ""
            entry = savings.setdefault((row["level"], owner), {"macros": 0, "idle": 0.0, "saving": 0.0,
                                                                 "per_cycle": set()})
            entry["macros"] += 1
            entry["idle"] += idle
            entry["saving"] += per_cycle_mw * idle
            entry["per_cycle"].add(round(per_cycle_mw, 9))
        for level in power:
            if not any(key[0] == level for key in savings):
                raise EstimateError("the counts hold no macro of %s" % level)
            if level in instances and (level, instances[level]) not in savings:
                raise EstimateError("the counts hold no macro of %s in %s" % (level, instances[level]))
    except (EstimateError, LibertyError, OSError, ValueError) as error:
        say("FAIL %s" % error)
        return 1

    # Energy table
    lines = []
    for name in sorted(energy):
        cell = energy[name]
        lines.append([name, "%.3f" % cell["rise_pj"], "%.3f" % cell["fall_pj"],
                      "%.3f" % ((cell["rise_pj"] + cell["fall_pj"]) / options.period_ns), "%.3f" % cell["leakage_mw"]])
    text = table("Clock pin energy of the macros (Liberty, no condition on the chip enable)",
                 ["Macro", "Rise (pJ)", "Fall (pJ)", "Every cycle (mW)", "Leakage (mW)"], lines)

    # Estimate table
    lines = []
    results = {}
    for level in power:
        for (owner_level, owner), entry in sorted(savings.items()):
            if owner_level != level:
                continue
            estimate = power[level] - entry["saving"]
            used = owner == instances.get(level, "")
            target = estimate + margins[level]
            if used:
                results[level] = (estimate, target)
            lines.append([level + (" (%s)" % owner if owner else ""), str(entry["macros"]),
                          "%.3f" % entry["idle"], "%.3f" % power[level], "%.2f" % entry["saving"],
                          "%.2f" % estimate, "%.2f" % target if used else "",
                          "level's figure" if used else "this instance's counts"])
    text += "\n" + table("Estimate with the macro clocks gated (clock pin power times the idle share of each macro)",
                         ["Level", "Macros", "Idle share, summed", "1.4 (mW)", "Saving (mW)",
                          "Estimate (mW)", "Target (mW)", "Use"], lines)

    # Block
    block_estimate = sum(copies.get(level, 1) * results[level][0] for level in results)
    block_target = sum(copies.get(level, 1) * results[level][1] for level in results)
    block_before = sum(copies.get(level, 1) * power[level] for level in results)
    parts = ["%s %.2f mW (target %.2f)" % (level, results[level][0], results[level][1]) for level in results]
    summary = "MACRO CLOCK ESTIMATE: %s; block %.1f mW before, %.1f mW estimate, %.1f mW target" % (
        "; ".join(parts), block_before, block_estimate, block_target)
    print(text)
    print(summary)
    if options.out:
        with open(options.out, "w") as stream:
            stream.write(text + "\n" + summary + "\n")
        say("wrote %s" % options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
