#!/usr/bin/env python3
"""Flat power and supply current of the block at each corner, at the default and the workload's activity."""

import argparse
import gzip
import os
import re
import sys

from cell_inventory import table
from power_share import ShareError, read_configuration

REPORTS = (("default", "power.rpt"), ("workload", "power_workload.rpt"))
NUMBER = r"([-+]?\d*\.?\d+(?:[eE][-+]?\d+)?)"


class FlatPowerError(Exception):
    pass


def say(message):
    print("flat_power: %s" % message, flush=True)


def read_report(path):
    """Total and macro power in mW of a report_power table."""
    with open(path) as stream:
        text = stream.read()
    found = {}
    for group in ("Macro", "Total"):
        line = re.search(r"^%s\s+%s\s+%s\s+%s\s+%s\s" % ((group,) + (NUMBER,) * 4), text, re.M)
        if not line:
            raise FlatPowerError("%s has no %s line" % (path, group))
        internal, switching, leakage, total = (float(value) for value in line.groups())
        if abs(internal + switching + leakage - total) > 1e-3 * abs(total) + 1e-9:
            raise FlatPowerError("%s: the %s power is not the sum of its parts" % (path, group))
        found[group] = total * 1000.0
    if found["Total"] <= 0:
        raise FlatPowerError("%s gives no power" % path)
    return found


def supply_of(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        for line in stream:
            found = re.match(r"\s*nom_voltage\s*:\s*%s\s*;" % NUMBER, line)
            if found:
                return float(found.group(1))
    raise FlatPowerError("%s states no nom_voltage" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", action="append", required=True, metavar="CORNER=DIR",
                        help="folder of a functional flat timing session")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=LIB",
                        help="a standard cell library of the corner, for its supply")
    parser.add_argument("--config", action="append", default=[],
                        help="sign-off configuration whose power.macro_mw is added per macro")
    parser.add_argument("--macros", action="append", default=[], metavar="MACRO=COUNT",
                        help="macro instances of the block that get the configuration's added power")
    parser.add_argument("--out", help="text file for the table and the summary lines")
    options = parser.parse_args()

    try:
        if options.out and os.path.exists(options.out):
            os.remove(options.out)
        sessions = dict(value.split("=", 1) for value in options.session if "=" in value)
        libraries = dict(value.split("=", 1) for value in options.liberty if "=" in value)
        if len(sessions) != len(options.session) or set(sessions) != set(libraries):
            raise FlatPowerError("give each corner as CORNER=PATH once with --session and with --liberty")
        # Add the specification's power per macro, which sign-off adds to the Liberty's
        added_mw = 0.0
        figures = {}
        for path in options.config:
            figures.update(read_configuration(path)[0])
        for value in options.macros:
            master, separator, count = value.partition("=")
            if not separator or master not in figures:
                raise FlatPowerError("--macros %s names no macro with power.macro_mw in %s" % (
                    value, ", ".join(options.config) or "no configuration"))
            added_mw += float(figures[master]) * int(count)
        if options.macros:
            say("the specification adds %.1f mW for the macros" % added_mw)

        results = []
        for corner, folder in sessions.items():
            volts = supply_of(libraries[corner])
            powers = {}
            for activity, name in REPORTS:
                path = os.path.join(folder, name)
                powers[activity] = read_report(path)
                say("%s %s activity: %.1f mW from %s" % (corner, activity, powers[activity]["Total"], path))
            results.append((corner, volts, powers))
    except (FlatPowerError, ShareError, OSError, ValueError) as error:
        say("FAIL %s" % error)
        return 1

    lines = []
    summaries = []
    for corner, volts, powers in results:
        row = [corner, "%.2f V" % volts]
        for activity, name in REPORTS:
            total = powers[activity]["Total"]
            row += ["%.1f mW" % total, "%.1f mW" % powers[activity]["Macro"], "%.0f mA" % (total / volts)]
        summary = "FLAT POWER %s: default activity %.1f mW (%.0f mA), workload activity %.1f mW (%.0f mA)" % (
            corner, powers["default"]["Total"], powers["default"]["Total"] / volts, powers["workload"]["Total"],
            powers["workload"]["Total"] / volts)
        if options.macros:
            total = powers["workload"]["Total"] + added_mw
            row += ["%.1f mW" % total, "%.0f mA" % (total / volts)]
            summary += ", with the added macro power %.1f mW (%.0f mA)" % (total, total / volts)
        lines.append(row)
        summaries.append(summary)
    header = ["Corner", "Supply", "Default activity", "of it SRAMs", "Current", "Workload activity", "of it SRAMs",
              "Current"]
    if options.macros:
        header += ["Workload, %.1f mW added" % added_mw, "Current"]
    text = table("Flat power of the block, the SRAMs at their Liberty power unless added (estimates)", header, lines)
    print(text)
    print("\n".join(summaries))
    if options.out:
        with open(options.out, "w") as stream:
            stream.write(text + "\n" + "\n".join(summaries) + "\n")
        say("wrote %s" % options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
